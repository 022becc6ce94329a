#!/bin/bash
# ============================================================================
# cell_models.sh : behavioural cell models from the kit Liberty
# ============================================================================

set -u

if [ $# -ne 1 ]; then
  echo "usage: tests/scan/cell_models.sh OUTPUT.v"
  exit 2
fi
output=$1

if [ -z "${FLOW_HOME:-}" ]; then
  echo "cell models: FLOW_HOME is not set"
  exit 1
fi
if ! command -v yosys > /dev/null; then
  echo "cell models: yosys not found"
  exit 1
fi

# Typical corner of each threshold flavour, since only the function is read
library=$FLOW_HOME/platforms/asap7/lib/NLDM
reads=""
for flavour in RVT LVT SLVT; do
  for family in AO OA INVBUF SIMPLE SEQ; do
    found=$(ls "$library"/asap7sc7p5t_${family}_${flavour}_TT_nldm_*.lib* 2> /dev/null | sort | tail -n 1)
    if [ -z "$found" ]; then
      echo "cell models: no $family $flavour typical Liberty in $library"
      exit 1
    fi
    reads="$reads read_liberty -ignore_miss_func $found;"
  done
done

# The clock gate has no Liberty function, so the project's own model stands in
mkdir -p "$(dirname "$output")"
if ! yosys -q -p "$reads opt_clean -purge; write_verilog -noattr $output" > "$output.log" 2>&1; then
  cat "$output.log"
  echo "cell models: yosys failed"
  exit 1
fi

for cell in SDFHx1_ASAP7_75t_L INVx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L; do
  if ! grep -q "^module $cell(" "$output"; then
    echo "cell models: $cell missing from $output"
    exit 1
  fi
done
