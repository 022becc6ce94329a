// ============================================================================
// mrg_engine_compare_tb.sv : random engine jobs with every output beat logged
// ============================================================================

`timescale 1ns/1ps

module mrg_engine_compare_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real PERIOD_NS      = 0.909;
  localparam real DRIVE_DELAY_NS = 0.09;
  localparam int  MAX_RECORDS    = 160;
  localparam int  MAX_BEATS      = 2 * 4 * MAX_RECORDS;
  localparam int  JOBS           = 3;
  localparam int  RUN_LIMIT      = 40000;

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

  logic [3:0]    scan_out;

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
    .scan_en         (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  int           seed;
  int           log_file;
  int           cycle;
  int           fields;
  int           job_fields     [JOBS];
  int           source_rate    [JOBS];
  int           ready_rate     [JOBS];
  logic [31:0]  register_value [JOBS][32];
  int           job_count      [JOBS][2];

  logic [31:0]  key   [2][MAX_RECORDS][4];
  logic [31:0]  value [2][MAX_RECORDS];
  int           count [2];

  logic [127:0] beat_data   [JOBS][2][MAX_BEATS];
  logic [1:0]   beat_valid  [JOBS][2][MAX_BEATS];
  logic         beat_last   [JOBS][2][MAX_BEATS];
  bit           beat_first  [JOBS][2][MAX_BEATS];
  int           beat_count  [JOBS][2];
  int           beat_pointer[2];
  int           credits     [2];

  int           beats_logged;
  bit           job_done;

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

  task automatic step();
    @(posedge clk);
    #(DRIVE_DELAY_NS);
    cycle++;
  endtask

  function automatic int pick(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  task automatic write_register(input int address, input logic [31:0] data);
    cfg_valid = 1'b1;
    cfg_addr  = 5'(address);
    cfg_data  = data;
    step();
    cfg_valid = 1'b0;
  endtask

  // ==========================================================================
  // Streams
  // ==========================================================================

  // Field ranges are narrow in most jobs, so keys often tie in their upper
  // fields, repeat within a side and match across the sides
  function automatic logic [31:0] draw_field(input int span);
    case (span)
      0:       return 32'(pick(0, 3));
      1:       return 32'(pick(0, 15));
      2:       return pick(0, 3) == 0 ? 32'hFFFF_FFFF : 32'(pick(0, 7));
      default: return $urandom;
    endcase
  endfunction

  function automatic bit key_less(input int side, input int left, input int right);
    for (int field = 0; field < fields; field++) begin
      if (key[side][left][field] != key[side][right][field]) begin
        return key[side][left][field] < key[side][right][field];
      end
    end
    return 1'b0;
  endfunction

  task automatic build_side(input int job, input int side);
    int          span  [4];
    logic [31:0] swap_key;
    logic [31:0] swap_value;
    int          beat;
    int          rows;
    int          records;
    int          first;
    bit          second_valid;

    count[side] = pick(0, 9) == 0 ? 0 : pick(1, MAX_RECORDS);
    for (int field = 0; field < 4; field++) begin
      span[field] = pick(0, 3);
    end
    for (int record = 0; record < count[side]; record++) begin
      for (int field = 0; field < 4; field++) begin
        key[side][record][field] = field < fields ? draw_field(span[field]) : 32'd0;
      end
      value[side][record] = $urandom;
    end

    // Insertion sort keeps equal keys in their drawn order
    for (int record = 1; record < count[side]; record++) begin
      for (int place = record; place > 0 && key_less(side, place, place - 1); place--) begin
        for (int field = 0; field < 4; field++) begin
          swap_key                    = key[side][place][field];
          key[side][place][field]     = key[side][place - 1][field];
          key[side][place - 1][field] = swap_key;
        end
        swap_value             = value[side][place];
        value[side][place]     = value[side][place - 1];
        value[side][place - 1] = swap_value;
      end
    end

    // Rows of four records, a short last group in one or two beats a row
    beat = 0;
    if (count[side] == 0) begin
      beat_data[job][side][0]  = '0;
      beat_valid[job][side][0] = 2'b00;
      beat_last[job][side][0]  = 1'b1;
      beat_first[job][side][0] = 1'b1;
      beat = 1;
    end
    for (int group = 0; group < (count[side] + 3) / 4; group++) begin
      records = count[side] - 4 * group > 4 ? 4 : count[side] - 4 * group;
      rows    = records > 2 ? 2 : 1;
      for (int field = 0; field < fields; field++) begin
        for (int half = 0; half < rows; half++) begin
          first        = 4 * group + 2 * half;
          second_valid = first + 1 < 4 * group + records;
          beat_data[job][side][beat]  = {second_valid ? key[side][first + 1][field] : 32'd0,
                                    second_valid ? value[side][first + 1] : 32'd0,
                                    key[side][first][field], value[side][first]};
          beat_valid[job][side][beat] = {1'(second_valid), 1'b1};
          beat_last[job][side][beat]  = (4 * group + 4 >= count[side]) && (half == rows - 1);
          beat_first[job][side][beat] = half == 0;
          beat++;
        end
      end
    end
    beat_count[job][side] = beat;
    job_count[job][side]  = count[side];
  endtask

  // ==========================================================================
  // Source and output
  // ==========================================================================

  task automatic drive_source(input int job);
    bit row_start;

    for (int side = 0; side < 2; side++) begin
      logic [127:0] data;
      logic [1:0]   elem_valid;
      logic         last;
      logic         valid;

      data       = '0;
      elem_valid = '0;
      last       = 1'b0;
      valid      = 1'b0;
      if ((side == 0 && a_wr_credit) || (side == 1 && b_wr_credit)) begin
        credits[side]++;
      end
      if (beat_pointer[side] < beat_count[job][side] && pick(1, 100) <= source_rate[job]) begin
        row_start = beat_first[job][side][beat_pointer[side]];
        if (!row_start || credits[side] > 0) begin
          if (row_start) begin
            credits[side]--;
          end
          data       = beat_data[job][side][beat_pointer[side]];
          elem_valid = beat_valid[job][side][beat_pointer[side]];
          last       = beat_last[job][side][beat_pointer[side]];
          valid      = 1'b1;
          beat_pointer[side]++;
        end
      end
      if (side == 0) begin
        a_wr_valid      = valid;
        a_wr_data       = data;
        a_wr_elem_valid = elem_valid;
        a_wr_last       = last;
      end
      else begin
        b_wr_valid      = valid;
        b_wr_data       = data;
        b_wr_elem_valid = elem_valid;
        b_wr_last       = last;
      end
    end
  endtask

  task automatic probe_output();
    if (out_valid && out_ready) begin
      $fdisplay(log_file, "%h %b %b", out_data, out_elem_valid, out_last);
      beats_logged++;
      if (out_last) begin
        job_done = 1'b1;
      end
    end
  endtask

  // ==========================================================================
  // Jobs
  // ==========================================================================

  // Every job is drawn before the first cycle, so the stimulus does not
  // depend on the timing of the engine under test
  task automatic draw_job(input int job);
    fields           = pick(1, 4);
    job_fields[job]  = fields;
    source_rate[job] = pick(0, 1) == 0 ? 100 : pick(50, 100);
    ready_rate[job]  = pick(0, 1) == 0 ? 100 : pick(40, 100);
    build_side(job, 0);
    build_side(job, 1);
    for (int word = 0; word < 8; word++) begin
      register_value[job][word]         = $urandom;
      register_value[job][5'h10 + word] = draw_field(pick(0, 3));
    end
    register_value[job][5'h09] = $urandom;
    register_value[job][5'h0A] = $urandom;
    register_value[job][5'h08] = {24'h0, 1'(pick(0, 3) != 0), 1'(pick(0, 3) != 0), 2'(fields - 1),
                                  3'(pick(0, 4)), 1'(pick(0, 1))};
  endtask

  task automatic run_job(input int job);
    int start;

    // Table, defaults, bounds and control, then the start
    for (int word = 0; word < 8; word++) begin
      write_register(word, register_value[job][word]);
    end
    write_register(5'h09, register_value[job][5'h09]);
    write_register(5'h0A, register_value[job][5'h0A]);
    for (int word = 0; word < 8; word++) begin
      write_register(5'h10 + word, register_value[job][5'h10 + word]);
    end
    write_register(5'h08, register_value[job][5'h08]);
    write_register(5'h1F, 32'h0);
    $fdisplay(log_file, "job %0d K %0d records %0d %0d", job, job_fields[job], job_count[job][0],
              job_count[job][1]);

    beat_pointer[0] = 0;
    beat_pointer[1] = 0;
    job_done = 1'b0;
    start    = cycle;
    while (!job_done) begin
      out_ready = pick(1, 100) <= ready_rate[job];
      step();
      probe_output();
      drive_source(job);
      if (cycle - start > RUN_LIMIT) begin
        $display("COMPARE ERROR job %0d: no last beat after %0d cycles", job, RUN_LIMIT);
        $finish;
      end
    end
    out_ready  = 1'b1;
    a_wr_valid = 1'b0;
    b_wr_valid = 1'b0;

    // The engine reads idle once the job is done
    while (status[0]) begin
      step();
    end
  endtask

  initial begin : compare_run
    string path;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("log=%s", path)) path = "beats.log";
    void'($urandom(seed));
    log_file = $fopen(path, "w");

    cycle           = 0;
    beats_logged    = 0;
    credits[0]      = 256;
    credits[1]      = 256;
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

    for (int job = 0; job < JOBS; job++) begin
      draw_job(job);
    end
    for (int job = 0; job < JOBS; job++) begin
      run_job(job);
    end

    $fclose(log_file);
    $display("COMPARE DONE seed %0d, %0d beats in %0d cycles", seed, beats_logged, cycle);
    $finish;
  end

endmodule
