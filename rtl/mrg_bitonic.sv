// ============================================================================
// mrg_bitonic.sv : rank-selected carry and bitonic merge network
// ============================================================================

module mrg_bitonic #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   stall,
  input  logic                   job_start,
  input  logic [1:0]             k_minus_1,
  input  logic                   b_first,
  input  logic                   scan_en,

  // Loaded row
  input  logic                   loaded_valid,
  input  logic [LANES-1:0][31:0] loaded_keys,
  input  logic [LANES-1:0]       loaded_slot_valid,
  input  logic                   loaded_side,
  input  logic [1:0]             loaded_pass,
  input  logic                   loaded_last_pass,
  input  logic                   loaded_first_step,
  input  logic                   loaded_final_step,

  // First A group straight into the carry
  input  logic                   direct_valid,
  input  logic [1:0]             direct_pass,
  input  logic [LANES-1:0][31:0] direct_keys,
  input  logic [LANES-1:0]       direct_slot_valid,

  // Next event of the previous step
  output logic                   token_valid,
  output logic                   token_next_valid,
  output logic                   token_next_side,
  output logic                   token_next_equal,
  output logic                   token_next_final,

  // Emitted row
  output logic                   emit_valid,
  output logic [1:0]             emit_pass,
  output logic                   emit_last_pass,
  output logic                   emit_first_step,
  output logic                   emit_final_step,
  output logic [LANES-1:0][31:0] emit_field,
  output logic [LANES-1:0][1:0]  emit_class,
  output logic [LANES-1:0]       emit_side
);

  localparam int LEVELS = $clog2(LANES);

  localparam logic [1:0] TIE     = 2'b00;
  localparam logic [1:0] LESS    = 2'b01;
  localparam logic [1:0] GREATER = 2'b10;

  localparam logic [1:0] VOID    = 2'd0;
  localparam logic [1:0] VALID   = 2'd1;
  localparam logic [1:0] INVALID = 2'd2;

  logic advance;
  logic first_pass;

  assign advance    = loaded_valid & ~stall;
  assign first_pass = loaded_pass == 2'd0;

  // ==========================================================================
  // Carry stage
  // ==========================================================================

  logic [3:0][LANES-1:0][31:0]      carry_field;
  logic [LANES-1:0][1:0]            carry_class;
  logic [LANES-1:0]                 carry_side;
  logic [LANES-1:0][LANES-1:0][1:0] state;
  logic [3:0][31:0]                 last_field;
  logic                             last_valid;
  logic                             equal_accumulate;

  logic [LANES-1:0][31:0] carry_row;
  logic [LANES-1:0][1:0]  loaded_class;

  assign carry_row = carry_field[loaded_pass];

  always_comb begin
    for (int slot = 0; slot < LANES; slot++) begin
      loaded_class[slot] = loaded_slot_valid[slot] ? VALID : INVALID;
    end
  end

  // --------------------------------------------------------------------------
  // Carry against loaded comparisons
  // --------------------------------------------------------------------------

  logic [LANES-1:0][LANES-1:0][1:0] new_state;
  logic [LANES-1:0][LANES-1:0]      carry_before;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        logic [1:0] field_compare;
        logic [1:0] class_compare;
        logic       loaded_wins_tie;

        if (carry_row[i] < loaded_keys[j]) begin
          field_compare = LESS;
        end
        else if (carry_row[i] > loaded_keys[j]) begin
          field_compare = GREATER;
        end
        else begin
          field_compare = TIE;
        end

        if (carry_class[i] < loaded_class[j]) begin
          class_compare = LESS;
        end
        else if (carry_class[i] > loaded_class[j]) begin
          class_compare = GREATER;
        end
        else begin
          class_compare = TIE;
        end

        if (first_pass) begin
          new_state[i][j] = class_compare != TIE ? class_compare : field_compare;
        end
        else begin
          new_state[i][j] = state[i][j] != TIE ? state[i][j] : field_compare;
        end

        // Carry records arrived first; only the side rank can reorder a tie
        loaded_wins_tie    = loaded_last_pass & ~(loaded_side ^ b_first) & (carry_side[i] ^ b_first);
        carry_before[i][j] = (new_state[i][j] == LESS)
                           | ((new_state[i][j] == TIE) & ~loaded_wins_tie);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ranks and selection
  // --------------------------------------------------------------------------

  logic [LANES-1:0][2:0]          carry_rank;
  logic [LANES-1:0][2:0]          loaded_rank;
  logic [2*LANES-1:LANES-1][31:0] rank_field;
  logic [2*LANES-1:LANES-1][1:0]  rank_class;
  logic [2*LANES-1:LANES-1]       rank_side;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      carry_rank[i] = 3'(i);
      for (int j = 0; j < LANES; j++) begin
        carry_rank[i] = carry_rank[i] + {2'd0, ~carry_before[i][j]};
      end
    end
    for (int j = 0; j < LANES; j++) begin
      loaded_rank[j] = 3'(j);
      for (int i = 0; i < LANES; i++) begin
        loaded_rank[j] = loaded_rank[j] + {2'd0, carry_before[i][j]};
      end
    end

    for (int rank = LANES - 1; rank < 2 * LANES; rank++) begin
      rank_field[rank] = 32'd0;
      rank_class[rank] = 2'd0;
      rank_side[rank]  = 1'b0;
      for (int i = 0; i < LANES; i++) begin
        if (carry_rank[i] == 3'(rank)) begin
          rank_field[rank] = rank_field[rank] | carry_row[i];
          rank_class[rank] = rank_class[rank] | carry_class[i];
          rank_side[rank]  = rank_side[rank]  | carry_side[i];
        end
        if (loaded_rank[i] == 3'(rank)) begin
          rank_field[rank] = rank_field[rank] | loaded_keys[i];
          rank_class[rank] = rank_class[rank] | loaded_class[i];
          rank_side[rank]  = rank_side[rank]  | loaded_side;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Next event of the previous step
  // --------------------------------------------------------------------------

  logic       first_is_carry;
  logic       equal_carry;
  logic       equal_loaded;
  logic       equal_next;
  logic [1:0] first_class;
  logic       first_side;
  logic [3:0] flush_field_equal;
  logic       flush_equal;
  logic       token_now;

  assign first_is_carry = carry_before[0][0];
  assign equal_carry    = carry_row[0] == last_field[loaded_pass];
  assign equal_loaded   = loaded_keys[0] == last_field[loaded_pass];
  assign equal_next     = (first_pass | equal_accumulate)
                        & (first_is_carry ? equal_carry : equal_loaded);
  assign first_class    = first_is_carry ? carry_class[0] : loaded_class[0];
  assign first_side     = first_is_carry ? carry_side[0]  : loaded_side;

  // The flush loads only padding, so its first record is the carry head and
  // all fields compare at once. The last group then skips K-1 cycles of wait.
  always_comb begin
    for (int field = 0; field < 4; field++) begin
      flush_field_equal[field] = (carry_field[field][0] == last_field[field])
                               | (2'(field) > k_minus_1);
    end
  end

  // A step's next event is sent in the first pass that decides it, which is
  // when the head compare is no longer tied and the record can no longer
  // equal the last one emitted. Keys that differ in field 0 send it in the
  // first pass, and the last pass always sends it.
  logic token_sent;
  logic token_decided;

  assign token_decided = (new_state[0][0] != TIE)
                       & (~equal_next | (first_class != VALID) | ~last_valid);

  assign flush_equal = &flush_field_equal;
  assign token_now   = advance & ~loaded_first_step
                     & (loaded_final_step ? first_pass
                                          : ~token_sent & (loaded_last_pass | token_decided));

  // --------------------------------------------------------------------------
  // Carry registers
  // --------------------------------------------------------------------------

  // The job start clears the banks through the direct path. Void records
  // start with zero fields so the network never sees unknowns.
  logic [LANES-1:0][31:0] direct_fill;

  assign direct_fill = job_start ? '0 : direct_keys;

  for (genvar field = 0; field < 4; field++) begin : carry_bank

    logic                   bank_enable;
    logic                   bank_direct;
    logic                   bank_clock;
    logic [LANES-1:0][31:0] bank_row;
    logic [31:0]            bank_last;

    assign bank_direct = job_start | (direct_valid & (direct_pass == 2'(field)));
    assign bank_enable = bank_direct | (advance & (loaded_pass == 2'(field)));

    mrg_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (bank_enable),
      .test_enable (scan_en),
      .gated_clk   (bank_clock)
    );

    always_ff @(posedge bank_clock) begin
      for (int slot = 0; slot < LANES; slot++) begin
        bank_row[slot] <= bank_direct ? direct_fill[slot] : rank_field[LANES + slot];
      end
      bank_last <= rank_field[LANES - 1];
    end

    assign carry_field[field] = bank_row;
    assign last_field[field]  = bank_last;

  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      token_valid <= 1'b0;
    end
    else if (!stall) begin
      token_valid <= token_now;
    end

    if (job_start) begin
      carry_class <= {LANES{VOID}};
      carry_side  <= '0;
      last_valid  <= 1'b0;
    end
    else if (direct_valid & (direct_pass == 2'd0)) begin
      for (int slot = 0; slot < LANES; slot++) begin
        carry_class[slot] <= direct_slot_valid[slot] ? VALID : INVALID;
      end
      carry_side <= '0;
    end
    else if (advance & loaded_last_pass) begin
      for (int slot = 0; slot < LANES; slot++) begin
        carry_class[slot] <= rank_class[LANES + slot];
        carry_side[slot]  <= rank_side[LANES + slot];
      end
      last_valid <= rank_class[LANES - 1] == VALID;
    end

    if (advance) begin
      state            <= new_state;
      equal_accumulate <= equal_next;
    end

    if (!reset_n | job_start) begin
      token_sent <= 1'b0;
    end
    else if (advance) begin
      token_sent <= ~loaded_last_pass & (token_sent | token_now);
    end

    if (token_now & loaded_final_step) begin
      token_next_valid <= carry_class[0] == VALID;
      token_next_side  <= carry_side[0];
      token_next_equal <= flush_equal & last_valid & (carry_class[0] == VALID);
      token_next_final <= 1'b1;
    end
    else if (token_now) begin
      token_next_valid <= first_class == VALID;
      token_next_side  <= first_side;
      token_next_equal <= equal_next & last_valid & (first_class == VALID);
      token_next_final <= 1'b0;
    end
  end

  // ==========================================================================
  // Emitted row
  // ==========================================================================

  // At two lanes the emitted pair is ranks 0 and 1 of the carry stage, which
  // are the head record and the record the last-field bank already takes.
  // The row is registered here, two cycles ahead of the network used at four
  // lanes, so the lookup of a group follows its last pass by one cycle.
  if (LANES == 2) begin : ranked

    logic emit_clock;

    mrg_clock_gate u_emit_gate (
      .clk         (clk),
      .enable      (advance),
      .test_enable (scan_en),
      .gated_clk   (emit_clock)
    );

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        emit_valid <= 1'b0;
      end
      else if (!stall) begin
        emit_valid <= loaded_valid;
      end
    end

    always_ff @(posedge emit_clock) begin
      emit_pass       <= loaded_pass;
      emit_last_pass  <= loaded_last_pass;
      emit_first_step <= loaded_first_step;
      emit_final_step <= loaded_final_step;
      emit_field      <= {rank_field[1], first_is_carry ? carry_row[0] : loaded_keys[0]};
      emit_class      <= {rank_class[1], first_class};
      emit_side       <= {rank_side[1], first_side};
    end

  end
  else begin : network

    // =========================================================================
    // Merge input registers
    // =========================================================================

    logic                   merge_valid;
    logic [1:0]             merge_pass;
    logic                   merge_last_pass;
    logic                   merge_first_step;
    logic                   merge_final_step;
    logic [LANES-1:0][31:0] merge_carry_field;
    logic [LANES-1:0][1:0]  merge_carry_class;
    logic [LANES-1:0]       merge_carry_side;
    logic [LANES-1:0][31:0] merge_loaded_field;
    logic [LANES-1:0]       merge_loaded_valid;
    logic                   merge_loaded_side;

    logic merge_clock;

    mrg_clock_gate u_merge_gate (
      .clk         (clk),
      .enable      (advance),
      .test_enable (scan_en),
      .gated_clk   (merge_clock)
    );

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        merge_valid <= 1'b0;
      end
      else if (!stall) begin
        merge_valid <= loaded_valid;
      end
    end

    always_ff @(posedge merge_clock) begin
      merge_pass         <= loaded_pass;
      merge_last_pass    <= loaded_last_pass;
      merge_first_step   <= loaded_first_step;
      merge_final_step   <= loaded_final_step;
      merge_carry_field  <= carry_row;
      merge_carry_class  <= carry_class;
      merge_carry_side   <= carry_side;
      merge_loaded_field <= loaded_keys;
      merge_loaded_valid <= loaded_slot_valid;
      merge_loaded_side  <= loaded_side;
    end

    // =========================================================================
    // Bitonic stage 1
    // =========================================================================

    logic                   merge_advance;
    logic                   merge_first_pass;
    logic [LANES-1:0][31:0] half_field;
    logic [LANES-1:0][1:0]  half_class;
    logic [LANES-1:0]       half_side;
    logic [LANES-1:0][2:0]  half_origin;

    assign merge_advance    = merge_valid & ~stall;
    assign merge_first_pass = merge_pass == 2'd0;

    // Carry ascending against the loaded row reversed is a bitonic sequence,
    // so the lower outputs of the half cleaner are the smallest records.
    for (genvar slot = 0; slot < LANES; slot++) begin : stage_one

      mrg_compare_swap u_compare_swap (
        .clk         (clk),
        .advance     (merge_advance),
        .first_pass  (merge_first_pass),
        .final_pass  (merge_last_pass),
        .b_first     (b_first),
        .x_field     (merge_carry_field[slot]),
        .x_class     (merge_carry_class[slot]),
        .x_side      (merge_carry_side[slot]),
        .x_origin    (3'(slot)),
        .y_field     (merge_loaded_field[LANES - 1 - slot]),
        .y_class     (merge_loaded_valid[LANES - 1 - slot] ? VALID : INVALID),
        .y_side      (merge_loaded_side),
        .y_origin    (3'(2 * LANES - 1 - slot)),
        .low_field   (half_field[slot]),
        .low_class   (half_class[slot]),
        .low_side    (half_side[slot]),
        .low_origin  (half_origin[slot]),
        .high_field  (),
        .high_class  (),
        .high_side   (),
        .high_origin ()
      );

    end

    logic                   stage_valid;
    logic [1:0]             stage_pass;
    logic                   stage_last_pass;
    logic                   stage_first_step;
    logic                   stage_final_step;
    logic [LANES-1:0][31:0] stage_field;
    logic [LANES-1:0][1:0]  stage_class;
    logic [LANES-1:0]       stage_side;
    logic [LANES-1:0][2:0]  stage_origin;

    logic stage_clock;

    mrg_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (merge_advance),
      .test_enable (scan_en),
      .gated_clk   (stage_clock)
    );

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        stage_valid <= 1'b0;
      end
      else if (!stall) begin
        stage_valid <= merge_valid;
      end
    end

    always_ff @(posedge stage_clock) begin
      stage_pass       <= merge_pass;
      stage_last_pass  <= merge_last_pass;
      stage_first_step <= merge_first_step;
      stage_final_step <= merge_final_step;
      stage_field      <= half_field;
      stage_class      <= half_class;
      stage_side       <= half_side;
      stage_origin     <= half_origin;
    end

    // =========================================================================
    // Bitonic sort of the lower half
    // =========================================================================

    logic                             stage_advance;
    logic                             stage_first_pass;
    logic [LEVELS:0][LANES-1:0][31:0] level_field;
    logic [LEVELS:0][LANES-1:0][1:0]  level_class;
    logic [LEVELS:0][LANES-1:0]       level_side;
    logic [LEVELS:0][LANES-1:0][2:0]  level_origin;

    assign stage_advance    = stage_valid & ~stall;
    assign stage_first_pass = stage_pass == 2'd0;

    assign level_field[0]  = stage_field;
    assign level_class[0]  = stage_class;
    assign level_side[0]   = stage_side;
    assign level_origin[0] = stage_origin;

    // Pair distance halves at each level, (0,2) and (1,3) then (0,1) and (2,3)
    for (genvar level = 0; level < LEVELS; level++) begin : sort_level

      localparam int DISTANCE = LANES >> (level + 1);

      for (genvar pair = 0; pair < LANES / 2; pair++) begin : sort_pair

        localparam int LOW  = (pair / DISTANCE) * 2 * DISTANCE + pair % DISTANCE;
        localparam int HIGH = LOW + DISTANCE;

        mrg_compare_swap u_compare_swap (
          .clk         (clk),
          .advance     (stage_advance),
          .first_pass  (stage_first_pass),
          .final_pass  (stage_last_pass),
          .b_first     (b_first),
          .x_field     (level_field[level][LOW]),
          .x_class     (level_class[level][LOW]),
          .x_side      (level_side[level][LOW]),
          .x_origin    (level_origin[level][LOW]),
          .y_field     (level_field[level][HIGH]),
          .y_class     (level_class[level][HIGH]),
          .y_side      (level_side[level][HIGH]),
          .y_origin    (level_origin[level][HIGH]),
          .low_field   (level_field[level + 1][LOW]),
          .low_class   (level_class[level + 1][LOW]),
          .low_side    (level_side[level + 1][LOW]),
          .low_origin  (level_origin[level + 1][LOW]),
          .high_field  (level_field[level + 1][HIGH]),
          .high_class  (level_class[level + 1][HIGH]),
          .high_side   (level_side[level + 1][HIGH]),
          .high_origin (level_origin[level + 1][HIGH])
        );

      end

    end

    // =========================================================================
    // Emitted row register
    // =========================================================================

    logic emit_clock;

    mrg_clock_gate u_emit_gate (
      .clk         (clk),
      .enable      (stage_advance),
      .test_enable (scan_en),
      .gated_clk   (emit_clock)
    );

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        emit_valid <= 1'b0;
      end
      else if (!stall) begin
        emit_valid <= stage_valid;
      end
    end

    always_ff @(posedge emit_clock) begin
      emit_pass       <= stage_pass;
      emit_last_pass  <= stage_last_pass;
      emit_first_step <= stage_first_step;
      emit_final_step <= stage_final_step;
      emit_field      <= level_field[LEVELS];
      emit_class      <= level_class[LEVELS];
      emit_side       <= level_side[LEVELS];
    end

  end

endmodule
