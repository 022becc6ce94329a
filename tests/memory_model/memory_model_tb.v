// ============================================================================
// memory_model_tb.v : write-over-write test of the memory model
// ============================================================================

`timescale 1ns/1ps

module memory_model_tb;

  reg         clk;
  reg         ce_in;
  reg         we_in;
  reg  [7:0]  addr_in;
  reg  [63:0] wd_in;
  wire [63:0] rd_out;
  integer     failures;
  integer     checks;

  fakeram_256x64 dut (
    .rd_out  (rd_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );

  always #5 clk = ~clk;

  task write_word(input [7:0] address, input [63:0] data);
    begin
      @(negedge clk);
      ce_in   = 1'b1;
      we_in   = 1'b1;
      addr_in = address;
      wd_in   = data;
      @(negedge clk);
      ce_in   = 1'b0;
      we_in   = 1'b0;
    end
  endtask

  task check_word(input [7:0] address, input [63:0] expected);
    begin
      @(negedge clk);
      ce_in   = 1'b1;
      we_in   = 1'b0;
      addr_in = address;
      @(negedge clk);
      ce_in   = 1'b0;
      checks  = checks + 1;
      if (rd_out !== expected) begin
        failures = failures + 1;
        $display("FAIL address %0d read %h expected %h", address, rd_out, expected);
      end
    end
  endtask

  initial begin
    clk      = 1'b0;
    ce_in    = 1'b0;
    we_in    = 1'b0;
    addr_in  = 8'd0;
    wd_in    = 64'd0;
    failures = 0;
    checks   = 0;

    // write over write
    write_word(8'd3, 64'hF0F0_F0F0_F0F0_F0F0);
    write_word(8'd3, 64'h0F0F_0F0F_0F0F_0F0F);
    check_word(8'd3, 64'h0F0F_0F0F_0F0F_0F0F);

    // clear to zero
    write_word(8'd3, 64'h0000_0000_0000_0000);
    check_word(8'd3, 64'h0000_0000_0000_0000);

    // neighbours untouched
    write_word(8'd4, 64'h1234_5678_9ABC_DEF0);
    write_word(8'd255, 64'hFFFF_FFFF_FFFF_FFFF);
    write_word(8'd255, 64'h8000_0000_0000_0001);
    check_word(8'd4, 64'h1234_5678_9ABC_DEF0);
    check_word(8'd255, 64'h8000_0000_0000_0001);
    check_word(8'd3, 64'h0000_0000_0000_0000);

    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

endmodule
