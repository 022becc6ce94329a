// ============================================================================
// mrg_config_cdc_tb.sv : held response word across core resets
// ============================================================================

`timescale 1ns/1ps

module mrg_config_cdc_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CLK_HALF_NS     = 0.4545;
  localparam real RING_HALF_NS    = 5.0;
  localparam real RING_PERIOD_NS  = 10.0;
  localparam real RING_PHASE_NS   = 1.3;
  localparam real POWER_UP_NS     = 40.2;
  localparam int  ANSWER_DELAY    = 3;
  localparam int  RESET_CYCLES    = 44;
  localparam int  RESPONSE_WAIT   = 8;
  localparam int  DEFAULT_OFFSETS = 48;
  localparam real WATCHDOG_NS     = 200000.0;

  localparam logic [1:0] OPERATION_READ = 2'd2;

  // ==========================================================================
  // Crossing under test, with the resets derived as in tolima_mrg
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_rst_n;

  wire         core_reset_n;
  wire         ring_reset_n;
  wire         ring_core_reset_n;
  wire         core_ring_reset_n;

  logic        ring_request_valid;
  logic [1:0]  ring_request_operation;
  logic [6:0]  ring_request_address;
  logic [31:0] ring_request_data;
  wire         ring_response_valid;
  wire  [31:0] ring_response_data;

  wire         core_request_valid;
  wire  [1:0]  core_request_operation;
  wire  [6:0]  core_request_address;
  wire  [31:0] core_request_data;
  logic        core_response_valid;
  logic [31:0] core_response_data;

  mrg_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_reset_n)
  );

  mrg_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n),
    .reset_out_n (ring_reset_n)
  );

  mrg_reset_sync u_core_reset_ring_sync (
    .clk         (ring_clk),
    .reset_in_n  (rst_n),
    .reset_out_n (ring_core_reset_n)
  );

  mrg_reset_sync u_ring_reset_core_sync (
    .clk         (clk),
    .reset_in_n  (ring_rst_n),
    .reset_out_n (core_ring_reset_n)
  );

  mrg_config_cdc u_dut (
    .ring_clk               (ring_clk),
    .ring_reset_n           (ring_reset_n),
    .ring_core_reset_n      (ring_core_reset_n),
    .ring_request_valid     (ring_request_valid),
    .ring_request_operation (ring_request_operation),
    .ring_request_address   (ring_request_address),
    .ring_request_data      (ring_request_data),
    .ring_response_valid    (ring_response_valid),
    .ring_response_data     (ring_response_data),
    .clk                    (clk),
    .core_reset_n           (core_reset_n),
    .core_ring_reset_n      (core_ring_reset_n),
    .core_request_valid     (core_request_valid),
    .core_request_operation (core_request_operation),
    .core_request_address   (core_request_address),
    .core_request_data      (core_request_data),
    .core_response_valid    (core_response_valid),
    .core_response_data     (core_response_data)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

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
    #(WATCHDOG_NS);
    $display("CDC watchdog expired at %.1f ns", $realtime);
    $finish;
  end

  // ==========================================================================
  // Core responder
  // ==========================================================================

  // Each request is answered ANSWER_DELAY cycles after it arrives. Outside the
  // response the data carries the inverse of the answer, so that a load at the
  // wrong time changes the held word.
  logic [31:0] answer;
  int          answers;

  initial begin
    core_response_valid = 1'b0;
    core_response_data  = 32'hFFFF_FFFF;
    answer              = 32'd0;
    answers             = 0;
  end

  always begin
    @(posedge clk);
    if (core_request_valid === 1'b1) begin
      repeat (ANSWER_DELAY - 1) @(posedge clk);
      core_response_valid <= 1'b1;
      core_response_data  <= answer;
      @(posedge clk);
      answers++;
      core_response_valid <= 1'b0;
      core_response_data  <= ~answer;
    end
  end

  // ==========================================================================
  // Held word
  // ==========================================================================

  // Sampled on the rising edge before the update. A change from one edge to
  // the next needs a load at the earlier edge, with the response's data.
  logic        armed;
  logic [31:0] held_before;
  logic        load_before;
  logic [31:0] data_before;
  int          held_faults;
  string       held_note;

  initial begin
    armed       = 1'b0;
    held_faults = 0;
    held_note   = "";
  end

  always @(posedge clk) begin
    if (armed) begin
      if (load_before && u_dut.response_data_held !== data_before) begin
        if (held_faults == 0) begin
          $sformat(held_note, "%h after a load of %h", u_dut.response_data_held, data_before);
        end
        held_faults++;
      end
      else if (!load_before && u_dut.response_data_held !== held_before) begin
        if (held_faults == 0) begin
          $sformat(held_note, "%h to %h without a load, core_reset_n %b",
                   held_before, u_dut.response_data_held, core_reset_n);
        end
        held_faults++;
      end
    end
    held_before = u_dut.response_data_held;
    load_before = core_response_valid & core_reset_n;
    data_before = core_response_data;
  end

  // First edge of the trial's core reset, where a reset of the held word
  // would take effect
  realtime reset_edge_time;
  logic    reset_edge_seen;

  always @(posedge clk) begin
    if (armed && !reset_edge_seen && core_reset_n === 1'b0) begin
      reset_edge_seen = 1'b1;
      reset_edge_time = $realtime;
    end
  end

  // ==========================================================================
  // Ring responses
  // ==========================================================================

  // The ring loads the word at the edge after its synchronizer captures the
  // toggle, so the capture lies one ring period before the load.
  logic [31:0] expected;
  int          responses;
  int          wrong_responses;
  logic [31:0] last_response;
  realtime     load_time;
  logic        load_seen;

  always @(posedge ring_clk) begin
    if (armed && u_dut.response_change === 1'b1 && !load_seen) begin
      load_seen = 1'b1;
      load_time = $realtime;
    end
    if (armed && ring_response_valid !== 1'b0) begin
      responses++;
      last_response = ring_response_data;
      if (ring_response_valid !== 1'b1 || (ring_response_data !== expected && ring_response_data !== 32'd0)) begin
        wrong_responses++;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic ring_read(input logic [6:0] address);
    @(negedge ring_clk);
    ring_request_valid     = 1'b1;
    ring_request_operation = OPERATION_READ;
    ring_request_address   = address;
    ring_request_data      = 32'd0;
    @(negedge ring_clk);
    ring_request_valid     = 1'b0;
  endtask

  task automatic start_phase(input logic [31:0] value);
    answer          = value;
    expected        = value;
    responses       = 0;
    wrong_responses = 0;
    last_response   = 32'd0;
    load_seen       = 1'b0;
    reset_edge_seen = 1'b0;
  endtask

  // A read answered without a reset must give exactly one response with its
  // answer
  task automatic clean_read(input logic [6:0] address, input logic [31:0] value, inout string problems);
    int answered;

    start_phase(value);
    answered = answers;
    ring_read(address);
    repeat (RESPONSE_WAIT) @(posedge ring_clk);
    if (answers != answered + 1) begin
      $sformat(problems, "%s, read of %h not answered", problems, address);
    end
    else if (responses != 1 || last_response !== value) begin
      $sformat(problems, "%s, read of %h gave %0d responses, last %h", problems, address,
               responses, last_response);
    end
  endtask

  int passed;
  int failed;
  int offsets;

  initial begin
    int          answered;
    int          window_hits;
    logic [31:0] answer_a;
    string       outcome;
    string       problems;
    string       name;
    logic        window;

    if (!$value$plusargs("offsets=%d", offsets)) begin
      offsets = DEFAULT_OFFSETS;
    end
    ring_request_valid     = 1'b0;
    ring_request_operation = 2'd0;
    ring_request_address   = 7'd0;
    ring_request_data      = 32'd0;
    passed                 = 0;
    failed                 = 0;

    // Power-up reset of both domains
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #(POWER_UP_NS);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    wait (core_reset_n === 1'b1 && ring_reset_n === 1'b1 && ring_core_reset_n === 1'b1
          && core_ring_reset_n === 1'b1);
    repeat (2) @(posedge ring_clk);
    armed = 1'b1;
    $display("CDC %0d trials for each toggle value, core reset %0d clk cycles, answer %0d clk cycles after each request",
             offsets, RESET_CYCLES, ANSWER_DELAY);

    // The reset clears a toggle at 1, which the ring must mask, and leaves a
    // toggle at 0
    for (int toggle = 1; toggle >= 0; toggle--) begin
      window_hits = 0;
      for (int offset = 0; offset < offsets; offset++) begin
        answer_a = 32'h5A00_0011 | (32'(toggle) << 16) | (32'(offset) << 8);
        problems = "";
        $sformat(name, "toggle %0d offset %2d", toggle, offset);

        // Toggle before the answer
        if (u_dut.response_toggle === 1'(toggle)) begin
          clean_read(7'h12, 32'h3C00_0033 | (32'(offset) << 8), problems);
        end

        // Read answered just before a core reset
        start_phase(answer_a);
        answered = answers;
        ring_read(7'h10);
        wait (answers == answered + 1);
        @(negedge clk);
        if (u_dut.response_toggle !== 1'(toggle)) begin
          $sformat(problems, "%s, toggle %b after the answer", problems, u_dut.response_toggle);
        end
        repeat (offset) @(negedge clk);
        rst_n = 1'b0;
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        wait (ring_core_reset_n === 1'b1 && core_reset_n === 1'b1);
        repeat (2) @(posedge ring_clk);

        window = load_seen && reset_edge_seen && reset_edge_time < load_time
                 && reset_edge_time > load_time - RING_PERIOD_NS;
        if (window) begin
          window_hits++;
        end
        if (responses == 0) begin
          outcome = "response dropped";
        end
        else if (!reset_edge_seen || reset_edge_time > load_time) begin
          $sformat(outcome, "loaded before the reset, ring got %h", last_response);
        end
        else if (window) begin
          $sformat(outcome, "reset between capture and load, ring got %h", last_response);
        end
        else begin
          $sformat(outcome, "reset before the capture, ring got %h", last_response);
        end
        if (wrong_responses != 0) begin
          $sformat(problems, "%s, ring got %h for %h", problems, last_response, answer_a);
        end
        if (responses > 1) begin
          $sformat(problems, "%s, %0d responses to one read", problems, responses);
        end

        // Read after the reset
        clean_read(7'h11, 32'hC300_0022 | (32'(toggle) << 16) | (32'(offset) << 8), problems);

        if (held_faults == 1) begin
          $sformat(problems, "%s, held word wrong at 1 edge, %s", problems, held_note);
        end
        else if (held_faults > 1) begin
          $sformat(problems, "%s, held word wrong at %0d edges, first %s", problems, held_faults, held_note);
        end
        if (problems == "") begin
          $display("CDC %s  passed  %s", name, outcome);
          passed++;
        end
        else begin
          $display("CDC %s  FAILED  %s%s", name, outcome, problems);
          failed++;
        end
        held_faults = 0;
        held_note   = "";
      end

      if (window_hits > 0) begin
        $display("CDC toggle %0d window     passed  reset between capture and load in %0d of %0d trials",
                 toggle, window_hits, offsets);
        passed++;
      end
      else begin
        $display("CDC toggle %0d window     FAILED  reset between capture and load in none of %0d trials",
                 toggle, offsets);
        failed++;
      end
    end

    $display("CDC RESULT %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
