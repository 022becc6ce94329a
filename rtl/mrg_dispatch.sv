// ============================================================================
// mrg_dispatch.sv : core registers, job queue and engine starts
// ============================================================================

module mrg_dispatch (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  // register access from the ring
  input  logic                 request_valid,
  input  logic [1:0]           request_operation,
  input  logic [6:0]           request_address,
  input  logic [31:0]          request_data,
  output logic                 response_valid,
  output logic [31:0]          response_data,

  // engine configuration and status
  output logic [3:0]           cfg_valid,
  output logic [4:0]           cfg_address,
  output logic [31:0]          cfg_data,
  input  logic [3:0][1:0]      engine_status,
  output logic [3:0]           engine_start,

  // sample tables and splitter
  input  logic [8:0]           a_sample_count,
  input  logic [8:0]           b_sample_count,
  output logic                 sample_count_clear,
  output logic                 splitter_start,
  input  logic                 splitter_done,
  output logic [1:0]           key_fields_minus1,
  output logic [7:0]           a_samples_minus1,
  output logic [7:0]           b_samples_minus1,
  output logic [3:0]           a_stride_log2,
  output logic [3:0]           b_stride_log2,
  input  logic [7:0][16:0]     region,
  input  logic [2:0][127:0]    splitter_key
);

  localparam logic [1:0] OPERATION_WRITE = 2'd1;
  localparam logic [1:0] OPERATION_READ  = 2'd2;

  localparam logic [6:0] ADDRESS_DEFAULT_A = 7'h40;
  localparam logic [6:0] ADDRESS_DEFAULT_B = 7'h41;
  localparam logic [6:0] ADDRESS_JOB0      = 7'h48;
  localparam logic [6:0] ADDRESS_JOB1      = 7'h49;
  localparam logic [6:0] ADDRESS_STATUS    = 7'h4C;
  localparam logic [6:0] ADDRESS_COMPLETED = 7'h4D;
  localparam logic [6:0] ADDRESS_COUNTS    = 7'h68;

  localparam logic [5:0] STEP_CONTROL      = 6'd10;
  localparam logic [5:0] STEP_LAST_CONTROL = 6'd13;
  localparam logic [5:0] STEP_BOUNDS       = 6'd14;
  localparam logic [5:0] STEP_LAST_BOUND   = 6'd45;
  localparam logic [5:0] STEP_START        = 6'd46;

  typedef enum logic [2:0] {
    IDLE,
    CONFIGURE,
    SAMPLE,
    SEARCH,
    BOUNDS,
    START
  } phase_t;

  phase_t               phase;
  logic [5:0]           step;

  logic [31:0]          pattern [32];
  logic [3:0]           tie_order;
  logic [31:0]          default_a;
  logic [31:0]          default_b;
  logic [9:0]           job0;
  logic [33:0]          queue_entry [4];
  logic [1:0]           queue_head;
  logic [2:0]           queue_count;
  logic                 queue_overflow;
  logic [15:0]          completed;
  logic [33:0]          job;
  logic [3:0]           job_engines;
  logic [3:0]           assigned;
  logic [3:0]           split_member;
  logic                 split_done;
  logic                 write_pending;

  logic                 request_write;
  logic                 request_read;
  logic                 sequencing;
  logic                 apply_write;
  logic                 write_job1;
  logic                 enqueue;
  logic [1:0]           queue_tail;
  logic [33:0]          head;
  logic [3:0]           engine_busy;
  logic [3:0]           engine_done;
  logic [3:0]           engine_free;
  logic                 start_job;
  logic [3:0]           head_engines;
  logic [3:0]           single_done;
  logic                 split_finish;
  logic [2:0]           done_count;

  logic                 job_split;
  logic [1:0]           job_slot;
  logic [2:0]           job_operation;
  logic [8:0]           a_samples;
  logic [8:0]           b_samples;

  logic [3:0]           step_targets;
  logic [4:0]           step_address;
  logic [31:0]          step_data;
  logic [5:0]           bound_index;
  logic [1:0]           bound_engine;
  logic [1:0]           bound_field;
  logic [1:0]           bound_key;
  logic [1:0]           control_engine;
  logic                 read_pending;
  logic [6:0]           read_address;
  logic [31:0]          read_word;
  logic                 read_staged;
  logic                 read_pattern_hit;
  logic [31:0]          read_pattern;
  logic [31:0]          read_other;
  logic [3:0]           key_word;
  logic [31:0]          status;
  logic [31:0]          key_words [12];
  logic [16:0]          region_words [8];

  // ==========================================================================
  // Register access
  // ==========================================================================

  assign request_write = request_valid & (request_operation == OPERATION_WRITE);
  assign request_read  = request_valid & (request_operation == OPERATION_READ);
  assign sequencing    = (phase == CONFIGURE) | (phase == BOUNDS) | (phase == START);

  // Writes wait while an engine is being configured, so every job sees one
  // consistent set of settings.
  assign apply_write = (request_write | write_pending) & ~sequencing;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pending <= 1'b0;
    end
    else if (request_write & sequencing) begin
      write_pending <= 1'b1;
    end
    else if (apply_write) begin
      write_pending <= 1'b0;
    end
  end

  // ==========================================================================
  // Pattern slots and operands
  // ==========================================================================

  for (genvar slot = 0; slot < 4; slot++) begin : gen_slot
    for (genvar word = 0; word < 8; word++) begin : gen_word
      logic        word_clock;
      logic [31:0] word_q;

      mrg_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (~reset_n | (apply_write & (request_address == 7'(16*slot + word)))),
        .test_enable (scan_en),
        .gated_clk   (word_clock)
      );

      always_ff @(posedge word_clock) begin
        if (!reset_n) begin
          word_q <= 32'd0;
        end
        else begin
          word_q <= request_data;
        end
      end

      assign pattern[8*slot + word] = word_q;
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        tie_order[slot] <= 1'b0;
      end
      else if (apply_write & (request_address == 7'(16*slot + 8))) begin
        tie_order[slot] <= request_data[0];
      end
    end
  end

  logic default_a_clock;
  logic default_b_clock;

  mrg_clock_gate u_default_a_gate (
    .clk         (clk),
    .enable      (~reset_n | (apply_write & (request_address == ADDRESS_DEFAULT_A))),
    .test_enable (scan_en),
    .gated_clk   (default_a_clock)
  );

  mrg_clock_gate u_default_b_gate (
    .clk         (clk),
    .enable      (~reset_n | (apply_write & (request_address == ADDRESS_DEFAULT_B))),
    .test_enable (scan_en),
    .gated_clk   (default_b_clock)
  );

  always_ff @(posedge default_a_clock) begin
    if (!reset_n) begin
      default_a <= 32'd0;
    end
    else begin
      default_a <= request_data;
    end
  end

  always_ff @(posedge default_b_clock) begin
    if (!reset_n) begin
      default_b <= 32'd0;
    end
    else begin
      default_b <= request_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      job0 <= 10'd0;
    end
    else if (apply_write & (request_address == ADDRESS_JOB0)) begin
      job0 <= request_data[9:0];
    end
  end

  // ==========================================================================
  // Job queue
  // ==========================================================================

  assign write_job1 = apply_write & (request_address == ADDRESS_JOB1);
  assign enqueue    = write_job1 & (queue_count != 3'd4);
  assign queue_tail = queue_head + queue_count[1:0];
  assign head       = queue_entry[queue_head];

  for (genvar entry = 0; entry < 4; entry++) begin : gen_entry
    logic        entry_clock;
    logic [33:0] entry_q;

    mrg_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (enqueue & (queue_tail == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= {request_data[23:0], job0};
    end

    assign queue_entry[entry] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_head     <= 2'd0;
      queue_count    <= 3'd0;
      queue_overflow <= 1'b0;
    end
    else begin
      if (start_job) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'd0, enqueue} - {2'd0, start_job};
      if (write_job1 & (queue_count == 3'd4)) begin
        queue_overflow <= 1'b1;
      end
      else if (apply_write & (request_address == ADDRESS_STATUS)) begin
        queue_overflow <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Engine assignment
  // ==========================================================================

  for (genvar engine = 0; engine < 4; engine++) begin : gen_engine
    assign engine_busy[engine] = engine_status[engine][0];
    assign engine_done[engine] = engine_status[engine][1];
  end

  assign engine_free  = ~assigned & ~engine_busy;
  assign head_engines = head[0] ? 4'b1111 : (4'b0001 << head[2:1]);
  assign start_job    = (phase == IDLE) & (queue_count != 3'd0) & ((head_engines & engine_free) == head_engines);

  assign single_done  = engine_done & ~split_member;
  assign split_finish = (split_member != 4'd0) & ((split_member & ~engine_done) == 4'd0);
  assign done_count   = 3'(single_done[0]) + 3'(single_done[1]) + 3'(single_done[2]) + 3'(single_done[3]) + 3'(split_finish);

  logic job_clock;

  mrg_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (~reset_n | start_job),
    .test_enable (scan_en),
    .gated_clk   (job_clock)
  );

  always_ff @(posedge job_clock) begin
    if (!reset_n) begin
      job         <= 34'd0;
      job_engines <= 4'd0;
    end
    else begin
      job         <= head;
      job_engines <= head_engines;
    end
  end

  assign job_split         = job[0];
  assign job_slot          = job[4:3];
  assign job_operation     = job[7:5];
  assign key_fields_minus1 = job[9:8];
  assign a_samples_minus1  = job[17:10];
  assign b_samples_minus1  = job[25:18];
  assign a_stride_log2     = job[29:26];
  assign b_stride_log2     = job[33:30];
  assign a_samples         = {1'b0, a_samples_minus1} + 9'd1;
  assign b_samples         = {1'b0, b_samples_minus1} + 9'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      assigned     <= 4'd0;
      split_member <= 4'd0;
      completed    <= 16'd0;
    end
    else begin
      if (start_job) begin
        assigned <= (assigned & ~engine_done) | head_engines;
      end
      else begin
        assigned <= assigned & ~engine_done;
      end
      if (start_job & head[0]) begin
        split_member <= 4'b1111;
      end
      else begin
        split_member <= split_member & ~engine_done;
      end
      completed <= completed + 16'(done_count);
    end
  end

  // ==========================================================================
  // Job phases
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase              <= IDLE;
      step               <= 6'd0;
      split_done         <= 1'b0;
      splitter_start     <= 1'b0;
      sample_count_clear <= 1'b0;
    end
    else begin
      splitter_start     <= 1'b0;
      sample_count_clear <= 1'b0;

      case (phase)

        IDLE: begin
          if (start_job) begin
            step  <= 6'd0;
            phase <= CONFIGURE;
            if (head[0]) begin
              split_done <= 1'b0;
            end
          end
        end

        CONFIGURE: begin
          if (step != STEP_LAST_CONTROL) begin
            step <= step + 6'd1;
          end
          else if (job_split) begin
            phase <= SAMPLE;
          end
          else begin
            step  <= STEP_START;
            phase <= START;
          end
        end

        SAMPLE: begin
          if ((a_sample_count >= a_samples) & (b_sample_count >= b_samples)) begin
            splitter_start <= 1'b1;
            phase          <= SEARCH;
          end
        end

        SEARCH: begin
          if (splitter_done) begin
            split_done         <= 1'b1;
            sample_count_clear <= 1'b1;
            step               <= STEP_BOUNDS;
            phase              <= BOUNDS;
          end
        end

        BOUNDS: begin
          step <= step + 6'd1;
          if (step == STEP_LAST_BOUND) begin
            phase <= START;
          end
        end

        START: begin
          phase <= IDLE;
        end

        default: begin
          phase <= IDLE;
        end

      endcase
    end
  end

  // ==========================================================================
  // Engine configuration sequence
  // ==========================================================================

  // Steps 0 to 9 write the pattern words and operands, 10 to 13 the control
  // word of each engine, 14 to 45 the bounds of a split job and 46 the start.
  assign control_engine = 2'(step - STEP_CONTROL);
  assign bound_index    = step - STEP_BOUNDS;
  assign bound_engine   = bound_index[4:3];
  assign bound_field    = bound_index[1:0];
  assign bound_key      = bound_index[2] ? bound_engine : bound_engine - 2'd1;

  always_comb begin
    step_targets = job_engines;
    step_address = 5'h1F;
    step_data    = 32'd0;
    if (step < 6'd8) begin
      step_address = {2'b00, step[2:0]};
      step_data    = pattern[{job_slot, step[2:0]}];
    end
    else if (step == 6'd8) begin
      step_address = 5'h09;
      step_data    = default_a;
    end
    else if (step == 6'd9) begin
      step_address = 5'h0A;
      step_data    = default_b;
    end
    else if (step <= STEP_LAST_CONTROL) begin
      step_targets = job_engines & (4'b0001 << control_engine);
      step_address = 5'h08;
      step_data    = {24'd0,
                      ~job_split | (control_engine == 2'd3),
                      ~job_split | (control_engine == 2'd0),
                      key_fields_minus1,
                      job_operation,
                      tie_order[job_slot]};
    end
    else if (step <= STEP_LAST_BOUND) begin
      // open bounds skipped
      step_address = {2'b10, bound_index[2:0]};
      if ((~bound_index[2] & (bound_engine == 2'd0)) | (bound_index[2] & (bound_engine == 2'd3))) begin
        step_targets = 4'd0;
      end
      else begin
        step_targets = 4'b0001 << bound_engine;
        step_data    = key_words[{bound_key, bound_field}];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_valid   <= 4'd0;
      cfg_address <= 5'd0;
      cfg_data    <= 32'd0;
    end
    else begin
      cfg_valid   <= step_targets & {4{sequencing}};
      cfg_address <= step_address;
      cfg_data    <= step_data;
    end
  end

  // The input stages latch K from the job register with this pulse. That
  // register loads the next job at the end of the pulse's cycle at the
  // earliest, so K is still this job's.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      engine_start <= 4'd0;
    end
    else begin
      engine_start <= job_engines & {4{phase == START}};
    end
  end

  // ==========================================================================
  // Read mux
  // ==========================================================================

  for (genvar index = 0; index < 12; index++) begin : gen_key_word
    assign key_words[index] = splitter_key[index / 4][127 - 32 * (index % 4) -: 32];
  end

  for (genvar index = 0; index < 8; index++) begin : gen_region_word
    assign region_words[index] = region[index];
  end

  // Reads take two more cycles. The address is registered off the wide fan-out
  // of the write decode, and the pattern words, spread over the strip, are
  // selected apart from the other registers and joined a cycle later. The
  // ring waits far longer for the reply.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
      read_staged  <= 1'b0;
    end
    else begin
      read_pending <= request_read;
      read_staged  <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (request_read) begin
      read_address <= request_address;
    end
  end

  assign key_word = 4'(read_address - 7'h58);
  assign status   = {22'd0,
                     job_split & ((phase == CONFIGURE) | (phase == SAMPLE) | (phase == SEARCH)),
                     split_done,
                     assigned | engine_busy,
                     queue_overflow,
                     queue_count};

  // Other registers
  always_comb begin
    read_word = 32'd0;
    if (read_address < 7'h40) begin
      if (read_address[3] & (read_address[2:0] == 3'd0)) begin
        read_word = {31'd0, tie_order[read_address[5:4]]};
      end
    end
    else if ((read_address >= 7'h50) & (read_address < 7'h58)) begin
      read_word = {15'd0, region_words[read_address[2:0]]};
    end
    else if ((read_address >= 7'h58) & (read_address < 7'h64)) begin
      read_word = key_words[key_word];
    end
    else begin
      case (read_address)
        ADDRESS_DEFAULT_A: read_word = default_a;
        ADDRESS_DEFAULT_B: read_word = default_b;
        ADDRESS_JOB0:      read_word = {22'd0, job0};
        ADDRESS_STATUS:    read_word = status;
        ADDRESS_COMPLETED: read_word = {16'd0, completed};
        ADDRESS_COUNTS:    read_word = {7'd0, b_sample_count, 7'd0, a_sample_count};
        default:           read_word = 32'd0;
      endcase
    end
  end

  // Read stage
  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_pattern_hit <= (read_address < 7'h40) & ~read_address[3];
      read_pattern     <= pattern[{read_address[5:4], read_address[2:0]}];
      read_other       <= read_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_valid <= 1'b0;
      response_data  <= 32'd0;
    end
    else begin
      response_valid <= read_staged;
      if (read_staged) begin
        response_data <= read_pattern_hit ? read_pattern : read_other;
      end
    end
  end

endmodule
