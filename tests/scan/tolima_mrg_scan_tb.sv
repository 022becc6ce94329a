// ============================================================================
// tolima_mrg_scan_tb.sv : scan shift of the top with its partitions
// ============================================================================

`timescale 1ns/1ps

module tolima_mrg_scan_tb;

  logic           shift_clk;
  logic           scan_en;
  logic [18:0]    scan_in;
  wire  [18:0]    scan_out;

  wire  [3:0]     a_in_ready;
  wire  [3:0]     b_in_ready;
  wire            out_valid;
  wire  [1023:0]  out_data;
  wire  [15:0]    out_elem_valid;
  wire  [3:0]     out_last;
  wire            ring_out_valid;
  wire  [7:0]     ring_out_data;

  // Both domains shift on one clock
  tolima_mrg u_top (
    .clk             (shift_clk),
    .rst_n           (1'b0),
    .ring_clk        (shift_clk),
    .ring_rst_n      (1'b0),
    .a_in_valid      (1'b0),
    .a_in_ready      (a_in_ready),
    .a_in_data       (512'b0),
    .a_in_elem_valid (8'b0),
    .a_in_last       (4'b0),
    .a_in_sample     (1'b0),
    .b_in_valid      (1'b0),
    .b_in_ready      (b_in_ready),
    .b_in_data       (512'b0),
    .b_in_elem_valid (8'b0),
    .b_in_last       (4'b0),
    .b_in_sample     (1'b0),
    .out_valid       (out_valid),
    .out_ready       (1'b0),
    .out_data        (out_data),
    .out_elem_valid  (out_elem_valid),
    .out_last        (out_last),
    .ring_in_valid   (1'b0),
    .ring_in_data    (8'b0),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  scan_shift_check #(
    .CHAINS (19),
    .LEVEL  ("tolima_mrg")
  ) u_check (
    .shift_clk (shift_clk),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule
