// ============================================================================
// dff_map.v : Yosys map of each flop onto the bench's flop model
// ============================================================================

module \$dff (CLK, D, Q);

  parameter WIDTH        = 0;
  parameter CLK_POLARITY = 1'b1;

  input              CLK;
  input  [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  unused_elements_dff #(
    .WIDTH        (WIDTH),
    .CLK_POLARITY (CLK_POLARITY)
  ) _TECHMAP_REPLACE_ (
    .clock (CLK),
    .d     (D),
    .q     (Q)
  );

endmodule
