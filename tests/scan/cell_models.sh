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

# Every other clock gate of the kit (the tree copies use larger and SLVT
# ones) takes the same latch model, since read_liberty leaves them out
gates=$(zcat -f "$library"/asap7sc7p5t_SEQ_*_TT_nldm_*.lib* | sed -n 's/^ *cell *( *"\{0,1\}\(ICG[A-Za-z0-9_]*\)"\{0,1\} *).*/\1/p' | sort -u)
if [ -z "$gates" ]; then
  echo "cell models: no clock gate found in the kit Liberty"
  exit 1
fi
for gate in $gates; do
  [ "$gate" = ICGx1_ASAP7_75t_L ] && continue
  cat >> "$output" << EOF

module $gate(input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latch;
endmodule
EOF
done

for cell in SDFHx1_ASAP7_75t_L INVx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L ICGx3_ASAP7_75t_SL; do
  if ! grep -q "^module $cell(" "$output"; then
    echo "cell models: $cell missing from $output"
    exit 1
  fi
done
