// ============================================================================
// mrg_compact.sv : range bounds, packing and output skid
// ============================================================================

module mrg_compact #(
  parameter int LANES    = 4,
  parameter int KEY_ROWS = 12
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   job_start,
  input  logic [1:0]             k_minus_1,
  input  logic                   lower_open,
  input  logic                   upper_open,
  input  logic                   scan_en,
  output logic                   stall,

  // Bound fields, words 0 to 3 lower and 4 to 7 upper
  input  logic [7:0]             bound_write,
  input  logic [31:0]            bound_data,

  // Emitted rows
  input  logic                   emit_valid,
  input  logic [1:0]             emit_pass,
  input  logic [LANES-1:0][31:0] emit_field,

  // Group sideband from the permute and lane results
  input  logic                   result_valid,
  input  logic                   result_last,
  input  logic                   result_final,
  input  logic [LANES-1:0]       result_produce,
  input  logic [LANES-1:0][31:0] lane_result,

  output logic [2:0]             row_retire,
  output logic                   job_done,

  // Output port
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [255:0]           out_data,
  output logic [3:0]             out_elem_valid,
  output logic                   out_last
);

  localparam int ROW_BITS = $clog2(KEY_ROWS);

  localparam logic [1:0] TIE     = 2'b00;
  localparam logic [1:0] LESS    = 2'b01;
  localparam logic [1:0] GREATER = 2'b10;

  logic emit_advance;

  assign emit_advance = emit_valid & ~stall;

  // --------------------------------------------------------------------------
  // Bound registers
  // --------------------------------------------------------------------------

  logic [7:0][31:0] bound;

  for (genvar word = 0; word < 8; word++) begin : bound_word

    logic        word_clock;
    logic [31:0] word_value;

    mrg_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (bound_write[word]),
      .test_enable (scan_en),
      .gated_clk   (word_clock)
    );

    always_ff @(posedge word_clock) begin
      word_value <= bound_data;
    end

    assign bound[word] = word_value;

  end

  // --------------------------------------------------------------------------
  // Bounds, field by field
  // --------------------------------------------------------------------------

  logic [LANES-1:0][1:0] lower_state;
  logic [LANES-1:0][1:0] upper_state;
  logic [LANES-1:0][1:0] lower_merged;
  logic [LANES-1:0][1:0] upper_merged;
  logic [LANES-1:0]      in_bounds;
  logic [31:0]           lower_field;
  logic [31:0]           upper_field;

  assign lower_field = bound[{1'b0, emit_pass}];
  assign upper_field = bound[{1'b1, emit_pass}];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [1:0] lower_now;
      logic [1:0] upper_now;

      lower_now = emit_field[lane] < lower_field ? LESS
                : emit_field[lane] > lower_field ? GREATER : TIE;
      upper_now = emit_field[lane] < upper_field ? LESS
                : emit_field[lane] > upper_field ? GREATER : TIE;

      lower_merged[lane] = (emit_pass != 2'd0 && lower_state[lane] != TIE) ? lower_state[lane] : lower_now;
      upper_merged[lane] = (emit_pass != 2'd0 && upper_state[lane] != TIE) ? upper_state[lane] : upper_now;
      in_bounds[lane]    = (lower_open | (lower_merged[lane] != LESS))
                         & (upper_open | (upper_merged[lane] == LESS));
    end
  end

  always_ff @(posedge clk) begin
    if (emit_advance) begin
      lower_state <= lower_merged;
      upper_state <= upper_merged;
    end
  end

  // --------------------------------------------------------------------------
  // Key row FIFO
  // --------------------------------------------------------------------------

  // Rows wait here for their group's lookup and beats, K + 6 cycles from the
  // window's take and up to K - 1 more while the group waits for its next
  // event. The window reserves one row per pass against KEY_ROWS.
  logic [KEY_ROWS-1:0][LANES-1:0][31:0] key_row;
  logic [KEY_ROWS-1:0][LANES-1:0]       key_mask;
  logic [ROW_BITS-1:0]                  row_tail;
  logic [ROW_BITS-1:0]                  row_head;

  function automatic logic [ROW_BITS-1:0] row_step(input logic [ROW_BITS-1:0] pointer,
                                                   input logic [2:0]          amount);
    logic [ROW_BITS:0] sum;

    sum = {1'b0, pointer} + (ROW_BITS + 1)'(amount);
    return sum >= (ROW_BITS + 1)'(KEY_ROWS) ? ROW_BITS'(sum - (ROW_BITS + 1)'(KEY_ROWS))
                                             : ROW_BITS'(sum);
  endfunction

  for (genvar row = 0; row < KEY_ROWS; row++) begin : key_entry

    logic                   row_clock;
    logic [LANES-1:0][31:0] row_keys;
    logic [LANES-1:0]       row_mask;

    mrg_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (emit_advance & (row_tail == ROW_BITS'(row))),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row_keys <= emit_field;
      row_mask <= in_bounds;
    end

    assign key_row[row]  = row_keys;
    assign key_mask[row] = row_mask;

  end

  // --------------------------------------------------------------------------
  // Lane sideband, three stages beside the lanes
  // --------------------------------------------------------------------------

  logic [2:0]            side_valid;
  logic [2:0]            side_last;
  logic [2:0]            side_final;
  logic [2:0][LANES-1:0] side_produce;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      side_valid <= 3'b000;
    end
    else if (!stall) begin
      side_valid <= {side_valid[1:0], result_valid};
    end
    if (!stall) begin
      side_last    <= {side_last[1:0], result_last};
      side_final   <= {side_final[1:0], result_final};
      side_produce <= {side_produce[1:0], result_produce};
    end
  end

  // --------------------------------------------------------------------------
  // Group beats
  // --------------------------------------------------------------------------

  logic                   active;
  logic [1:0]             beat_index;
  logic [LANES-1:0][31:0] held_result;
  logic [LANES-1:0]       held_deliver;
  logic                   held_last;
  logic                   held_final;

  logic                   arrival;
  logic                   quick;
  logic                   processing;
  logic [1:0]             beat;
  logic [LANES-1:0][31:0] group_result;
  logic [LANES-1:0]       deliver;
  logic                   group_last;
  logic                   group_final;
  logic                   beat_end;
  logic                   beat_emit;
  logic                   beat_last;

  assign arrival      = side_valid[2] & ~stall;
  assign processing   = arrival | (active & ~stall);
  assign beat         = arrival ? 2'd0 : beat_index;
  assign group_result = arrival ? lane_result : held_result;
  assign deliver      = arrival ? side_produce[2] & key_mask[row_step(row_head, {1'b0, k_minus_1})]
                              : held_deliver;
  assign group_last   = arrival ? side_last[2] : held_last;
  assign group_final  = arrival ? side_final[2] : held_final;

  // A group without results retires all its rows at once. If it is the
  // last group it still closes the job with one empty beat.
  assign quick        = arrival & (deliver == '0);
  assign beat_end     = quick | (beat == k_minus_1);
  assign beat_emit    = processing & ((deliver != '0) | (group_last & (beat == 2'd0)));
  assign beat_last    = group_last & ((deliver == '0) | beat_end);
  assign row_retire   = quick ? {1'b0, k_minus_1} + 3'd1 : {2'd0, processing};

  always_ff @(posedge clk) begin
    if (!reset_n | job_start) begin
      active     <= 1'b0;
      beat_index <= 2'd0;
      row_head   <= '0;
      row_tail   <= '0;
    end
    else begin
      if (emit_advance) begin
        row_tail <= row_step(row_tail, 3'd1);
      end
      if (processing) begin
        row_head   <= row_step(row_head, row_retire);
        active     <= ~beat_end;
        beat_index <= beat + 2'd1;
      end
    end
  end

  logic held_clock;

  mrg_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (arrival),
    .test_enable (scan_en),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_result  <= lane_result;
    held_deliver <= deliver;
    held_last    <= side_last[2];
    held_final   <= side_final[2];
  end

  // --------------------------------------------------------------------------
  // Packing
  // --------------------------------------------------------------------------

  logic [255:0] packed_data;
  logic [3:0]   packed_mask;

  logic [LANES-1:0][31:0] packed_keys;
  logic [LANES-1:0][1:0]  lane_slot;

  assign packed_keys = key_row[row_head];

  // Slot of each delivered lane
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_slot[lane] = 2'd0;
      for (int lower = 0; lower < lane; lower++) begin
        lane_slot[lane] = lane_slot[lane] + {1'b0, deliver[lower]};
      end
    end
  end

  // Each output slot selects its lane with constant indices only, because
  // a part-select moving inside the loop was read differently by synthesis.
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      packed_data[64*slot +: 64] = 64'd0;
      packed_mask[slot]          = 1'b0;
      for (int lane = slot; lane < LANES; lane++) begin
        if (deliver[lane] && lane_slot[lane] == 2'(slot)) begin
          packed_data[64*slot +: 64] = {packed_keys[lane], group_result[lane]};
          packed_mask[slot]          = 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output skid
  // --------------------------------------------------------------------------

  // The head changes only while out_ready is high, even when it is empty,
  // because the east bus is shared with engines whose beats may be stalled.
  // The registered stall is the skid entry's valid bit.
  logic         skid_valid;
  logic [255:0] skid_data;
  logic [3:0]   skid_mask;
  logic         skid_last;
  logic         pop;
  logic         push;
  logic         head_load;
  logic         skid_valid_next;

  assign pop             = out_valid & out_ready;
  assign push            = beat_emit;
  assign head_load       = out_ready & (skid_valid | push);
  assign skid_valid_next = out_ready ? skid_valid & push : skid_valid | push;
  assign stall           = skid_valid;

  logic head_clock;

  mrg_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  logic skid_clock;

  mrg_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  // Slots at and above LANES never carry a result and are constant 0, so they
  // read 0 from the end of reset.
  for (genvar slot = 0; slot < 4; slot++) begin : g_head_slot
    if (slot < LANES) begin : g_live
      always_ff @(posedge head_clock) begin
        out_data[64*slot +: 64] <= skid_valid ? skid_data[64*slot +: 64] : packed_data[64*slot +: 64];
      end
    end
    else begin : g_unused
      assign out_data[64*slot +: 64] = 64'd0;
    end
  end

  always_ff @(posedge skid_clock) begin
    skid_data <= packed_data;
    skid_mask <= packed_mask;
    skid_last <= beat_last;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_valid     <= 1'b0;
      out_valid      <= 1'b0;
      out_elem_valid <= 4'd0;
      out_last       <= 1'b0;
    end
    else begin
      skid_valid <= skid_valid_next;
      if (out_ready) begin
        out_valid      <= skid_valid | push;
        out_elem_valid <= skid_valid ? skid_mask : push ? packed_mask : 4'd0;
        out_last       <= skid_valid ? skid_last : push & beat_last;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Job completion
  // --------------------------------------------------------------------------

  logic last_sent;
  logic final_seen;
  logic finished;
  logic last_sent_next;
  logic final_seen_next;

  assign last_sent_next  = last_sent | (pop & out_last);
  assign final_seen_next = final_seen | (processing & group_final & beat_end);

  always_ff @(posedge clk) begin
    if (!reset_n | job_start) begin
      last_sent  <= 1'b0;
      final_seen <= 1'b0;
      finished   <= 1'b0;
      job_done   <= 1'b0;
    end
    else begin
      last_sent  <= last_sent_next;
      final_seen <= final_seen_next;
      finished   <= last_sent_next & final_seen_next;
      job_done   <= last_sent_next & final_seen_next & ~finished;
    end
  end

endmodule
