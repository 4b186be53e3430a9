#!/usr/bin/env bash
# Library set check self-test
set -u -o pipefail
cd "$(dirname "$0")/.."

platform=${1:-build/platform/asap7}
work=${2:-build/owncheck/libs_selftest}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
slvt_lib=$kit/lib/NLDM/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz
slvt_lef=$kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
failures=0
rm -rf "$work"
mkdir -p "$work"
for file in "$platform/config.mk" "$slvt_lib" "$slvt_lef"; do
  [ -f "$file" ] || { echo "selftest: no file $file"; echo "selftest: FAIL"; exit 1; }
done

# Copy the set once for each damaged case; its views are links into the kit
copy() {
  echo "selftest: copying $platform to $work/$1"
  cp -a "$platform" "$work/$1"
}

# Add one SLVT Liberty view from the kit
copy slvt_lib
ln -s "$slvt_lib" "$work/slvt_lib/lib/NLDM/$(basename "$slvt_lib")"

# Add the kit's SLVT LEF under a name that hides its flavour
copy slvt_lef
ln -s "$slvt_lef" "$work/slvt_lef/lef/asap7sc7p5t_28_extra_1x.lef"

# Put the SLVT LEF on the flow's LEF list, without the file
copy listed
echo 'export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef' >> "$work/listed/config.mk"

expect() {
  local name=$1 want=$2 message=$3 set=$4
  echo "selftest: running $name"
  python3 scripts/check_libs.py --platform "$set" > "$work/$name.log" 2>&1
  local status=$?
  if [ "$want" = pass ] && [ $status -eq 0 ] && grep -qx "LIBS PASS" "$work/$name.log"; then
    echo "selftest: $name: passed as expected"
  elif [ "$want" = fail ] && [ $status -ne 0 ] && grep -qx "LIBS FAIL" "$work/$name.log" \
      && grep -q "$message" "$work/$name.log"; then
    echo "selftest: $name: failed as expected ($(grep -m1 "$message" "$work/$name.log"))"
  else
    echo "selftest: $name: WRONG (exit $status)"
    tail -15 "$work/$name.log"
    failures=$((failures + 1))
  fi
}

expect clean pass "" "$platform"
expect slvt_lib fail "SLVT view in the set: lib/NLDM/asap7sc7p5t_AO_SLVT" "$work/slvt_lib"
expect slvt_lef fail "asap7sc7p5t_28_extra_1x.lef defines .* SLVT cells" "$work/slvt_lef"
expect listed fail "lists an SLVT view in ADDITIONAL_LEFS" "$work/listed"
expect missing fail "no library set" "$work/no_such_set"

if [ $failures -ne 0 ]; then
  echo "selftest: FAIL ($failures cases)"
  exit 1
fi
echo "selftest: PASS"
