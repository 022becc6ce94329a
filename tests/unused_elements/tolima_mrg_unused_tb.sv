// ============================================================================
// tolima_mrg_unused_tb.sv : unused output elements read 0 after reset
// ============================================================================

`timescale 1ns/1ps

module tolima_mrg_unused_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CLK_HALF_NS   = 0.4545;
  localparam real RING_HALF_NS  = 5.0;
  localparam real RING_PHASE_NS = 1.3;
  localparam real RESET_NS      = 40.2;
  localparam int  CLK_SETTLE    = 4;
  localparam int  CLK_CHECKED   = 50;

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
    no_reset   = $test$plusargs("no_reset");
    released   = 1'b0;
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

  // ==========================================================================
  // Checks
  // ==========================================================================

  localparam int ENGINES = 4;
  localparam int CHECKS  = 2 * ENGINES;

  int samples       [CHECKS];
  int unknown_count [CHECKS];
  int one_count     [CHECKS];
  int first_bad     [CHECKS];

  initial begin
    for (int index = 0; index < CHECKS; index++) begin
      samples[index]       = 0;
      unknown_count[index] = 0;
      one_count[index]     = 0;
      first_bad[index]     = -1;
    end
  end

  function automatic void note(int index, logic [127:0] value);
    samples[index]++;
    if ($isunknown(value)) begin
      unknown_count[index]++;
    end
    else if (value != 128'd0) begin
      one_count[index]++;
    end
    if (value !== 128'd0 && first_bad[index] < 0) begin
      first_bad[index] = clk_cycle;
    end
  endfunction

  // Sampled on the falling edge, away from the updates
  always @(negedge clk) begin
    if (released && clk_cycle >= CLK_SETTLE && clk_cycle < CLK_SETTLE + CLK_CHECKED) begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        note(2 * engine, out_data[256 * engine + 128 +: 128]);
        note(2 * engine + 1, {126'd0, out_elem_valid[4 * engine + 2 +: 2]});
      end
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  initial begin
    int    passed;
    int    failed;
    string name;

    wait (released);
    wait (clk_cycle >= CLK_SETTLE + CLK_CHECKED);
    @(negedge clk);

    if (no_reset) begin
      $display("UNUSED resets never asserted, cycles counted from %.1f ns", RESET_NS);
    end
    else begin
      $display("UNUSED resets released at %.1f ns, cycles counted from the release", RESET_NS);
    end
    passed = 0;
    failed = 0;
    for (int index = 0; index < CHECKS; index++) begin
      if (index % 2 == 0) begin
        $sformat(name, "out_data %0d..%0d", 256 * (index / 2) + 128, 256 * (index / 2) + 255);
      end
      else begin
        $sformat(name, "out_elem_valid %0d..%0d", 4 * (index / 2) + 2, 4 * (index / 2) + 3);
      end
      if (samples[index] != CLK_CHECKED) begin
        $display("UNUSED %-22s FAILED  %0d of %0d samples taken", name, samples[index], CLK_CHECKED);
        failed++;
      end
      else if (first_bad[index] < 0) begin
        $display("UNUSED %-22s passed  0 in all %0d samples from clk cycle %0d", name, samples[index], CLK_SETTLE);
        passed++;
      end
      else begin
        $display("UNUSED %-22s FAILED  X in %0d and 1 in %0d of %0d samples from clk cycle %0d, first at cycle %0d",
                 name, unknown_count[index], one_count[index], samples[index], CLK_SETTLE, first_bad[index]);
        failed++;
      end
    end
    $display("UNUSED RESULT %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
