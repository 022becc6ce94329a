// ============================================================================
// tolima_mrg_reset_tb.sv : control outputs known after reset
// ============================================================================

`timescale 1ns/1ps

module tolima_mrg_reset_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CLK_HALF_NS   = 0.4545;
  localparam real RING_HALF_NS  = 5.0;
  localparam real RING_PHASE_NS = 1.3;
  localparam real RESET_NS      = 100.2;
  localparam int  CLK_SETTLE    = 16;
  localparam int  RING_SETTLE   = 4;
  localparam int  RING_CHECKED  = 8;

  // ==========================================================================
  // Top under test
  // ==========================================================================

  logic           clk;
  logic           rst_n;
  logic           ring_clk;
  logic           ring_rst_n;

  wire  [3:0]     a_in_ready;
  wire  [3:0]     b_in_ready;
  wire            out_valid;
  wire  [1023:0]  out_data;
  wire  [15:0]    out_elem_valid;
  wire  [3:0]     out_last;
  wire            ring_out_valid;
  wire  [7:0]     ring_out_data;
  wire  [18:0]    scan_out;

  tolima_mrg u_top (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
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
    .out_ready       (1'b1),
    .out_data        (out_data),
    .out_elem_valid  (out_elem_valid),
    .out_last        (out_last),
    .ring_in_valid   (1'b0),
    .ring_in_data    (8'b0),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (1'b0),
    .scan_in         (19'b0),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic no_reset;
  logic released;
  int   clk_cycle;
  int   ring_cycle;

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF_NS) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE_NS);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  initial begin
    no_reset = $test$plusargs("no_reset");
    released = 1'b0;
    rst_n      = no_reset;
    ring_rst_n = no_reset;
    #(RESET_NS);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    released   = 1'b1;
  end

  // Cycles counted from the release
  always @(posedge clk) begin
    clk_cycle <= released ? clk_cycle + 1 : 0;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= released ? ring_cycle + 1 : 0;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  localparam int OUTPUTS = 7;

  string names [OUTPUTS] = '{"a_in_ready", "b_in_ready", "out_valid", "out_last",
                             "out_elem_valid", "ring_out_valid", "ring_out_data"};

  int unknown_count [OUTPUTS];
  int last_unknown  [OUTPUTS];
  int checked       [OUTPUTS];

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_count[index] = 0;
      last_unknown[index]  = -1;
      checked[index]       = 0;
    end
  end

  function automatic void note(int index, logic known, int cycle, logic in_window);
    if (!known) begin
      last_unknown[index] = cycle;
    end
    if (in_window) begin
      checked[index]++;
      if (!known) begin
        unknown_count[index]++;
      end
    end
  endfunction

  // Sampled on the falling edge, away from the updates
  always @(negedge clk) begin
    if (released) begin
      note(0, !$isunknown(a_in_ready), clk_cycle, clk_cycle >= CLK_SETTLE);
      note(1, !$isunknown(b_in_ready), clk_cycle, clk_cycle >= CLK_SETTLE);
      note(2, !$isunknown(out_valid), clk_cycle, clk_cycle >= CLK_SETTLE);
      note(3, !$isunknown(out_last), clk_cycle, clk_cycle >= CLK_SETTLE);
      note(4, !$isunknown(out_elem_valid), clk_cycle, clk_cycle >= CLK_SETTLE);
    end
  end

  // Data counts whenever the valid bit is not a clean low
  always @(negedge ring_clk) begin
    if (released) begin
      note(5, !$isunknown(ring_out_valid), ring_cycle, ring_cycle >= RING_SETTLE);
      if (ring_out_valid !== 1'b0) begin
        note(6, !$isunknown(ring_out_data), ring_cycle, ring_cycle >= RING_SETTLE);
      end
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  initial begin
    int passed;
    int failed;
    string domain;
    string mode;
    int    settle;

    wait (released);
    wait (ring_cycle >= RING_SETTLE + RING_CHECKED && clk_cycle >= CLK_SETTLE);
    @(negedge clk);

    mode = "resets released at 100 ns";
    if (no_reset) begin
      mode = "resets never asserted";
    end
    $display("RESET %s, cycles counted from 100 ns", mode);
    passed = 0;
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      domain = "clk";
      settle = CLK_SETTLE;
      if (index >= 5) begin
        domain = "ring_clk";
        settle = RING_SETTLE;
      end
      if (index == 6 && checked[index] == 0) begin
        $display("RESET %-15s passed  ring_out_valid low in every sample", names[index]);
        passed++;
      end
      else if (checked[index] == 0) begin
        $display("RESET %-15s FAILED  never sampled", names[index]);
        failed++;
      end
      else if (unknown_count[index] == 0) begin
        $display("RESET %-15s passed  known from %s cycle %0d, and in all %0d samples from cycle %0d",
                 names[index], domain, last_unknown[index] + 1, checked[index], settle);
        passed++;
      end
      else begin
        $display("RESET %-15s FAILED  unknown in %0d of %0d %s samples from cycle %0d, last at cycle %0d",
                 names[index], unknown_count[index], checked[index], domain, settle, last_unknown[index]);
        failed++;
      end
    end
    $display("RESET RESULT %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
