#!/usr/bin/env bash
# Sign-off of both levels
#
# Runs the signoff command on the tile and the top, then the project's own
# checks on the routed results: scan shift through every chain, flat timing
# with clock insertion and skew, the Vt split, the floorplan targets and the
# four-state reset simulation. Every step runs even after a failure, and the
# last line counts them. `make signoff` builds both levels first.
set -u
cd "$(dirname "$0")/.."
export PROJECT_ROOT=$PWD
out=build/owncheck
mkdir -p $out

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "signoff: === $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "signoff: $name passed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "signoff: $name FAILED ($((SECONDS - start)) s)"
  fi
}

tile_results=build/mvu_tile/results/asap7/mvu_tile/base
top_results=build/mvu_top/results/asap7/mvu_top/base

# Sign-off command, tile first; the flat timing reads its netlists and SPEFs.
# With SIGNOFF_RECORD=1 the figures go to runs/signoff.csv.
record=()
[ "${SIGNOFF_RECORD:-0}" = 1 ] && record=(--record)
step tile-signoff signoff run signoff/mvu_tile.toml -j 8 "${record[@]}"
step top-signoff signoff run signoff/mvu_top.toml -j 8 "${record[@]}"

# Scan shift through every chain
step tile-scan scripts/scan_shift.sh tile $tile_results/6_final.odb --work $out/scan_tile
step top-scan scripts/scan_shift.sh top $top_results/6_final.odb $tile_results/6_final.odb --work $out/scan_top

# Flat timing, insertion delay and skew over every sink
step flat-timing python3 scripts/flat_timing.py --threads 8 --out $out/flat

# Vt split of the routed databases
step vt-report python3 scripts/vt_report.py $tile_results/6_final.odb $top_results/6_final.odb \
  --out $out/vt_report.txt

# Each own check on a bad input
step scan-selftest tests/scan_shift_selftest.sh
step vt-selftest tests/vt_report_selftest.sh
step flat-selftest python3 tests/flat_timing_selftest.py

# Floorplan and scan targets, and the four-state reset simulation
step floorplan-check python3 scripts/check_floorplan.py
step fourstate tests/fourstate.sh

echo "signoff: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
