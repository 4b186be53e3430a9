#!/bin/bash
# Four-state reset check
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

# Take the rtl/ files from another folder with --rtl DIR
rtl_dir=$root/rtl
if [ "${1:-}" = "--rtl" ]; then
  rtl_dir=$(cd "$2" && pwd) || exit 2
fi

# List the design's files with the project's memory models
files=$(python3 -c "
import json
design = json.load(open('$root/design.json'))
print(' '.join(design['files']))") || { echo "FOURSTATE FAIL: design.json unreadable"; exit 1; }
sources=()
for file in $files; do
  sources+=("$rtl_dir/${file#rtl/}")
done
sources+=("$rtl_dir"/macros/*.sv "$root/tests/fourstate_tb.sv")

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

echo "compiling ${#sources[@]} files from $rtl_dir with Icarus"
# Leave out the concurrent assertions, which Icarus does not parse
if ! iverilog -g2012 -DMVU_NO_ASSERTIONS -o "$work/fourstate.vvp" -s fourstate_tb "${sources[@]}" > "$work/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$work/compile.log"
  echo "FOURSTATE FAIL: compile error"
  exit 1
fi

echo "running"
vvp -n "$work/fourstate.vvp" | tee "$work/run.log"
status=$?
if [ $status -ne 0 ] || grep -q "^FOURSTATE FAIL" "$work/run.log" || ! grep -qx "FOURSTATE PASS" "$work/run.log"; then
  grep -q "^FOURSTATE FAIL" "$work/run.log" || echo "FOURSTATE FAIL: simulation ended without a verdict (exit $status)"
  exit 1
fi
