// ============================================================================
// mrg_engine_latency_tb.sv : key row to result latency of one engine
// ============================================================================

`timescale 1ns/1ps

module mrg_engine_latency_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real PERIOD_NS         = 0.909;
  localparam real DRIVE_DELAY_NS    = 0.09;
  localparam int  SUSTAINED_GROUPS  = 250;
  localparam int  MAX_BEATS         = 2 * 4 * SUSTAINED_GROUPS;
  localparam int  MAX_ROWS          = 4 * SUSTAINED_GROUPS;
  localparam int  RUN_LIMIT         = 20000;

  // Sort pattern: A events push (Current, Default), B events (Default, Current)
  localparam logic [31:0] SORT_WORD_A = 32'hDDDD_DDDD;
  localparam logic [31:0] SORT_WORD_B = 32'h7777_7777;

  // ==========================================================================
  // Engine under test
  // ==========================================================================

  logic          clk;
  logic          rst_n;

  logic          a_wr_valid;
  logic [127:0]  a_wr_data;
  logic [1:0]    a_wr_elem_valid;
  logic          a_wr_last;
  logic          a_wr_credit;

  logic          b_wr_valid;
  logic [127:0]  b_wr_data;
  logic [1:0]    b_wr_elem_valid;
  logic          b_wr_last;
  logic          b_wr_credit;

  logic          cfg_valid;
  logic [4:0]    cfg_addr;
  logic [31:0]   cfg_data;
  logic [1:0]    status;

  logic          out_valid;
  logic          out_ready;
  logic [255:0]  out_data;
  logic [3:0]    out_elem_valid;
  logic          out_last;

  logic          scan_en;
  logic [3:0]    scan_in;
  logic [3:0]    scan_out;

  assign scan_en = 1'b0;
  assign scan_in = '0;

  mrg_engine dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .a_wr_valid      (a_wr_valid),
    .a_wr_data       (a_wr_data),
    .a_wr_elem_valid (a_wr_elem_valid),
    .a_wr_last       (a_wr_last),
    .a_wr_credit     (a_wr_credit),
    .b_wr_valid      (b_wr_valid),
    .b_wr_data       (b_wr_data),
    .b_wr_elem_valid (b_wr_elem_valid),
    .b_wr_last       (b_wr_last),
    .b_wr_credit     (b_wr_credit),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .status          (status),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .out_elem_valid  (out_elem_valid),
    .out_last        (out_last),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Key buffer probes
  // ==========================================================================

  // Both macros of a buffer share enables and address, so the low one stands
  // for the row.
  logic       key_enable  [2];
  logic       key_write   [2];
  logic [7:0] key_address [2];

  always_comb begin
    key_enable[0]  = dut.u_a_keys.u_sram_low.chip_enable;
    key_write[0]   = dut.u_a_keys.u_sram_low.write_enable;
    key_address[0] = dut.u_a_keys.u_sram_low.address;
    key_enable[1]  = dut.u_b_keys.u_sram_low.chip_enable;
    key_write[1]   = dut.u_b_keys.u_sram_low.write_enable;
    key_address[1] = dut.u_b_keys.u_sram_low.address;
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  int           fields;
  int           groups;
  int           cycle;
  bit           tie_first;
  bit           tie_upper;
  bit           equal_keys;
  bit           one_equal;

  logic [127:0] beat_data   [2][MAX_BEATS];
  logic [1:0]   beat_valid  [2][MAX_BEATS];
  logic         beat_last   [2][MAX_BEATS];
  int           beat_count  [2];
  int           beat_pointer[2];
  int           credits     [2];

  int           rows_written   [2];
  int           row_at_address [2][256];
  int           first_read     [2][MAX_ROWS];
  int           first_output   [2][MAX_ROWS];

  int           results;
  int           result_beats;
  int           first_beat_cycle;
  int           last_beat_cycle;
  bit           job_done;

  logic [4:0]   config_address [16];
  logic [31:0]  config_data    [16];
  int           config_count;
  int           config_pointer;

  // ==========================================================================
  // Clock and common tasks
  // ==========================================================================

  initial begin : core_clock
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  task automatic error(input string reason);
    $display("LATENCY ERROR %s", reason);
    $finish;
  endtask

  task automatic step();
    @(posedge clk);
    #(DRIVE_DELAY_NS);
    cycle++;
  endtask

  task automatic configure(input int address, input logic [31:0] data);
    config_address[config_count] = 5'(address);
    config_data[config_count]    = data;
    config_count++;
  endtask

  // With +tie_first, field 0 is the same in every key at K > 1, so the
  // order is decided in field 1 and later. With +tie_upper every field but
  // the last is the same, which is the latest the order can be decided.
  // With +equal_keys each B record has the key of the A record of the same
  // index, and with +one_equal only B record 10 does. A is first on equal
  // keys, so the rank order below still holds.
  function automatic logic [31:0] key_field(input int side, input int record, input int field);
    if (field < fields - 1 && (tie_upper || (tie_first && field == 0))) begin
      return 32'h00C0_FFEE;
    end
    if (equal_keys || (one_equal && record == 10)) begin
      return 32'(((2 * record) << 8) | field);
    end
    return 32'(((2 * record + side) << 8) | field);
  endfunction

  function automatic logic [31:0] record_value(input int side, input int record);
    return 32'((side << 16) | record);
  endfunction

  // ==========================================================================
  // Job setup
  // ==========================================================================

  // Keys of both sides interleave, A even and B odd in rank, one group of
  // four records per K rows and every group full
  task automatic build_streams(input int group_count);
    int beat;
    int record;

    for (int side = 0; side < 2; side++) begin
      beat = 0;
      for (int group = 0; group < group_count; group++) begin
        for (int field = 0; field < fields; field++) begin
          for (int half = 0; half < 2; half++) begin
            record = 4 * group + 2 * half;
            beat_data[side][beat]  = {key_field(side, record + 1, field), record_value(side, record + 1),
                                      key_field(side, record, field), record_value(side, record)};
            beat_valid[side][beat] = 2'b11;
            // every row of the last group ends on a last beat
            beat_last[side][beat]  = (group == group_count - 1) && (half == 1);
            beat++;
          end
        end
      end
      beat_count[side]   = beat;
      beat_pointer[side] = 0;
    end
  endtask

  task automatic start_job(input int k, input int group_count, input bit preload);
    fields = k;
    groups = group_count;

    // Reset
    rst_n           = 1'b0;
    cfg_valid       = 1'b0;
    cfg_addr        = '0;
    cfg_data        = '0;
    out_ready       = 1'b1;
    a_wr_valid      = 1'b0;
    a_wr_data       = '0;
    a_wr_elem_valid = '0;
    a_wr_last       = 1'b0;
    b_wr_valid      = 1'b0;
    b_wr_data       = '0;
    b_wr_elem_valid = '0;
    b_wr_last       = 1'b0;
    repeat (4) step();
    rst_n = 1'b1;
    repeat (2) step();

    // Bench tracking
    for (int side = 0; side < 2; side++) begin
      credits[side]      = 256;
      rows_written[side] = 0;
      for (int address = 0; address < 256; address++) begin
        row_at_address[side][address] = -1;
      end
      for (int row = 0; row < MAX_ROWS; row++) begin
        first_read[side][row]   = -1;
        first_output[side][row] = -1;
      end
    end
    results          = 0;
    result_beats     = 0;
    first_beat_cycle = 0;
    last_beat_cycle  = 0;
    job_done         = 1'b0;
    config_count     = 0;
    config_pointer   = 0;
    build_streams(group_count);

    // Registers, and the start unless the rows go in first
    for (int word = 0; word < 4; word++) begin
      configure(word, SORT_WORD_A);
    end
    for (int word = 4; word < 8; word++) begin
      configure(word, SORT_WORD_B);
    end
    configure(5'h08, {24'h0, 1'b1, 1'b1, 2'(k - 1), 3'd0, 1'b0});
    configure(5'h09, 32'h0);
    configure(5'h0A, 32'h0);
    if (!preload) begin
      configure(5'h1F, 32'h0);
    end
  endtask

  // ==========================================================================
  // Cycle monitor and source
  // ==========================================================================

  task automatic probe_buffers();
    int row;
    for (int side = 0; side < 2; side++) begin
      if (key_enable[side] && key_write[side]) begin
        row_at_address[side][key_address[side]] = rows_written[side];
        rows_written[side]++;
      end
      else if (key_enable[side]) begin
        row = row_at_address[side][key_address[side]];
        if (row >= 0 && first_read[side][row] < 0) begin
          first_read[side][row] = cycle;
        end
      end
    end
  endtask

  task automatic probe_output();
    logic [31:0] field_value;
    logic [31:0] value;
    int          field;
    int          rank;
    int          side;
    int          record;
    int          row;

    if (!out_valid || !out_ready) return;
    if (out_elem_valid != 4'b0000) begin
      for (int element = 0; element < 4; element++) begin
        if (out_elem_valid[element]) begin
          field_value = out_data[64 * element + 32 +: 32];
          value       = out_data[64 * element +: 32];
          field       = result_beats % fields;
          side        = int'(value >> 16);
          record      = int'(value[15:0]);
          rank        = 2 * record + side;
          if (side > 1 || record >= 4 * groups || field_value != key_field(side, record, field)) begin
            error($sformatf("beat %0d: key %08h value %08h matches no record", result_beats, field_value, value));
          end
          if (field == 0) begin
            if (rank != results) begin
              error($sformatf("result of rank %0d where rank %0d was due", rank, results));
            end
            results++;
          end
          row = (record / 4) * fields + field;
          if (first_output[side][row] < 0) begin
            first_output[side][row] = cycle;
          end
        end
      end
      if (result_beats == 0) begin
        first_beat_cycle = cycle;
      end
      last_beat_cycle = cycle;
      result_beats++;
    end
    if (out_last) begin
      job_done = 1'b1;
    end
  endtask

  task automatic drive_source();
    bit          row_start;
    logic [127:0] data       [2];
    logic [1:0]   elem_valid [2];
    logic         last       [2];
    logic         valid      [2];

    for (int side = 0; side < 2; side++) begin
      data[side]       = '0;
      elem_valid[side] = '0;
      last[side]       = 1'b0;
      valid[side]      = 1'b0;
      if ((side == 0 && a_wr_credit) || (side == 1 && b_wr_credit)) begin
        credits[side]++;
      end
      if (beat_pointer[side] < beat_count[side]) begin
        row_start = beat_pointer[side] % 2 == 0;
        if (!row_start || credits[side] > 0) begin
          if (row_start) begin
            credits[side]--;
          end
          data[side]       = beat_data[side][beat_pointer[side]];
          elem_valid[side] = beat_valid[side][beat_pointer[side]];
          last[side]       = beat_last[side][beat_pointer[side]];
          valid[side]      = 1'b1;
          beat_pointer[side]++;
        end
      end
    end
    a_wr_valid      = valid[0];
    a_wr_data       = data[0];
    a_wr_elem_valid = elem_valid[0];
    a_wr_last       = last[0];
    b_wr_valid      = valid[1];
    b_wr_data       = data[1];
    b_wr_elem_valid = elem_valid[1];
    b_wr_last       = last[1];
  endtask

  task automatic drive_config();
    if (config_pointer < config_count) begin
      cfg_valid = 1'b1;
      cfg_addr  = config_address[config_pointer];
      cfg_data  = config_data[config_pointer];
      config_pointer++;
    end
    else begin
      cfg_valid = 1'b0;
    end
  endtask

  // ==========================================================================
  // Measurement
  // ==========================================================================

  task automatic run_job(input string name, input bit preload);
    int start;
    int worst;
    int latency;
    bit started;

    start   = cycle;
    started = !preload;
    while (!job_done) begin
      step();
      probe_buffers();
      probe_output();
      drive_source();
      drive_config();

      // Start once every key row of both sides is in its buffer, which keeps
      // the source rate out of the idle figures
      if (!started && rows_written[0] == groups * fields && rows_written[1] == groups * fields &&
          config_pointer == config_count) begin
        configure(5'h1F, 32'h0);
        started = 1'b1;
      end

      if (cycle - start > RUN_LIMIT) begin
        error($sformatf("%s: no last beat after %0d cycles", name, RUN_LIMIT));
      end
    end
    if (results != 8 * groups) begin
      error($sformatf("%s: %0d results, expected %0d", name, results, 8 * groups));
    end

    // From the cycle with the read enable to the first cycle on out_data
    worst = -1;
    for (int side = 0; side < 2; side++) begin
      if (rows_written[side] != groups * fields) begin
        error($sformatf("%s: %0d key rows written on side %0d, expected %0d",
                        name, rows_written[side], side, groups * fields));
      end
      for (int row = 0; row < groups * fields; row++) begin
        if (first_read[side][row] < 0 || first_output[side][row] < 0) begin
          error($sformatf("%s: key row %0d of side %0d read at %0d, first result at %0d",
                          name, row, side, first_read[side][row], first_output[side][row]));
        end
        latency = first_output[side][row] - first_read[side][row];
        if (latency > worst) begin
          worst = latency;
        end
      end
    end
    $display("LATENCY %s %0d", name, worst);
    $display("RATE %s %0d beats in %0d cycles, %0.3f", name, result_beats,
             last_beat_cycle - first_beat_cycle + 1,
             real'(result_beats) / real'(last_beat_cycle - first_beat_cycle + 1));
  endtask

  initial begin : latency_test
    cycle      = 0;
    tie_first  = $test$plusargs("tie_first");
    tie_upper  = $test$plusargs("tie_upper");
    equal_keys = $test$plusargs("equal_keys");
    one_equal  = $test$plusargs("one_equal");

    // Idle engine with its rows in the buffers
    for (int k = 1; k <= 4; k++) begin
      start_job(k, 1, 1'b1);
      run_job($sformatf("idle_k%0d", k), 1'b1);
    end

    // Sustained stream into a running job
    for (int k = 1; k <= 4; k++) begin
      start_job(k, SUSTAINED_GROUPS, 1'b0);
      run_job($sformatf("sustained_k%0d", k), 1'b0);
    end

    $display("LATENCY DONE");
    $finish;
  end

endmodule
