#!/bin/bash
# ============================================================================
# run.sh : four-state reset simulation of the top netlist
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

engine_netlist=build/mrg_engine/results/asap7/mrg_engine/${ENGINE_VARIANT:-base}/6_final.v
top_netlist=build/tolima_mrg/results/asap7/tolima_mrg/${TOP_VARIANT:-base}/6_final.v
build=build/reset_x
plusargs=""

usage() {
  echo "usage: tests/reset_x/run.sh [--engine-netlist FILE] [--top-netlist FILE]"
  echo "                            [--build DIR] [--no-reset]"
}

# ============================================================================
# Options
# ============================================================================

while [ $# -gt 0 ]; do
  case "$1" in
    --engine-netlist) engine_netlist="${2:-}"; shift 2 ;;
    --top-netlist)    top_netlist="${2:-}"; shift 2 ;;
    --build)          build="${2:-}"; shift 2 ;;
    --no-reset)       plusargs="+no_reset"; shift ;;
    *)                usage; exit 2 ;;
  esac
done

cannot_run() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

# ============================================================================
# Tools and inputs
# ============================================================================

for tool in iverilog vvp yosys; do
  command -v "$tool" > /dev/null || cannot_run "$tool not found"
done
for file in "$engine_netlist" "$top_netlist" tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram_256x64.v; do
  [ -s "$file" ] || cannot_run "missing or empty: $file"
done

mkdir -p "$build" || cannot_run "no build folder $build"
rm -f "$build/sim.vvp" "$build/build.log" "$build/sim.log"
models=$build/models/cells.v
tests/scan/cell_models.sh "$models" || cannot_run "cell models could not be generated"

# ============================================================================
# Build and run
# ============================================================================

start=$(date +%s)
if ! timeout 600 iverilog -g2012 -o "$build/sim.vvp" -s tolima_mrg_reset_tb \
       tests/reset_x/tolima_mrg_reset_tb.sv "$models" tb/models/ICGx1_ASAP7_75t_L.v \
       tb/models/fakeram_256x64.v "$engine_netlist" "$top_netlist" > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  cannot_run "build failed or timed out, see $build/build.log"
fi
built=$(date +%s)

timeout 600 vvp -n "$build/sim.vvp" $plusargs > "$build/sim.log" 2>&1
status=$?
finished=$(date +%s)
grep '^RESET ' "$build/sim.log" | grep -v '^RESET RESULT' | sed 's/^RESET //'
echo "build $((built - start)) s, simulation $((finished - built)) s"

# ============================================================================
# Verdict
# ============================================================================

if [ $status -ne 0 ]; then
  tail -n 20 "$build/sim.log"
  cannot_run "simulation ended with status $status"
fi
result=$(sed -n 's/^RESET RESULT \([0-9]*\) passed, \([0-9]*\) failed$/\1 \2/p' "$build/sim.log")
[ -n "$result" ] || cannot_run "no result line in $build/sim.log"
set -- $result
lines=$(grep -c '^RESET [a-z_]* *\(passed\|FAILED\) ' "$build/sim.log")
if [ "$lines" -ne 7 ] || [ $(($1 + $2)) -ne 7 ]; then
  cannot_run "expected seven output lines, found $lines"
fi

echo "$1 passed, $2 failed"
[ "$2" -eq 0 ]
