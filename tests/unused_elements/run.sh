#!/bin/bash
# ============================================================================
# run.sh : four-state reset simulation of the unused output elements
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 2

build=build/unused_elements
patch_file=tests/cases/revert/mrg_compact_head.patch
revert=no
plusargs=""

usage() {
  echo "usage: tests/unused_elements/run.sh [--build DIR] [--revert] [--no-reset]"
}

# ============================================================================
# Options
# ============================================================================

while [ $# -gt 0 ]; do
  case "$1" in
    --build)    build="${2:-}"; shift 2 ;;
    --revert)   revert=yes; shift ;;
    --no-reset) plusargs="+no_reset"; shift ;;
    *)          usage; exit 2 ;;
  esac
done
[ -n "$build" ] || { usage; exit 2; }

# A run that cannot finish exits with 2, so that a bad-input run in CI can
# tell it from a failed check.
cannot_run() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 2
}

# ============================================================================
# Tools and inputs
# ============================================================================

for tool in python3 yosys iverilog vvp patch timeout; do
  command -v "$tool" > /dev/null || cannot_run "$tool not found"
done
for file in designs/tolima_mrg.json tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram_256x64.v \
            tests/unused_elements/tolima_mrg_unused_tb.sv tests/unused_elements/unused_elements_dff.v \
            tests/unused_elements/dff_map.v "$patch_file"; do
  [ -s "$file" ] || cannot_run "missing or empty: $file"
done
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
          designs/tolima_mrg.json) || cannot_run "no file list in designs/tolima_mrg.json"
[ -n "$files" ] || cannot_run "empty file list in designs/tolima_mrg.json"

mkdir -p "$build" || cannot_run "no build folder $build"
rm -rf "$build/source"
rm -f "$build/tolima_mrg_rtl.v" "$build/sim.vvp" "$build/elaborate.log" "$build/build.log" "$build/sim.log"

# ============================================================================
# Sources
# ============================================================================

# The RTL is copied so that --revert can patch the copy
mkdir -p "$build/source"
for file in $files; do
  [ -s "$file" ] || cannot_run "missing or empty: $file"
  mkdir -p "$build/source/$(dirname "$file")"
  cp "$file" "$build/source/$file" || cannot_run "cannot copy $file"
done
if [ "$revert" = yes ]; then
  patch -s -p1 -d "$build/source" < "$patch_file" || cannot_run "$patch_file does not apply"
  echo "head register of mrg_compact restored from $patch_file"
fi

# Icarus cannot elaborate mrg_window.sv, so Yosys elaborates the RTL and writes
# it out as plain Verilog. proc runs without optimization, since opt would
# replace a flop with no reset and a constant input by that constant. Every
# flop becomes the bench's model, so only plain flops may remain.
sources=""
for file in $files; do
  sources="$sources $build/source/$file"
done
start=$(date +%s)
if ! timeout 120 yosys -q -l "$build/elaborate.log" -p "
       read_verilog -lib tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram_256x64.v
       read_slang $sources --top tolima_mrg
       hierarchy -top tolima_mrg
       proc -noopt
       bwmuxmap
       select -assert-none t:\$ff t:\$*dff* %u t:\$*dlatch* %u t:\$sr %u t:\$dff %d
       select -assert-min 1 t:\$dff
       techmap -map tests/unused_elements/dff_map.v t:\$dff
       write_verilog -noattr $build/tolima_mrg_rtl.v" > /dev/null 2>&1; then
  tail -n 20 "$build/elaborate.log"
  cannot_run "elaboration failed or timed out, see $build/elaborate.log"
fi

# ============================================================================
# Build and run
# ============================================================================

if ! timeout 120 iverilog -g2012 -o "$build/sim.vvp" -s tolima_mrg_unused_tb \
       tests/unused_elements/tolima_mrg_unused_tb.sv tests/unused_elements/unused_elements_dff.v \
       "$build/tolima_mrg_rtl.v" tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram_256x64.v > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  cannot_run "build failed or timed out, see $build/build.log"
fi
built=$(date +%s)

timeout 60 vvp -n "$build/sim.vvp" $plusargs > "$build/sim.log" 2>&1
status=$?
finished=$(date +%s)
grep '^UNUSED ' "$build/sim.log" | grep -v '^UNUSED RESULT' | sed 's/^UNUSED //'
echo "build $((built - start)) s, simulation $((finished - built)) s"

# ============================================================================
# Verdict
# ============================================================================

if [ $status -ne 0 ]; then
  tail -n 20 "$build/sim.log"
  cannot_run "simulation ended with status $status"
fi
result=$(sed -n 's/^UNUSED RESULT \([0-9]*\) passed, \([0-9]*\) failed$/\1 \2/p' "$build/sim.log")
[ -n "$result" ] || cannot_run "no result line in $build/sim.log"
set -- $result
lines=$(grep -c '^UNUSED [a-z_]* [0-9.]* *\(passed\|FAILED\) ' "$build/sim.log")
if [ "$lines" -ne 8 ] || [ $(($1 + $2)) -ne 8 ]; then
  cannot_run "expected eight check lines, found $lines"
fi

echo "$1 passed, $2 failed"
[ "$2" -eq 0 ]
