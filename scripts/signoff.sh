#!/usr/bin/env bash
# Sign-off of both levels
#
# Runs the signoff command on the tile and the top, then the project's own
# checks on the routed results: scan shift through every chain, flat timing
# with clock insertion and skew, the Vt split, the floorplan targets and the
# four-state reset simulation. Every step runs even after a failure, and the
# last line counts them. `make signoff` builds the tile first and calls this
# script, which builds the top itself. The spacing rules at short edges
# (rules/short_edges.drc) run over both whole layouts.
#
# The tile's sign-off (4 jobs) runs while the top is built, since it needs
# only the tile. The top's sign-off (14 jobs) follows the top's build and the
# tile's verdict, which its levels check reads; the own checks run beside
# it. Flat timing reads both sign-off runs' netlists and parasitics, so it
# runs last. Each step writes build/owncheck/logs/STEP.log and STEP.rc; the
# logs are printed in order at the end, and a step without a status of 0
# counts as failed.
set -u
cd "$(dirname "$0")/.."
export PROJECT_ROOT=$PWD

# Record and release need runs of their own
if [ "${SIGNOFF_RECORD:-0}" = 1 ] && [ "${SIGNOFF_RELEASE:-0}" = 1 ]; then
  echo "signoff: SIGNOFF_RECORD and SIGNOFF_RELEASE need runs of their own"
  exit 2
fi
out=build/owncheck
logs=$out/logs
rm -rf $logs
mkdir -p $logs

# Run one step into its log and record its exit status
run_step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "$*" > $logs/$name.command
  "$@" > $logs/$name.log 2>&1
  local status=$?
  echo $status > $logs/$name.rc
  echo "$((SECONDS - start))" > $logs/$name.seconds
  echo "signoff: $name finished with status $status ($((SECONDS - start)) s)"
}

# The top as the ECO stage leaves it (make top-eco), or with
# SIGNOFF_TOP_VARIANT=base as the flow routed it (make top-final)
variant=${SIGNOFF_TOP_VARIANT:-eco}
case $variant in
  eco) top_target=top-eco ;;
  base) top_target=top-final ;;
  *) echo "signoff: SIGNOFF_TOP_VARIANT is eco or base, not $variant"; exit 2 ;;
esac
tile_results=build/mvu_tile/results/asap7/mvu_tile/base
top_results=build/mvu_top/results/asap7/mvu_top/$variant

# With SIGNOFF_RECORD=1 the figures go to runs/signoff.csv. With
# SIGNOFF_RELEASE=1 both runs apply the release bars, under which an open
# item fails and the figures must match the committed record, so the two
# never go together.
signoff_flags=()
[ "${SIGNOFF_RECORD:-0}" = 1 ] && signoff_flags=(--record)
[ "${SIGNOFF_RELEASE:-0}" = 1 ] && signoff_flags=(--release)

own_checks() {
  # Scan shift through every chain
  run_step tile-scan scripts/scan_shift.sh tile $tile_results/6_final.odb --work $out/scan_tile
  run_step top-scan scripts/scan_shift.sh top $top_results/6_final.odb $tile_results/6_final.odb \
    --work $out/scan_top
  # Vt split of the routed databases
  run_step vt-report python3 scripts/vt_report.py $tile_results/6_final.odb $top_results/6_final.odb \
    --out $out/vt_report.txt
  # Each own check on a bad input
  run_step scan-selftest tests/scan_shift_selftest.sh
  run_step vt-selftest tests/vt_report_selftest.sh
  run_step flat-selftest python3 tests/flat_timing_selftest.py
  # Spacing at short edges over the whole of both layouts (sign-off's deck
  # reads only some windows of a large die), and its self-test
  run_step short-edges python3 scripts/short_edges.py --out $out/short_edges --threads 4 \
    mvu_tile=$tile_results/6_final.gds:mvu_tile mvu_top=$top_results/6_final.gds:mvu_top
  run_step short-edges-selftest python3 tests/short_edges_selftest.py --work $out/short_edges_selftest
  # Floorplan and scan targets, and the four-state reset simulation
  run_step floorplan-check python3 scripts/check_floorplan.py
  run_step fourstate tests/fourstate.sh
}

# Tile sign-off beside the top's build, then the top's sign-off beside the
# own checks
run_step tile-signoff signoff run signoff/mvu_tile.toml -j 4 "${signoff_flags[@]}" &
tile_lane=$!
run_step top-build make --no-print-directory $top_target
wait $tile_lane
top_signoff() {
  if [ "$(cat $logs/top-build.rc)" = 0 ]; then
    run_step top-signoff signoff run signoff/mvu_top.toml -D variant=$variant -j 14 "${signoff_flags[@]}"
  else
    echo "make $top_target failed" > $logs/top-signoff.log
    echo 1 > $logs/top-signoff.rc
  fi
}
top_signoff &
own_checks &
wait

# Flat timing, insertion delay and skew over every sink, from both sign-off runs
run_step flat-timing python3 scripts/flat_timing.py --threads 8 --out $out/flat

# Print every log in order and count
passed=0
failed=0
failures=""
for name in top-build tile-signoff top-signoff tile-scan top-scan flat-timing vt-report \
  scan-selftest vt-selftest flat-selftest short-edges short-edges-selftest floorplan-check fourstate; do
  echo "signoff: === $name: $(cat $logs/$name.command 2>/dev/null)"
  if [ $name = top-build ]; then
    tail -n 40 $logs/$name.log 2>/dev/null || echo "signoff: no log for $name"
  else
    cat $logs/$name.log 2>/dev/null || echo "signoff: no log for $name"
  fi
  if [ "$(cat $logs/$name.rc 2>/dev/null)" = 0 ]; then
    passed=$((passed + 1))
    echo "signoff: $name passed ($(cat $logs/$name.seconds) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "signoff: $name FAILED"
  fi
done

echo "signoff: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
