// ============================================================================
// mrg_window.sv : side selection, key reads and prefetch
// ============================================================================

module mrg_window #(
  parameter int LANES      = 4,
  parameter int KEY_ROWS   = 12,
  parameter int VALUE_ROWS = 6
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   stall,
  input  logic                   job_start,
  input  logic [1:0]             k_minus_1,
  input  logic                   b_first,
  input  logic                   scan_en,

  // Write stage, side 0 is A
  input  logic [1:0]             write_wanted,
  input  logic [1:0]             write_force,
  input  logic [1:0]             boundary_valid,
  input  logic [1:0][8:0]        boundary_start,
  input  logic [1:0][2:0]        boundary_count,
  input  logic [1:0][8:0]        boundary_end,
  output logic [1:0]             boundary_pop,
  output logic [1:0][2:0]        boundary_pop_rows,

  // Buffer reads
  output logic [1:0]             key_read,
  output logic [1:0][7:0]        key_read_address,
  input  logic [1:0][127:0]      key_read_data,
  output logic [1:0]             value_read,
  output logic [1:0][7:0]        value_read_address,
  output logic [1:0]             value_capture,
  output logic [1:0]             row_taken,

  // Downstream room
  input  logic [1:0][3:0]        value_fill,
  input  logic [2:0]             row_retire,

  // Loaded row to the merge
  output logic                   loaded_valid,
  output logic [LANES-1:0][31:0] loaded_keys,
  output logic [LANES-1:0]       loaded_slot_valid,
  output logic                   loaded_side,
  output logic [1:0]             loaded_pass,
  output logic                   loaded_last_pass,
  output logic                   loaded_first_step,
  output logic                   loaded_final_step,

  // First A group straight into the carry
  output logic                   direct_valid,
  output logic [1:0]             direct_pass,
  output logic [LANES-1:0][31:0] direct_keys,
  output logic [LANES-1:0]       direct_slot_valid
);

  localparam int WIDTH = 32 * LANES;

  localparam logic [1:0] EMPTY     = 2'd0;
  localparam logic [1:0] IN_FLIGHT = 2'd1;
  localparam logic [1:0] FULL      = 2'd2;

  localparam logic [1:0] TIE     = 2'b00;
  localparam logic [1:0] LESS    = 2'b01;
  localparam logic [1:0] GREATER = 2'b10;

  logic [2:0] k;

  assign k = {1'b0, k_minus_1} + 3'd1;

  // --------------------------------------------------------------------------
  // Side state
  // --------------------------------------------------------------------------

  logic [1:0][8:0]        take_pointer;
  logic [1:0][8:0]        read_pointer;
  logic [1:0][8:0]        unread;
  logic [1:0][1:0]        prefetch_state;
  logic [1:0][127:0]      prefetch_row;
  logic [1:0][3:0][31:0]  tail;
  logic [1:0]             loaded;
  logic [1:0]             finished;

  logic [1:0]             last_next;
  logic [1:0]             zero_row;
  logic [1:0]             read_end;
  logic [1:0]             take_next;
  logic [1:0]             rows_unread;
  logic [1:0]             group_written;
  logic [1:0]             ended;
  logic [1:0][2:0]        group_count;
  logic [1:0]             row_ready;
  logic [1:0]             value_room;
  logic [1:0][127:0]      current_row;
  logic [1:0]             readable;
  logic [1:0]             side_ready;
  logic [1:0]             pending;
  logic [1:0]             pending_last;
  logic [1:0][2:0]        pending_count;
  logic [1:0]             vector_ready;
  logic [1:0][2:0]        vector_count;
  logic [1:0]             vector_last;

  // The head run of a side belongs to the running job until the flush takes
  // it, so it marks the job's last group and the end of its reads.
  always_comb begin
    for (int side = 0; side < 2; side++) begin
      ended[side]       = finished[side] | zero_row[side];
      group_count[side] = last_next[side] ? boundary_count[side] : 3'd4;
      row_ready[side]   = prefetch_state[side] != EMPTY;
      value_room[side]  = (value_capture[side] & (value_fill[side] < 4'(VALUE_ROWS - 1)))
                        | (~value_capture[side] & (value_fill[side] < 4'(VALUE_ROWS)));
      current_row[side] = prefetch_state[side] == FULL ? prefetch_row[side] : key_read_data[side];
      // Reads stay inside the running job, so no row waits on a later job
      readable[side]    = rows_unread[side] & ~read_end[side];
      side_ready[side]  = row_ready[side] & group_written[side] & ~write_force[side] & value_room[side];
      // A side's next vector is the stored half of its group, if one waits
      vector_ready[side] = pending[side] | side_ready[side];
      vector_count[side] = pending[side] ? pending_count[side]
                         : group_count[side] > 3'(LANES) ? 3'(LANES) : group_count[side];
      vector_last[side]  = pending[side] ? pending_last[side]
                         : last_next[side] & (group_count[side] <= 3'(LANES));
    end
  end

  // --------------------------------------------------------------------------
  // Job and group state
  // --------------------------------------------------------------------------

  logic       job_active;
  logic       in_group;
  logic       group_side;
  logic       group_flush;
  logic       group_dual;
  logic       group_stored;
  logic [2:0] group_slots;
  logic [2:0] group_direct_slots;
  logic       group_first_step;
  logic [1:0] pass_index;
  logic       pass_last;
  logic       first_step;
  logic [4:0] in_flight;

  // --------------------------------------------------------------------------
  // Tail comparison
  // --------------------------------------------------------------------------

  // One field a cycle. Field f of the side being taken settles once pass f
  // has been taken, so the last field compares in the decision cycle.
  logic [1:0]      compare_state;
  logic [2:0]      compare_field;
  logic            compare_stable;
  logic            compare_step;
  logic [1:0]      compare_now;
  logic [1:0]      compare_merged;
  logic [1:0]      compare_result;
  logic            compare_ready;
  logic [3:0][1:0] field_compare;

  // Tree compare of two key fields, high bits deciding first
  function automatic logic [1:0] compare_keys(input logic [31:0] left, input logic [31:0] right);
    logic [31:0] less;
    logic [31:0] greater;

    less    = ~left & right;
    greater = left & ~right;
    for (int span = 1; span < 32; span = span * 2) begin
      for (int index = 0; index < 32; index = index + 2 * span) begin
        less[index]    = less[index + span] | (~greater[index + span] & less[index]);
        greater[index] = greater[index + span] | (~less[index + span] & greater[index]);
      end
    end

    return greater[0] ? GREATER : less[0] ? LESS : TIE;
  endfunction

  // Every field has its own comparator and the field counter selects among
  // the results, so the counter does not steer 64 key bits in the decision
  // cycle. The select is written as gates to keep synthesis from sharing
  // one comparator behind a multiplexer.
  always_comb begin
    compare_now = TIE;
    for (int field = 0; field < 4; field++) begin
      field_compare[field] = compare_keys(tail[0][field], tail[1][field]);
      compare_now = compare_now | (field_compare[field] & {2{compare_field[1:0] == 2'(field)}});
    end
  end

  assign compare_stable = !in_group | (compare_field < {1'b0, pass_index});
  assign compare_step   = (compare_field < k) & compare_stable;
  assign compare_merged = compare_state == TIE ? compare_now : compare_state;
  assign compare_ready  = (compare_field == k) | ((compare_field == k - 3'd1) & compare_stable);
  assign compare_result = compare_field == k ? compare_state : compare_merged;

  // --------------------------------------------------------------------------
  // Side decision
  // --------------------------------------------------------------------------

  // When both first groups are ready, the first step takes them together.
  // A goes straight into the empty carry and B merges against it, so A's
  // rows do not wait behind B's passes.
  logic       a_first;
  logic       both_ended;
  logic       choose_a;
  logic       chosen;
  logic       dual;
  logic       start_side;
  logic       decision_ready;
  logic       throttle_ok;
  logic [4:0] flight_kept;
  logic       flush_ready;
  logic       start_normal;
  logic       start_flush;
  logic       start;

  assign a_first    = (compare_result == LESS) | ((compare_result == TIE) & ~b_first);
  assign both_ended = ended[0] & ended[1];
  assign choose_a   = ~ended[0] & (ended[1] | ~loaded[0] | (loaded[1] & a_first));
  assign chosen     = ~choose_a;
  assign dual       = ~loaded[0] & ~loaded[1] & ~ended[0] & ~ended[1] & side_ready[1];

  assign decision_ready = ~loaded[0] | ~loaded[1] | ended[0] | ended[1] | compare_ready;
  assign flight_kept    = in_flight - {2'd0, row_retire};
  assign flush_ready    = (~zero_row[0] | row_ready[0]) & (~zero_row[1] | row_ready[1]);

  assign start_flush = job_active & ~in_group & both_ended & throttle_ok & flush_ready & ~stall;

  // --------------------------------------------------------------------------
  // Pass take
  // --------------------------------------------------------------------------

  logic                       take;
  logic                       take_side;
  logic                       take_flush;
  logic                       take_dual;
  logic                       take_stored;
  logic [1:0]                 take_pass;
  logic [2:0]                 take_slots;
  logic [2:0]                 take_direct_slots;
  logic                       take_last;
  logic                       take_first_step;
  logic [LANES-1:0]           slot_valid;
  logic [LANES-1:0]           direct_valid_slots;
  logic [WIDTH-1:0]           vector_row;
  logic [WIDTH-1:0]           masked_row;
  logic [WIDTH-1:0]           direct_row;
  logic [1:0][3:0][WIDTH-1:0] stored_row;

  assign take_flush        = in_group ? group_flush        : start_flush;
  assign take_pass         = in_group ? pass_index         : 2'd0;
  assign take_direct_slots = in_group ? group_direct_slots : vector_count[0];
  assign take_first_step   = in_group ? group_first_step   : first_step;
  assign take_last         = in_group ? pass_last          : k_minus_1 == 2'd0;

  assign vector_row = take_stored ? stored_row[take_side][take_pass] : current_row[take_side][WIDTH-1:0];

  always_comb begin
    for (int slot = 0; slot < LANES; slot++) begin
      slot_valid[slot]          = 3'(slot) < take_slots;
      direct_valid_slots[slot]  = 3'(slot) < take_direct_slots;
      masked_row[32*slot +: 32] = slot_valid[slot] ? vector_row[32*slot +: 32] : 32'd0;
      direct_row[32*slot +: 32] = direct_valid_slots[slot] ? current_row[0][32*slot +: 32] : 32'd0;
    end
  end

  assign direct_valid      = take & take_dual;
  assign direct_pass       = take_pass;
  assign direct_keys       = direct_row;
  assign direct_slot_valid = direct_valid_slots;

  // --------------------------------------------------------------------------
  // Reads and prefetch
  // --------------------------------------------------------------------------

  logic [1:0] taken_side;
  logic [1:0] consume_side;
  logic [1:0] starting;
  logic [1:0] rows_busy;

  typedef struct packed {
    logic       start_side;
    logic       start_normal;
    logic       take;
    logic       take_side;
    logic       take_dual;
    logic       take_stored;
    logic [2:0] take_slots;
    logic [1:0] taken_side;
    logic [1:0] consume_side;
    logic [1:0] starting;
    logic [1:0] key_read;
    logic [1:0] value_read;
  } decision_t;

  // --------------------------------------------------------------------------
  // Head reads
  // --------------------------------------------------------------------------

  // Latency counts from the read, so the first row of a side's next vector
  // waits for the last pass before that side is taken. Any other row is
  // read as soon as the prefetch is free.
  //
  // The side is known once the tail compare has settled, counting the field
  // compared in this cycle, so fields 0 to K - 2 decide it in the last pass.
  // Once settled, the side decision already picks the next side, so each
  // outcome below opens only its own side's head read. Only the OR of the
  // compare state is added, and the pick stays the last gate of the reads.
  logic       steady;
  logic       settled;
  logic       step_ending;
  logic [1:0] compare_ahead;
  logic [1:0] own_row;

  assign steady        = loaded[0] & loaded[1] & ~ended[0] & ~ended[1];
  assign compare_ahead = compare_step ? compare_merged : compare_state;
  assign settled       = compare_ready | (compare_ahead != TIE);
  assign step_ending   = ~in_group | pass_last;

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      own_row[side] = rows_busy[side] & (~pass_last | (prefetch_state[side] == EMPTY));
    end
  end

  // Start, take and reads for one outcome of the side decision
  function automatic decision_t decide(input logic side_chosen);
    decision_t outcome;
    logic      split_after;
    logic      release_store;
    logic      defer;
    logic      head_ok;

    outcome.start_side   = side_chosen | dual;
    outcome.start_normal = job_active & ~in_group & ~both_ended & decision_ready & ~stall
                         & throttle_ok & vector_ready[side_chosen];
    outcome.take         = outcome.start_normal | start_flush
                         | (in_group & ~stall & throttle_ok
                            & (group_flush | group_stored
                               | (row_ready[group_side] & (~group_dual | row_ready[0]))));
    outcome.take_side    = in_group ? group_side   : outcome.start_side;
    outcome.take_dual    = in_group ? group_dual   : outcome.start_normal & dual;
    outcome.take_stored  = in_group ? group_stored : outcome.start_normal & pending[outcome.start_side];
    outcome.take_slots   = in_group ? group_slots  : start_flush ? 3'd0 : vector_count[outcome.start_side];

    for (int side = 0; side < 2; side++) begin
      outcome.taken_side[side]   = outcome.take & ~take_flush
                                 & ((outcome.take_side == side[0]) | (outcome.take_dual & (side == 0)));
      // The flush also takes the zero-record row of an empty side
      outcome.consume_side[side] = (outcome.taken_side[side] & ~outcome.take_stored)
                                 | (start_flush & zero_row[side]);
      outcome.starting[side]     = outcome.start_normal
                                 & ((outcome.start_side == side[0]) | (dual & (side == 0)));
      split_after                = pending[side] | (outcome.starting[side] & (group_count[side] > 3'(LANES)));
      release_store              = outcome.taken_side[side] & outcome.take_stored & take_last;
      defer                      = ~release_store
                                 & ((outcome.taken_side[side] & ~outcome.take_stored & take_last & split_after)
                                    | (pending[side] & ~rows_busy[side])
                                    | (in_group & group_stored & (group_side == side[0])));
      head_ok                    = own_row[side]
                                 | (step_ending & (~steady | ~settled | (side[0] == side_chosen)));
      outcome.key_read[side]     = ((prefetch_state[side] == EMPTY) | outcome.consume_side[side])
                                 & ~defer & (job_active | (in_group & ~group_flush))
                                 & readable[side] & ~write_force[side] & head_ok;
      outcome.value_read[side]   = outcome.starting[side] & ~pending[side];
    end

    return outcome;
  endfunction

  // Both outcomes are formed and the tail compare picks one last, so the
  // compare adds one gate to the reads. The pick is written as gates
  // because synthesis folds a multiplexer back into the shared logic.
  decision_t outcome_a;
  decision_t outcome_b;
  decision_t decision;

  always_comb begin
    outcome_a = decide(1'b0);
    outcome_b = decide(1'b1);
    decision  = (outcome_a & {$bits(decision_t){~chosen}}) | (outcome_b & {$bits(decision_t){chosen}});
  end

  assign start_side   = decision.start_side;
  assign start_normal = decision.start_normal;
  assign start        = start_normal | start_flush;
  assign take         = decision.take;
  assign take_side    = decision.take_side;
  assign take_dual    = decision.take_dual;
  assign take_stored  = decision.take_stored;
  assign take_slots   = decision.take_slots;
  assign taken_side   = decision.taken_side;
  assign consume_side = decision.consume_side;
  assign starting     = decision.starting;
  assign key_read     = decision.key_read;
  assign value_read   = decision.value_read;
  assign row_taken    = consume_side;

  // The write stage writes a waiting row whenever the window leaves the port
  // free. The window forms the same term from its own reads, so its row
  // counters do not wait for the write stage's port logic.
  logic [1:0] row_written;

  assign row_written = write_wanted & ~key_read & ~value_read;

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      // A side whose next vector is in the store reads its next row only
      // with the store's last pass, so the row does not age in the prefetch
      rows_busy[side]          = in_group & ~group_stored & ~group_flush
                               & ((group_side == side[0]) | (group_dual & (side == 0)));
      key_read_address[side]   = read_pointer[side][7:0];
      value_read_address[side] = take_pointer[side][7:0];
      boundary_pop[side]       = start_flush;
      boundary_pop_rows[side]  = zero_row[side] ? 3'd1 : k;
    end
  end

  for (genvar side = 0; side < 2; side++) begin : prefetch

    logic             prefetch_capture;
    logic             prefetch_clock;
    logic [127:0]     captured_row;
    logic [WIDTH-1:0] tail_row;
    logic [8:0]       unread_less;
    logic [8:0]       read_pointer_more;
    logic [8:0]       unread_more;
    logic             take_match;
    logic             take_match_next;
    logic             read_match;
    logic             read_match_next;

    assign prefetch_capture = (prefetch_state[side] == IN_FLIGHT) & ~consume_side[side];

    mrg_clock_gate u_prefetch_gate (
      .clk         (clk),
      .enable      (prefetch_capture),
      .test_enable (scan_en),
      .gated_clk   (prefetch_clock)
    );

    always_ff @(posedge prefetch_clock) begin
      captured_row <= key_read_data[side];
    end

    assign prefetch_row[side] = captured_row;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        prefetch_state[side] <= EMPTY;
        take_pointer[side]   <= 9'd0;
        read_pointer[side]   <= 9'd0;
        unread[side]         <= 9'd0;
      end
      else begin
        if (key_read[side]) begin
          prefetch_state[side] <= IN_FLIGHT;
        end
        else if (consume_side[side]) begin
          prefetch_state[side] <= EMPTY;
        end
        else if (prefetch_state[side] == IN_FLIGHT) begin
          prefetch_state[side] <= FULL;
        end
        take_pointer[side] <= take_pointer[side] + {8'd0, consume_side[side]};
        // The steps are selected by gates after the sums, since key_read and
        // row_written arrive late. A row is never written in a cycle that
        // reads its buffer.
        read_pointer[side] <= ({9{key_read[side]}} & read_pointer_more)
                            | ({9{~key_read[side]}} & read_pointer[side]);
        unread[side]       <= ({9{key_read[side]}} & unread_less)
                            | ({9{row_written[side]}} & unread_more)
                            | ({9{~key_read[side] & ~row_written[side]}} & unread[side]);
      end
    end

    // Each pointer flag holds next cycle's compare, picked by this cycle's pointer
    // step, so the read and take decisions start from registers. A new head
    // run shows here one cycle after the write stage shows it, which is
    // still before the first read or take that depends on it.
    assign unread_less       = unread[side] - 9'd1;
    assign unread_more       = unread[side] + 9'd1;
    assign read_pointer_more = read_pointer[side] + 9'd1;
    assign take_match        = boundary_valid[side] & (boundary_start[side] == take_pointer[side]);
    assign take_match_next   = boundary_valid[side] & (boundary_start[side] == take_pointer[side] + 9'd1);
    assign read_match        = boundary_valid[side] & (boundary_end[side] == read_pointer[side]);
    assign read_match_next   = boundary_valid[side] & (boundary_end[side] == read_pointer_more);
    assign take_next[side]   = (consume_side[side] & take_match_next) | (~consume_side[side] & take_match);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        last_next[side]     <= 1'b0;
        zero_row[side]      <= 1'b0;
        read_end[side]      <= 1'b0;
        rows_unread[side]   <= 1'b0;
        group_written[side] <= 1'b1;
      end
      else begin
        last_next[side]     <= take_next[side];
        zero_row[side]      <= take_next[side] & (boundary_count[side] == 3'd0);
        read_end[side]      <= (key_read[side] & read_match_next) | (~key_read[side] & read_match);
        rows_unread[side]   <= (key_read[side] & (unread[side] != 9'd1))
                             | (~key_read[side] & (row_written[side] | (unread[side] != 9'd0)));
        // With the prefetched row, K rows of the group are written
        group_written[side] <= (key_read[side] & (unread_less >= {7'd0, k_minus_1}))
                             | (row_written[side] & (unread_more >= {7'd0, k_minus_1}))
                             | (~key_read[side] & ~row_written[side] & (unread[side] >= {7'd0, k_minus_1}));
      end
    end

    // Tail fields
    assign tail_row = side == 0 ? (take_dual ? direct_row : masked_row) : masked_row;

    for (genvar field = 0; field < 4; field++) begin : tail_field

      logic        tail_clock;
      logic [31:0] tail_value;

      mrg_clock_gate u_tail_gate (
        .clk         (clk),
        .enable      (taken_side[side] & (take_pass == 2'(field))),
        .test_enable (scan_en),
        .gated_clk   (tail_clock)
      );

      always_ff @(posedge tail_clock) begin
        tail_value <= tail_row[WIDTH-1 -: 32];
      end

      assign tail[side][field] = tail_value;

    end

  end

  // --------------------------------------------------------------------------
  // Second halves of groups
  // --------------------------------------------------------------------------

  // Below four lanes a group is two vectors. The first takes the low half of
  // each of its rows and keeps the high halves here, so every key row is
  // still read once.
  if (LANES < 4) begin : split

    for (genvar side = 0; side < 2; side++) begin : store_side

      logic store_write;

      assign store_write = taken_side[side] & ~take_stored;

      for (genvar field = 0; field < 4; field++) begin : store_field

        logic             store_clock;
        logic [WIDTH-1:0] store_value;

        mrg_clock_gate u_store_gate (
          .clk         (clk),
          .enable      (store_write & (take_pass == 2'(field))),
          .test_enable (scan_en),
          .gated_clk   (store_clock)
        );

        always_ff @(posedge store_clock) begin
          store_value <= current_row[side][2*WIDTH-1 -: WIDTH];
        end

        assign stored_row[side][field] = store_value;

      end

      always_ff @(posedge clk) begin
        if (!reset_n | job_start) begin
          pending[side] <= 1'b0;
        end
        else if (starting[side]) begin
          pending[side] <= ~pending[side] & (group_count[side] > 3'(LANES));
        end
        if (starting[side] & ~pending[side]) begin
          pending_last[side]  <= last_next[side];
          pending_count[side] <= group_count[side] - 3'(LANES);
        end
      end

    end

  end
  else begin : whole

    assign stored_row    = '0;
    assign pending       = 2'b00;
    assign pending_last  = 2'b00;
    assign pending_count = '0;

  end

  // --------------------------------------------------------------------------
  // Job and group sequencing
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      job_active    <= 1'b0;
      in_group      <= 1'b0;
      loaded        <= 2'b00;
      finished      <= 2'b00;
      first_step    <= 1'b0;
      compare_state <= TIE;
      compare_field <= 3'd0;
      in_flight     <= 5'd0;
      throttle_ok   <= 1'b1;
      value_capture <= 2'b00;
    end
    else begin
      value_capture <= value_read;
      // Rows are reserved pass by pass, because a step's last row reaches
      // the key row FIFO K - 1 cycles after its first.
      in_flight     <= flight_kept + {4'd0, take};
      throttle_ok   <= (take & ({1'b0, flight_kept} + 6'd2 <= 6'(KEY_ROWS)))
                     | (~take & ({1'b0, flight_kept} + 6'd1 <= 6'(KEY_ROWS)));

      if (start | job_start) begin
        compare_state <= TIE;
        compare_field <= 3'd0;
      end
      else if (compare_step) begin
        compare_state <= compare_merged;
        compare_field <= compare_field + 3'd1;
      end

      if (job_start) begin
        job_active <= 1'b1;
        in_group   <= 1'b0;
        loaded     <= 2'b00;
        finished   <= 2'b00;
        first_step <= 1'b1;
      end
      else if (start) begin
        in_group   <= k_minus_1 != 2'd0;
        pass_index <= 2'd1;
        pass_last  <= k_minus_1 == 2'd1;
        first_step <= 1'b0;
        if (start_flush) begin
          job_active <= 1'b0;
        end
        else begin
          loaded   <= loaded | starting;
          finished <= finished | (starting & vector_last);
        end
      end
      else if (take) begin
        pass_index <= pass_index + 2'd1;
        pass_last  <= pass_index + 2'd1 == k_minus_1;
        if (take_last) begin
          in_group <= 1'b0;
        end
      end
    end

    if (start) begin
      group_side         <= start_side;
      group_flush        <= start_flush;
      group_dual         <= start_normal & dual;
      group_stored       <= start_normal & pending[start_side];
      group_slots        <= start_flush ? 3'd0 : vector_count[start_side];
      group_direct_slots <= vector_count[0];
      group_first_step   <= first_step;
    end
  end

  // --------------------------------------------------------------------------
  // Loaded row register
  // --------------------------------------------------------------------------

  logic loaded_clock;

  mrg_clock_gate u_loaded_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (loaded_clock)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      loaded_valid <= 1'b0;
    end
    else if (!stall) begin
      loaded_valid <= take;
    end
  end

  always_ff @(posedge loaded_clock) begin
    loaded_keys       <= masked_row;
    loaded_slot_valid <= slot_valid;
    loaded_side       <= take_side;
    loaded_pass       <= take_pass;
    loaded_last_pass  <= take_last;
    loaded_first_step <= take_first_step;
    loaded_final_step <= take_flush;
  end

endmodule
