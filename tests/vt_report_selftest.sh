#!/usr/bin/env bash
# Vt report self-test
set -u -o pipefail
cd "$(dirname "$0")/.."

db=${1:-build/mvu_tile/results/asap7/mvu_tile/base/3_place.odb}
work=${2:-build/owncheck/vt_selftest}
slvt_lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
failures=0
rm -rf "$work"
mkdir -p "$work"
for file in "$db" "$slvt_lef"; do
  [ -f "$file" ] || { echo "selftest: no file $file"; echo "selftest: FAIL"; exit 1; }
done

# Make a scratch copy with one logic cell swapped to its SLVT twin, read from the kit's SLVT LEF
cat > "$work/swap.tcl" <<TCL
read_db {$db}
read_lef -library {$slvt_lef}
foreach inst [[ord::get_db_block] getInsts] {
  set master [\$inst getMaster]
  if {[\$master getType] eq "CORE" && [regexp {^(.*)_ASAP7_75t_R\$} [\$master getName] -> base]} {
    set twin [[ord::get_db] findMaster \${base}_ASAP7_75t_SL]
    if {\$twin ne "NULL"} {
      \$inst swapMaster \$twin
      puts "selftest: [\$inst getName] is now [\$twin getName]"
      break
    }
  }
}
write_db {$work/slvt.odb}
TCL
openroad -no_init -threads 1 -exit "$work/swap.tcl" > "$work/swap.log" 2>&1
grep '^selftest:' "$work/swap.log" || { tail -5 "$work/swap.log"; echo "selftest: could not make the SLVT copy"; echo "selftest: FAIL"; exit 1; }

expect() {
  local name=$1 want=$2 message=$3
  shift 3
  echo "selftest: running $name"
  python3 scripts/vt_report.py "$@" --out "$work/$name.txt" > "$work/$name.log" 2>&1
  local status=$?
  if [ "$want" = pass ] && [ $status -eq 0 ] && grep -qx "VT PASS" "$work/$name.log"; then
    echo "selftest: $name: passed as expected"
  elif [ "$want" = fail ] && [ $status -ne 0 ] && grep -qx "VT FAIL" "$work/$name.log" \
      && grep -q "$message" "$work/$name.log"; then
    echo "selftest: $name: failed as expected ($(grep -m1 "$message" "$work/$name.log"))"
  else
    echo "selftest: $name: WRONG (exit $status)"
    tail -15 "$work/$name.log"
    failures=$((failures + 1))
  fi
}

expect clean pass "" "$db"
expect slvt fail "SLVT instances 1 " "$work/slvt.odb"
expect missing fail "no database" "$work/no_such.odb"

if [ $failures -ne 0 ]; then
  echo "selftest: FAIL ($failures cases)"
  exit 1
fi
echo "selftest: PASS"
