#!/usr/bin/env bash
# Continuous integration checks
#
# Runs the function checks, the tile through placement with its gate and
# early sign-off, the library set check, the self-test of the spacing rules
# at short edges, the floorplan and scan target check, the four-state reset simulation, and the top's synthesis with its
# early sign-off. Every step runs even after a failure, and the last line
# counts them.
set -u
cd "$(dirname "$0")/.."
export PROJECT_ROOT=$PWD
mkdir -p build/ci

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "ci: === $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: $name passed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: $name FAILED ($((SECONDS - start)) s)"
  fi
}

tile_results=build/mvu_tile/results/asap7/mvu_tile/base
top_results=build/mvu_top/results/asap7/mvu_top/base
slow_libs() {
  ls build/platform/asap7/lib/NLDM/*_SS_* | grep -v SRAM | tr '\n' ' '
}

# Function: lock, design, bench, coverage and mutants
step top-function signoff run signoff/mvu_top.toml -j 8 --only lock,design,bench,coverage,mutants --out build/ci/top_function
step tile-function signoff run signoff/mvu_tile.toml -j 8 --only lock,design,bench --out build/ci/tile_function
step fourstate tests/fourstate.sh

# Tile through placement, gated after global placement
step tile-place make tile-place
step tile-gate flow/common/gate_checks.sh build/ci/tile_gate.log $tile_results/3_3_place_gp.odb \
  "$(slow_libs) build/platform/asap7/lib/NLDM/fakeram_256x64.lib" flow/mvu_tile/func.sdc
step tile-gate-selftest tests/gate_checks_selftest.sh $tile_results/3_3_place_gp.odb
step tile-early signoff run signoff/mvu_tile.toml -j 8 --early $tile_results/3_place.odb --out build/ci/tile_early

# Library set: no SLVT view in it or in the flow's lists
step libs-check python3 scripts/check_libs.py
step libs-selftest tests/check_libs_selftest.sh

# Scan shift and Vt report checks, each on a damaged copy of the placed tile
step scan-selftest tests/scan_shift_selftest.sh
step vt-selftest tests/vt_report_selftest.sh

# The spacing rules at short edges, on drawn cases
step short-edges-selftest python3 tests/short_edges_selftest.py --work build/ci/short_edges_selftest

# Floorplan and scan targets
step floorplan-check python3 scripts/check_floorplan.py tile
step floorplan-selftest python3 tests/check_floorplan_selftest.py tile

# Top synthesis on the tile's abstract
step top-synth make tile-abstract ABSTRACT_STAGE=place top-synth
step top-early signoff run signoff/mvu_top.toml -j 8 --early $top_results/1_2_yosys.v --out build/ci/top_early

echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
