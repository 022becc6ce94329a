// ============================================================================
// fakeram_256x64.v : corrected simulation model of the kit memory
// ============================================================================

// The kit's own model ORs new data into the old word and corrupts the whole
// array on an unknown address. This model writes plainly, keeps the kit's
// ports, and returns X only where the macro really gives no data.
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input       [7:0]  addr_in,
  input              we_in,
  input       [63:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [63:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out <= 64'bx;
      end
      else begin
        rd_out <= mem[addr_in];
      end
    end
    else begin
      rd_out <= 64'bx;
    end
  end

endmodule
