// ============================================================================
// mrg_write_stage.sv : row assembly, write register, runs and credits
// ============================================================================

module mrg_write_stage #(
  parameter int RUN_DEPTH = 8
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic [1:0]        k_minus_1,

  // Partition write ports, side 0 is A
  input  logic [1:0]        port_valid,
  input  logic [1:0][127:0] port_data,
  input  logic [1:0][1:0]   port_element_valid,
  input  logic [1:0]        port_last,
  output logic [1:0]        port_credit,

  // Buffer port use by the window
  input  logic [1:0]        key_read,
  input  logic [1:0]        value_read,
  input  logic [1:0]        row_taken,

  // Buffer writes
  output logic [1:0]        write_force,
  output logic [1:0]        write_wanted,
  output logic [1:0]        write_enable,
  output logic [1:0][7:0]   write_address,
  output logic [1:0][127:0] key_write_data,
  output logic [1:0][127:0] value_write_data,

  // Last-row runs
  output logic [1:0]        boundary_valid,
  output logic [1:0][8:0]   boundary_start,
  output logic [1:0][2:0]   boundary_count,
  output logic [1:0][8:0]   boundary_end,
  input  logic [1:0]        boundary_pop,
  input  logic [1:0][2:0]   boundary_pop_rows
);

  localparam int RUN_BITS = $clog2(RUN_DEPTH);

  for (genvar side = 0; side < 2; side++) begin : stream

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    logic         in_valid;
    logic [127:0] in_data;
    logic [1:0]   in_element_valid;
    logic         in_last;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        in_valid <= 1'b0;
      end
      else begin
        in_valid <= port_valid[side];
      end
      in_data          <= port_data[side];
      in_element_valid <= port_element_valid[side];
      in_last          <= port_last[side];
    end

    // ------------------------------------------------------------------------
    // Row assembly
    // ------------------------------------------------------------------------

    // A row closes on its second beat or on a last beat. The last beat of an
    // empty side closes a row of zero records, written and credited as usual.
    logic         half_pending;
    logic [63:0]  half_keys;
    logic [63:0]  half_values;
    logic [8:0]   assign_pointer;

    logic [1:0]   beat_records;
    logic         row_complete;
    logic         row_last;
    logic         half_capture;
    logic [127:0] row_keys;
    logic [127:0] row_values;
    logic [2:0]   row_count;

    assign beat_records = in_element_valid[1] ? 2'd2 : {1'b0, in_element_valid[0]};
    assign row_complete = in_valid & (half_pending | in_last);
    assign row_last     = row_complete & in_last;
    assign half_capture = in_valid & ~half_pending & ~in_last;

    always_comb begin
      if (half_pending) begin
        row_keys   = {in_data[127:96], in_data[63:32], half_keys};
        row_values = {in_data[95:64], in_data[31:0], half_values};
        row_count  = 3'd2 + {1'b0, beat_records};
      end
      else begin
        row_keys   = {64'd0, in_data[127:96], in_data[63:32]};
        row_values = {64'd0, in_data[95:64], in_data[31:0]};
        row_count  = {1'b0, beat_records};
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        half_pending   <= 1'b0;
        assign_pointer <= 9'd0;
      end
      else begin
        if (half_capture) begin
          half_pending <= 1'b1;
        end
        else if (row_complete) begin
          half_pending <= 1'b0;
        end
        if (row_complete) begin
          assign_pointer <= assign_pointer + 9'd1;
        end
      end
    end

    logic half_clock;

    mrg_clock_gate u_half_gate (
      .clk         (clk),
      .enable      (half_capture),
      .test_enable (scan_en),
      .gated_clk   (half_clock)
    );

    always_ff @(posedge half_clock) begin
      half_keys   <= {in_data[127:96], in_data[63:32]};
      half_values <= {in_data[95:64], in_data[31:0]};
    end

    // ------------------------------------------------------------------------
    // Write register
    // ------------------------------------------------------------------------

    // A closing row goes straight to the buffers when the port is free and
    // waits here otherwise. Two rows can wait, since the window reads the K
    // rows of a vector in consecutive cycles and a source at full rate
    // closes a row every other cycle. The window keeps off the port only
    // when a row closes while two still wait.
    logic [1:0]        wait_fill;
    logic [1:0][127:0] waiting_keys;
    logic [1:0][127:0] waiting_values;
    logic [7:0]        write_pointer;
    logic [7:0]        write_pointer_next;
    logic              row_waiting;
    logic              port_free;
    logic              write_now;
    logic [1:0]        fill_if_free;
    logic [1:0]        fill_if_busy;
    logic [1:0]        load_if_free;
    logic [1:0]        load_if_busy;
    logic [1:0]        wait_load;

    assign row_waiting        = wait_fill != 2'd0;
    assign port_free          = ~key_read[side] & ~value_read[side];
    assign write_force[side]  = (wait_fill == 2'd2) & row_complete;
    assign write_wanted[side] = row_waiting | row_complete;
    assign write_now          = write_wanted[side] & port_free;

    // Both outcomes of the port come from registers, and the late port_free
    // picks one last. Entry 0 holds the older row, and a full pair moves up
    // as entry 0 is written.
    assign fill_if_free = wait_fill - {1'b0, row_waiting} + {1'b0, row_complete & row_waiting};
    assign fill_if_busy = wait_fill + {1'b0, row_complete};
    assign load_if_free = {row_complete & (wait_fill == 2'd2),
                           (wait_fill == 2'd2) | (row_complete & (wait_fill == 2'd1))};
    assign load_if_busy = {row_complete & (wait_fill == 2'd1),
                           row_complete & (wait_fill == 2'd0)};
    assign wait_load    = ({2{port_free}} & load_if_free) | ({2{~port_free}} & load_if_busy);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        wait_fill          <= 2'd0;
        write_pointer      <= 8'd0;
        write_pointer_next <= 8'd1;
      end
      else begin
        wait_fill <= ({2{port_free}} & fill_if_free) | ({2{~port_free}} & fill_if_busy);
        // The next address has its own register, so the late write_now
        // selects between registers instead of entering an incrementer.
        write_pointer      <= ({8{write_now}} & write_pointer_next) | ({8{~write_now}} & write_pointer);
        write_pointer_next <= ({8{write_now}} & (write_pointer + 8'd2)) | ({8{~write_now}} & write_pointer_next);
      end
    end

    for (genvar slot = 0; slot < 2; slot++) begin : waiting

      logic         waiting_clock;
      logic [127:0] slot_keys;
      logic [127:0] slot_values;

      mrg_clock_gate u_waiting_gate (
        .clk         (clk),
        .enable      (wait_load[slot]),
        .test_enable (scan_en),
        .gated_clk   (waiting_clock)
      );

      // Entry 0 of a full pair loads only from entry 1
      always_ff @(posedge waiting_clock) begin
        if (slot == 0 && wait_fill == 2'd2) begin
          slot_keys   <= waiting_keys[1];
          slot_values <= waiting_values[1];
        end
        else begin
          slot_keys   <= row_keys;
          slot_values <= row_values;
        end
      end

      assign waiting_keys[slot]   = slot_keys;
      assign waiting_values[slot] = slot_values;

    end

    assign write_enable[side]     = write_now;
    assign write_address[side]    = write_pointer;
    assign key_write_data[side]   = row_waiting ? waiting_keys[0] : row_keys;
    assign value_write_data[side] = row_waiting ? waiting_values[0] : row_values;

    // ------------------------------------------------------------------------
    // Last-row runs
    // ------------------------------------------------------------------------

    // K of a later job is not known here, so the stage keeps runs of
    // consecutive last rows with equal counts. The window takes K rows, or
    // one zero-record row, from the head run at each job end.
    logic [RUN_DEPTH-1:0][8:0] run_start;
    logic [RUN_DEPTH-1:0][8:0] run_length;
    logic [RUN_DEPTH-1:0][2:0] run_count;
    logic [RUN_BITS:0]         run_fill;
    logic [RUN_BITS-1:0]       run_head;
    logic [RUN_BITS-1:0]       run_tail;
    logic [RUN_BITS-1:0]       run_newest;
    logic [8:0]                     head_offset;
    logic [8:0]                     head_taken;
    logic                           previous_last;
    logic                           run_extend;
    logic                           run_push;
    logic                           head_remove;
    logic [8:0]                     length_fill;

    assign run_newest  = run_tail - 1'b1;
    assign run_extend  = row_last & previous_last & (run_fill != '0)
                       & (run_count[run_newest] == row_count);
    assign run_push    = row_last & ~run_extend;
    assign head_taken  = head_offset + {6'd0, boundary_pop_rows[side]};
    assign head_remove = boundary_pop[side] & (head_taken == run_length[run_head])
                       & ~(run_extend & (run_newest == run_head));
    assign length_fill = run_push ? 9'd1 : run_length[run_newest] + 9'd1;

    for (genvar entry = 0; entry < RUN_DEPTH; entry++) begin : run_entry

      logic       start_clock;
      logic       length_clock;
      logic [8:0] entry_start;
      logic [8:0] entry_length;
      logic [2:0] entry_count;

      mrg_clock_gate u_start_gate (
        .clk         (clk),
        .enable      (run_push & (run_tail == RUN_BITS'(entry))),
        .test_enable (scan_en),
        .gated_clk   (start_clock)
      );

      mrg_clock_gate u_length_gate (
        .clk         (clk),
        .enable      ((run_push & (run_tail == RUN_BITS'(entry)))
                     | (run_extend & (run_newest == RUN_BITS'(entry)))),
        .test_enable (scan_en),
        .gated_clk   (length_clock)
      );

      always_ff @(posedge start_clock) begin
        entry_start <= assign_pointer;
        entry_count <= row_count;
      end

      always_ff @(posedge length_clock) begin
        entry_length <= length_fill;
      end

      assign run_start[entry]  = entry_start;
      assign run_length[entry] = entry_length;
      assign run_count[entry]  = entry_count;

    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        run_fill      <= '0;
        run_head      <= '0;
        run_tail      <= '0;
        head_offset   <= 9'd0;
        previous_last <= 1'b0;
      end
      else begin
        run_fill <= run_fill + {{RUN_BITS{1'b0}}, run_push} - {{RUN_BITS{1'b0}}, head_remove};
        if (run_push) begin
          run_tail <= run_tail + 1'b1;
        end
        if (head_remove) begin
          run_head    <= run_head + 1'b1;
          head_offset <= 9'd0;
        end
        else if (boundary_pop[side]) begin
          head_offset <= head_taken;
        end
        if (row_complete) begin
          previous_last <= in_last;
        end
      end
    end

    // ------------------------------------------------------------------------
    // Head run view
    // ------------------------------------------------------------------------

    // The window sees the head run through registers, with its job end row
    // added here. A run pushed into an empty store shows on the next cycle,
    // as the store does. After a pop or a write of K the view is one cycle
    // late, which is safe because the window stays idle until the next job.
    logic       head_valid;
    logic [8:0] head_start;
    logic [2:0] head_count;
    logic [8:0] head_end;
    logic       next_valid;
    logic [8:0] next_start;
    logic [2:0] next_count;
    logic [8:0] next_rows;

    always_comb begin
      if (run_fill == '0) begin
        next_valid = run_push;
        next_start = assign_pointer;
        next_count = row_count;
      end
      else begin
        next_valid = 1'b1;
        next_start = run_start[run_head] + head_offset;
        next_count = run_count[run_head];
      end
      next_rows = next_count == 3'd0 ? 9'd1 : {7'd0, k_minus_1} + 9'd1;
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        head_valid <= 1'b0;
      end
      else begin
        head_valid <= next_valid;
      end
      head_start <= next_start;
      head_count <= next_count;
      head_end   <= next_start + next_rows;
    end

    assign boundary_valid[side] = head_valid;
    assign boundary_start[side] = head_start;
    assign boundary_count[side] = head_count;
    assign boundary_end[side]   = head_end;

    // ------------------------------------------------------------------------
    // Credits
    // ------------------------------------------------------------------------

    // A row is freed when the window takes it, not when its keys are read.
    // Its value row is read at the take, and a credit returned earlier lets
    // the source overwrite it while the row waits in the prefetch register.
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        port_credit[side] <= 1'b0;
      end
      else begin
        port_credit[side] <= row_taken[side];
      end
    end

  end

endmodule
