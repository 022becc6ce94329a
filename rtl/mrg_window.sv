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
  input  logic [1:0]             row_written,
  input  logic [1:0]             write_force,
  input  logic [1:0]             boundary_valid,
  input  logic [1:0][8:0]        boundary_start,
  input  logic [1:0][2:0]        boundary_count,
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
  logic [1:0]             ended;
  logic [1:0][8:0]        job_end;
  logic [1:0][2:0]        group_count;
  logic [1:0][9:0]        available;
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
      last_next[side]   = boundary_valid[side] & (boundary_start[side] == take_pointer[side]);
      zero_row[side]    = last_next[side] & (boundary_count[side] == 3'd0);
      ended[side]       = finished[side] | zero_row[side];
      job_end[side]     = boundary_start[side] + (boundary_count[side] == 3'd0 ? 9'd1 : {6'd0, k});
      group_count[side] = last_next[side] ? boundary_count[side] : 3'd4;
      row_ready[side]   = prefetch_state[side] != EMPTY;
      available[side]   = {1'b0, unread[side]} + {9'd0, row_ready[side]};
      value_room[side]  = {1'b0, value_fill[side]} + {4'd0, value_capture[side]} < 5'(VALUE_ROWS);
      current_row[side] = prefetch_state[side] == FULL ? prefetch_row[side] : key_read_data[side];
      // Reads stay inside the running job, so no row waits on a later job
      readable[side]    = (unread[side] != 9'd0)
                        & ~(boundary_valid[side] & (read_pointer[side] == job_end[side]));
      side_ready[side]  = row_ready[side] & (available[side] >= {7'd0, k})
                        & ~write_force[side] & value_room[side];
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
  logic       first_step;
  logic [4:0] in_flight;

  // --------------------------------------------------------------------------
  // Tail comparison
  // --------------------------------------------------------------------------

  // One field a cycle. Field f of the side being taken settles once pass f
  // has been taken, so the last field compares in the decision cycle.
  logic [1:0]  compare_state;
  logic [2:0]  compare_field;
  logic        compare_stable;
  logic        compare_step;
  logic [1:0]  compare_now;
  logic [1:0]  compare_merged;
  logic [1:0]  compare_result;
  logic        compare_ready;
  logic [31:0] tail_a;
  logic [31:0] tail_b;

  assign tail_a = tail[0][compare_field[1:0]];
  assign tail_b = tail[1][compare_field[1:0]];

  always_comb begin
    if (tail_a < tail_b) begin
      compare_now = LESS;
    end
    else if (tail_a > tail_b) begin
      compare_now = GREATER;
    end
    else begin
      compare_now = TIE;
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
  logic       flush_ready;
  logic       start_normal;
  logic       start_flush;
  logic       start;

  assign a_first    = (compare_result == LESS) | ((compare_result == TIE) & ~b_first);
  assign both_ended = ended[0] & ended[1];
  assign choose_a   = ~ended[0] & (ended[1] | ~loaded[0] | (loaded[1] & a_first));
  assign chosen     = ~choose_a;
  assign dual       = ~loaded[0] & ~loaded[1] & ~ended[0] & ~ended[1] & side_ready[1];
  assign start_side = chosen | dual;

  assign decision_ready = ~loaded[0] | ~loaded[1] | ended[0] | ended[1] | compare_ready;
  assign throttle_ok    = {1'b0, in_flight} + {3'd0, k} <= 6'(KEY_ROWS);
  assign flush_ready    = (~zero_row[0] | row_ready[0]) & (~zero_row[1] | row_ready[1]);

  assign start_normal = job_active & ~in_group & ~both_ended & decision_ready & ~stall
                      & throttle_ok & vector_ready[chosen];
  assign start_flush  = job_active & ~in_group & both_ended & throttle_ok & flush_ready & ~stall;
  assign start        = start_normal | start_flush;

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

  assign take = start
              | (in_group & ~stall & (group_flush | group_stored
                                      | (row_ready[group_side] & (~group_dual | row_ready[0]))));

  assign take_side         = in_group ? group_side         : start_side;
  assign take_flush        = in_group ? group_flush        : start_flush;
  assign take_dual         = in_group ? group_dual         : start_normal & dual;
  assign take_stored       = in_group ? group_stored       : start_normal & pending[start_side];
  assign take_pass         = in_group ? pass_index         : 2'd0;
  assign take_slots        = in_group ? group_slots        : start_flush ? 3'd0 : vector_count[start_side];
  assign take_direct_slots = in_group ? group_direct_slots : vector_count[0];
  assign take_first_step   = in_group ? group_first_step   : first_step;
  assign take_last         = take_pass == k_minus_1;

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
  logic [1:0] split_after;
  logic [1:0] release_store;
  logic [1:0] defer;

  assign row_taken = consume_side;

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      taken_side[side]         = take & ~take_flush & ((take_side == side[0]) | (take_dual & (side == 0)));
      // The flush also takes the zero-record row of an empty side
      consume_side[side]       = (taken_side[side] & ~take_stored) | (start_flush & zero_row[side]);
      starting[side]           = start_normal & ((start_side == side[0]) | (dual & (side == 0)));
      // A side whose next vector is in the store reads its next row only
      // with the store's last pass, so the row does not age in the prefetch
      rows_busy[side]          = in_group & ~group_stored & ~group_flush
                               & ((group_side == side[0]) | (group_dual & (side == 0)));
      split_after[side]        = pending[side] | (starting[side] & (group_count[side] > 3'(LANES)));
      release_store[side]      = taken_side[side] & take_stored & take_last;
      defer[side]              = ~release_store[side]
                               & ((taken_side[side] & ~take_stored & take_last & split_after[side])
                                  | (pending[side] & ~rows_busy[side])
                                  | (in_group & group_stored & (group_side == side[0])));
      key_read[side]           = ((prefetch_state[side] == EMPTY) | consume_side[side]) & ~defer[side]
                               & (job_active | (in_group & ~group_flush)) & readable[side]
                               & ~write_force[side];
      key_read_address[side]   = read_pointer[side][7:0];
      value_read[side]         = starting[side] & ~pending[side];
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
        read_pointer[side] <= read_pointer[side] + {8'd0, key_read[side]};
        unread[side]       <= unread[side] + {8'd0, row_written[side]} - {8'd0, key_read[side]};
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
      value_capture <= 2'b00;
    end
    else begin
      value_capture <= value_read;
      in_flight     <= in_flight + (start ? {2'd0, k} : 5'd0) - {2'd0, row_retire};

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
