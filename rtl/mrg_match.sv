// ============================================================================
// mrg_match.sv : event window, run state and pattern lookup
// ============================================================================

module mrg_match #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   stall,
  input  logic                   job_start,
  input  logic [1:0]             k_minus_1,
  input  logic                   scan_en,

  // Pattern table words
  input  logic [7:0]             table_write,
  input  logic [31:0]            table_data,

  // Emitted rows
  input  logic                   emit_valid,
  input  logic [1:0]             emit_pass,
  input  logic                   emit_last_pass,
  input  logic                   emit_first_step,
  input  logic                   emit_final_step,
  input  logic [LANES-1:0][31:0] emit_field,
  input  logic [LANES-1:0][1:0]  emit_class,
  input  logic [LANES-1:0]       emit_side,

  // Next event of the previous step
  input  logic                   token_valid,
  input  logic                   token_next_valid,
  input  logic                   token_next_side,
  input  logic                   token_next_equal,
  input  logic                   token_next_final,

  // Group commands
  output logic                   group_valid,
  output logic                   group_last,
  output logic                   group_final,
  output logic [LANES-1:0]       event_valid,
  output logic [LANES-1:0]       event_side,
  output logic [LANES-1:0][1:0]  command_a,
  output logic [LANES-1:0][1:0]  command_b,
  output logic [LANES-1:0]       produce
);

  localparam int LAST = LANES - 1;

  localparam logic [1:0] VALID = 2'd1;

  // --------------------------------------------------------------------------
  // Pattern table
  // --------------------------------------------------------------------------

  logic [7:0][31:0] table_word;
  logic [63:0][3:0] table_entry;

  for (genvar word = 0; word < 8; word++) begin : pattern_word

    logic        word_clock;
    logic [31:0] word_value;

    mrg_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (table_write[word]),
      .test_enable (scan_en),
      .gated_clk   (word_clock)
    );

    always_ff @(posedge word_clock) begin
      word_value <= table_data;
    end

    assign table_word[word] = word_value;

  end

  assign table_entry = table_word;

  // --------------------------------------------------------------------------
  // Row accumulation
  // --------------------------------------------------------------------------

  logic             advance;
  logic [LANES-2:0] row_equal;
  logic [LANES-2:0] accumulate_equal;
  logic [LANES-2:0] group_equal;
  logic [LANES-1:0] lane_valid;

  assign advance = emit_valid & ~stall;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_valid[lane] = emit_class[lane] == VALID;
    end
    for (int lane = 0; lane < LANES - 1; lane++) begin
      row_equal[lane]   = emit_field[lane] == emit_field[lane + 1];
      group_equal[lane] = (emit_pass == 2'd0 ? 1'b1 : accumulate_equal[lane]) & row_equal[lane]
                        & lane_valid[lane] & lane_valid[lane + 1];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      accumulate_equal <= group_equal;
    end
  end

  // --------------------------------------------------------------------------
  // Group candidate
  // --------------------------------------------------------------------------

  // A group waits in the pending register only while its next event is
  // missing. Otherwise the lookup reads the emitted row directly.
  logic             pending_valid;
  logic             pending_first_step;
  logic             pending_final_step;
  logic [LANES-1:0] pending_lane_valid;
  logic [LANES-1:0] pending_side;
  logic [LANES-2:0] pending_equal;
  logic             arriving;
  logic             candidate_valid;
  logic             candidate_first_step;
  logic             candidate_final_step;
  logic [LANES-1:0] candidate_lane_valid;
  logic [LANES-1:0] candidate_side;
  logic [LANES-2:0] candidate_equal;
  logic             lookup;
  logic             late_ready;
  logic             late_waiting;
  logic             group_loaded;
  logic             late_lookup;
  logic             group_late;

  assign arriving        = advance & emit_last_pass;
  assign candidate_valid = pending_valid | arriving;

  assign candidate_first_step = pending_valid ? pending_first_step : emit_first_step;
  assign candidate_final_step = pending_valid ? pending_final_step : emit_final_step;
  assign candidate_lane_valid = pending_valid ? pending_lane_valid : lane_valid;
  assign candidate_side       = pending_valid ? pending_side       : emit_side;
  assign candidate_equal      = pending_valid ? pending_equal      : group_equal;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_valid <= 1'b0;
    end
    else if (arriving & ~(lookup & ~pending_valid)) begin
      pending_valid <= 1'b1;
    end
    else if (lookup) begin
      pending_valid <= 1'b0;
    end
    if (arriving) begin
      pending_first_step <= emit_first_step;
      pending_final_step <= emit_final_step;
      pending_lane_valid <= lane_valid;
      pending_side       <= emit_side;
      pending_equal      <= group_equal;
    end
  end

  // --------------------------------------------------------------------------
  // Token FIFO
  // --------------------------------------------------------------------------

  logic [1:0][3:0] token_entry;
  logic [1:0]      token_fill;
  logic            token_head;
  logic            token_tail;
  logic            token_push;
  logic            token_pop;
  logic            token_direct;
  logic            token_ready;
  logic            late_take;
  logic [3:0]      token;

  // At two lanes a group's next event can come from a full K-pass step where
  // four lanes have the one-cycle flush. An arriving token then feeds the
  // lookup directly while the FIFO is empty, which saves the FIFO cycle.
  // Four lanes keep the registered token, since their latency does not
  // need it.
  assign token_direct = (LANES < 4) & (token_fill == 2'd0);
  assign token_push   = token_valid & ~stall;
  assign token_pop    = (lookup & ~candidate_final_step & ~late_lookup) | late_take;
  assign token_ready  = (token_fill != 2'd0) | (token_direct & token_valid);
  assign token        = token_direct ? {token_next_final, token_next_equal, token_next_side, token_next_valid}
                                     : token_entry[token_head];

  always_ff @(posedge clk) begin
    if (!reset_n | job_start) begin
      token_fill <= 2'd0;
      token_head <= 1'b0;
      token_tail <= 1'b0;
    end
    else begin
      token_fill <= token_fill + {1'b0, token_push} - {1'b0, token_pop};
      if (token_push) begin
        token_tail <= ~token_tail;
      end
      if (token_pop) begin
        token_head <= ~token_head;
      end
    end
    if (token_push) begin
      token_entry[token_tail] <= {token_next_final, token_next_equal, token_next_side, token_next_valid};
    end
  end

  // --------------------------------------------------------------------------
  // Lookup spacing
  // --------------------------------------------------------------------------

  // A group with results holds the compaction for K cycles. A late group
  // always counts as one with results, which keeps the table out of this
  // path and costs nothing while groups arrive K cycles apart. The count
  // holds while a late group waits, since its K cycles start at the permute.
  logic [1:0]       spacing;
  logic [LANES-1:0] next_produce;
  logic [3:0]       late_produce_next;
  logic             may_produce;

  assign may_produce = late_lookup | (next_produce != '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      spacing <= 2'd0;
    end
    else if (lookup) begin
      spacing <= may_produce ? k_minus_1 : 2'd0;
    end
    else if (!stall && !late_waiting && spacing != 2'd0) begin
      spacing <= spacing - 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Late next event
  // --------------------------------------------------------------------------

  // Only the last lane needs the next step's first record. At two lanes the
  // lookup does not wait for it. It goes ahead with all four entries of that
  // lane, and the group waits in the command register until the token
  // arrives and picks one. This keeps the merge stage's compare, which
  // decides the token, out of the lookup. The next lookup waits for that
  // token, which holds its eq_prev.
  assign late_ready   = LANES < 4;
  assign late_lookup  = ~candidate_final_step & ~token_ready;
  assign late_waiting = group_loaded & group_late & ~token_valid;
  assign late_take    = group_loaded & group_late & token_valid & ~stall;

  assign lookup = candidate_valid & (candidate_final_step | token_ready | late_ready)
                & (spacing == 2'd0) & ~(group_loaded & group_late) & ~stall;

  // --------------------------------------------------------------------------
  // Event window and run state
  // --------------------------------------------------------------------------

  logic                  next_valid;
  logic                  next_side;
  logic                  next_equal;
  logic                  is_last;
  logic                  previous_equal;
  logic                  previous_a;
  logic                  previous_b;
  logic                  include_a;
  logic                  include_b;
  logic [LANES-1:0][3:0] entry;
  logic [3:0][3:0]       late_entry_next;

  assign next_valid = ~candidate_final_step & token[0];
  assign next_side  = ~candidate_final_step & token[1];
  assign next_equal = ~candidate_final_step & token[2];

  // A final step without records hands the last flag to the group before it
  assign is_last = candidate_final_step ? (|candidate_lane_valid | candidate_first_step)
                                      : (token[3] & ~token[0]);

  always_comb begin
    logic [LANES:0] lane_valid_next;
    logic [LANES:0] lane_side_next;
    logic [LANES:0] lane_equal;

    lane_valid_next = {1'b0, next_valid, candidate_lane_valid[LANES-1:1]};
    lane_side_next  = {1'b0, next_side, candidate_side[LANES-1:1]};
    lane_equal      = {next_equal, candidate_equal, previous_equal};
    include_a       = previous_a;
    include_b       = previous_b;

    for (int lane = 0; lane < LANES; lane++) begin
      logic       run_a;
      logic       run_b;
      logic [5:0] index;

      run_a       = lane_equal[lane] & include_a;
      run_b       = lane_equal[lane] & include_b;
      index       = {candidate_side[lane], lane_valid_next[lane] & lane_side_next[lane],
                     lane_equal[lane], lane_equal[lane + 1], run_a, run_b};
      entry[lane] = table_entry[index];
      next_produce[lane] = candidate_lane_valid[lane] & (entry[lane][1:0] != 2'd0)
                         & (entry[lane][3:2] != 2'd0);
      include_a   = run_a | ~candidate_side[lane];
      include_b   = run_b | candidate_side[lane];

      // Every outcome of next_b and eq_next for the last lane
      if (lane == LAST) begin
        for (int outcome = 0; outcome < 4; outcome++) begin
          index                      = {candidate_side[lane], outcome[1], lane_equal[lane], outcome[0],
                                        run_a, run_b};
          late_entry_next[outcome]   = table_entry[index];
          late_produce_next[outcome] = candidate_lane_valid[lane] & (late_entry_next[outcome][1:0] != 2'd0)
                                     & (late_entry_next[outcome][3:2] != 2'd0);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n | job_start) begin
      previous_equal <= 1'b0;
      previous_a     <= 1'b0;
      previous_b     <= 1'b0;
    end
    else begin
      if (lookup & ~late_lookup) begin
        previous_equal <= next_equal;
      end
      else if (late_take) begin
        previous_equal <= token_next_equal;
      end
      if (lookup) begin
        previous_a <= include_a;
        previous_b <= include_b;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Command register
  // --------------------------------------------------------------------------

  logic                  held_last;
  logic [LANES-1:0][1:0] held_command_a;
  logic [LANES-1:0][1:0] held_command_b;
  logic [LANES-1:0]      held_produce;
  logic [3:0][3:0]       late_entry;
  logic [3:0]            late_produce;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_loaded <= 1'b0;
      group_late   <= 1'b0;
    end
    else if (!stall) begin
      group_loaded <= lookup | late_waiting;
      group_late   <= (lookup & late_lookup) | late_waiting;
    end
    if (lookup) begin
      held_last    <= is_last;
      group_final  <= candidate_final_step;
      event_valid  <= candidate_lane_valid;
      event_side   <= candidate_side;
      late_entry   <= late_entry_next;
      late_produce <= late_produce_next;
      for (int lane = 0; lane < LANES; lane++) begin
        held_command_a[lane] <= entry[lane][1:0];
        held_command_b[lane] <= entry[lane][3:2];
        held_produce[lane]   <= next_produce[lane];
      end
    end
  end

  // Late pick, with next_b and eq_next from the token. A late group's token
  // is always the next one registered by the merge stage, because the FIFO
  // was empty at its lookup and nothing is pushed before it is taken.
  logic [1:0] late_outcome;

  assign group_valid = group_loaded & ~late_waiting;

  assign late_outcome = {token_next_valid & token_next_side, token_next_equal};

  always_comb begin
    command_a  = held_command_a;
    command_b  = held_command_b;
    produce    = held_produce;
    group_last = held_last;
    if (group_late) begin
      command_a[LAST] = late_entry[late_outcome][1:0];
      command_b[LAST] = late_entry[late_outcome][3:2];
      produce[LAST]   = late_produce[late_outcome];
      group_last      = token_next_final & ~token_next_valid;
    end
  end

endmodule
