#!/bin/bash
# ============================================================================
# run.sh : held response word of the configuration crossing
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 2

build=build/config_cdc
patch_file=tests/cases/revert/mrg_config_cdc_held.patch
revert=no
offsets=48

usage() {
  echo "usage: tests/config_cdc/run.sh [--build DIR] [--revert] [--offsets N]"
}

# ============================================================================
# Options
# ============================================================================

while [ $# -gt 0 ]; do
  case "$1" in
    --build)   build="${2:-}"; shift 2 ;;
    --revert)  revert=yes; shift ;;
    --offsets) offsets="${2:-}"; shift 2 ;;
    *)         usage; exit 2 ;;
  esac
done
[ -n "$build" ] || { usage; exit 2; }
case "$offsets" in
  ''|*[!0-9]*|0) usage; exit 2 ;;
esac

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

for tool in iverilog vvp patch timeout; do
  command -v "$tool" > /dev/null || cannot_run "$tool not found"
done
for file in rtl/mrg_sync.sv rtl/mrg_reset_sync.sv rtl/mrg_config_cdc.sv \
            tests/config_cdc/mrg_config_cdc_tb.sv "$patch_file"; do
  [ -s "$file" ] || cannot_run "missing or empty: $file"
done

mkdir -p "$build" || cannot_run "no build folder $build"
rm -rf "$build/source"
rm -f "$build/sim.vvp" "$build/build.log" "$build/sim.log"

# The crossing is copied so that --revert can patch the copy
mkdir -p "$build/source/rtl"
cp rtl/mrg_config_cdc.sv "$build/source/rtl/" || cannot_run "cannot copy rtl/mrg_config_cdc.sv"
if [ "$revert" = yes ]; then
  patch -s -p1 -d "$build/source" < "$patch_file" || cannot_run "$patch_file does not apply"
  echo "reset of the held response word restored from $patch_file"
fi

# ============================================================================
# Build and run
# ============================================================================

if ! timeout 60 iverilog -g2012 -o "$build/sim.vvp" -s mrg_config_cdc_tb \
       tests/config_cdc/mrg_config_cdc_tb.sv rtl/mrg_sync.sv rtl/mrg_reset_sync.sv \
       "$build/source/rtl/mrg_config_cdc.sv" > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  cannot_run "build failed or timed out, see $build/build.log"
fi

timeout 60 vvp -n "$build/sim.vvp" +offsets="$offsets" > "$build/sim.log" 2>&1
status=$?
grep '^CDC ' "$build/sim.log" | grep -v '^CDC RESULT' | sed 's/^CDC //'

# ============================================================================
# Verdict
# ============================================================================

if [ $status -ne 0 ]; then
  tail -n 20 "$build/sim.log"
  cannot_run "simulation ended with status $status"
fi
result=$(sed -n 's/^CDC RESULT \([0-9]*\) passed, \([0-9]*\) failed$/\1 \2/p' "$build/sim.log")
[ -n "$result" ] || cannot_run "no result line in $build/sim.log"
set -- $result
lines=$(grep -c '^CDC toggle [01] \(offset *[0-9]*\|window\)  *\(passed\|FAILED\)  ' "$build/sim.log")
checks=$((2 * (offsets + 1)))
if [ "$lines" -ne $checks ] || [ $(($1 + $2)) -ne $checks ]; then
  cannot_run "expected $checks check lines, found $lines"
fi

echo "$1 passed, $2 failed"
[ "$2" -eq 0 ]
