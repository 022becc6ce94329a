#!/bin/sh
# ============================================================================
# run.sh : write-over-write test of a memory model
# ============================================================================

# Usage: run.sh            the project's corrected model (must pass)
#        run.sh --kit      the kit's own model (ORs writes, so it must fail)
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

model=$root/tb/models/fakeram_256x64.v
if [ "$1" = "--kit" ]; then
  # Icarus cannot parse the kit model's specify paths, so drop that block
  sed '/^ *specify/,/^ *endspecify/d' "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v" > "$work/kit_model.v"
  model=$work/kit_model.v
fi

iverilog -g2012 -o "$work/sim" "$here/memory_model_tb.v" "$model"
vvp -n "$work/sim" | tee "$work/log"
grep -q "^[0-9]* passed, 0 failed$" "$work/log"
