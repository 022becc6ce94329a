// ============================================================================
// mrg_reset_sync.sv : reset synchronizer with synchronous output
// ============================================================================

module mrg_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  mrg_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk      (clk),
    .async_in (reset_in_n),
    .sync_out (reset_out_n)
  );

endmodule
