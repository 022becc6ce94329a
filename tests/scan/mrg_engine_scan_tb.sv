// ============================================================================
// mrg_engine_scan_tb.sv : scan shift of the partition netlist
// ============================================================================

`timescale 1ns/1ps

module mrg_engine_scan_tb;

  logic          clk;
  logic          scan_en;
  logic [3:0]    scan_in;
  wire  [3:0]    scan_out;

  wire           a_wr_credit;
  wire           b_wr_credit;
  wire  [1:0]    status;
  wire           out_valid;
  wire  [255:0]  out_data;
  wire  [3:0]    out_elem_valid;
  wire           out_last;

  mrg_engine u_engine (
    .clk             (clk),
    .rst_n           (1'b0),
    .a_wr_valid      (1'b0),
    .a_wr_data       (128'b0),
    .a_wr_elem_valid (2'b0),
    .a_wr_last       (1'b0),
    .a_wr_credit     (a_wr_credit),
    .b_wr_valid      (1'b0),
    .b_wr_data       (128'b0),
    .b_wr_elem_valid (2'b0),
    .b_wr_last       (1'b0),
    .b_wr_credit     (b_wr_credit),
    .cfg_valid       (1'b0),
    .cfg_addr        (5'b0),
    .cfg_data        (32'b0),
    .status          (status),
    .out_valid       (out_valid),
    .out_ready       (1'b0),
    .out_data        (out_data),
    .out_elem_valid  (out_elem_valid),
    .out_last        (out_last),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  scan_shift_check #(
    .CHAINS (4),
    .LEVEL  ("mrg_engine")
  ) u_check (
    .shift_clk (clk),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule
