// ============================================================================
// unused_elements_dff.v : flop model with unknown clock edges
// ============================================================================

`timescale 1ns/1ps

// A clock gate with an unknown enable drives an unknown clock, and Icarus takes
// 0 to X as a rising edge. This model takes such an edge as one that may not
// have happened, as a kit's flop primitive does: each bit keeps its value where
// the input agrees with it and becomes X elsewhere.
module unused_elements_dff #(
  parameter WIDTH        = 1,
  parameter CLK_POLARITY = 1
) (
  input                  clock,
  input      [WIDTH-1:0] d,
  output reg [WIDTH-1:0] q
);

  reg stored_level;
  reg prior;
  reg level;

  always @(clock) begin
    level        = CLK_POLARITY ? clock : ~clock;
    prior        = stored_level;
    stored_level = level;
    if (prior === 1'b0 && level === 1'b1) begin
      q <= d;
    end
    else if (prior !== level && prior !== 1'b1 && level !== 1'b0) begin
      q <= q ^ ((q ^ d) & {WIDTH{1'bx}});
    end
  end

endmodule
