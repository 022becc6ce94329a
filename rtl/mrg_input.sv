// ============================================================================
// mrg_input.sv : west slot registers and credit counters
// ============================================================================

module mrg_input (
  input  logic         clk,
  input  logic         reset_n,

  // job start from the dispatcher
  input  logic         job_start,
  input  logic [1:0]   key_fields_minus1,

  // west port, this engine's slots
  input  logic         a_in_valid,
  input  logic [127:0] a_in_data,
  input  logic [1:0]   a_in_elem_valid,
  input  logic         a_in_last,
  input  logic         a_in_sample,
  output logic         a_in_ready,
  input  logic         b_in_valid,
  input  logic [127:0] b_in_data,
  input  logic [1:0]   b_in_elem_valid,
  input  logic         b_in_last,
  input  logic         b_in_sample,
  output logic         b_in_ready,

  // registered slots for the sample tables
  output logic         a_sample_valid,
  output logic [127:0] a_slot_data,
  output logic         b_sample_valid,
  output logic [127:0] b_slot_data,

  // engine write ports
  output logic         engine_reset_n,
  output logic         a_wr_valid,
  output logic [127:0] a_wr_data,
  output logic [1:0]   a_wr_elem_valid,
  output logic         a_wr_last,
  input  logic         a_wr_credit,
  output logic         b_wr_valid,
  output logic [127:0] b_wr_data,
  output logic [1:0]   b_wr_elem_valid,
  output logic         b_wr_last,
  input  logic         b_wr_credit
);

  // Ready falls when fewer than two key rows are free. The beat in the input
  // register and the beat taken under the registered ready are not counted
  // yet, and each closes at most one row.
  localparam logic [8:0] READY_MARGIN = 9'd2;
  localparam logic [8:0] BUFFER_ROWS  = 9'd256;

  logic [1:0]         in_valid;
  logic [1:0][127:0]  in_data;
  logic [1:0][1:0]    in_elem_valid;
  logic [1:0]         in_last;
  logic [1:0]         in_sample;
  logic [1:0]         credit;

  logic [1:0]         beat_q;
  logic [1:0][127:0]  data_q;
  logic [1:0][1:0]    elem_valid_q;
  logic [1:0]         last_q;
  logic [1:0]         sample_q;

  logic [1:0]         taken;
  logic [1:0]         stream_end;
  logic [1:0]         stream_open;
  logic [1:0]         open_next;
  logic [1:0][1:0]    last_rows;
  logic [1:0]         fields_minus1;

  logic [1:0]         half_pending;
  logic [1:0][8:0]    credits;
  logic [1:0][8:0]    credits_next;
  logic [1:0]         row_done;
  logic [1:0]         ready_q;
  logic               engine_reset_q;

  // side A is index 0, side B index 1
  assign in_valid      = {b_in_valid, a_in_valid};
  assign in_data       = {b_in_data, a_in_data};
  assign in_elem_valid = {b_in_elem_valid, a_in_elem_valid};
  assign in_last       = {b_in_last, a_in_last};
  assign in_sample     = {b_in_sample, a_in_sample};
  assign credit        = {b_wr_credit, a_wr_credit};

  // ==========================================================================
  // Input registers
  // ==========================================================================

  // Slot data and the sample flag carry no reset, so a sample beat in the
  // first cycle after a core reset survives until the synchronized reset ends.
  always_ff @(posedge clk) begin
    data_q       <= in_data;
    elem_valid_q <= in_elem_valid;
    last_q       <= in_last;
    sample_q     <= in_valid & in_sample;
  end

  for (genvar side = 0; side < 2; side++) begin : gen_side

    assign taken[side] = in_valid[side] & ready_q[side] & ~in_sample[side] & ((|in_elem_valid[side]) | in_last[side]);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        beat_q[side] <= 1'b0;
      end
      else begin
        beat_q[side] <= taken[side];
      end
    end

    // ========================================================================
    // Job boundary
    // ========================================================================

    // The stream ends on its K-th last beat, or on the last beat of an empty
    // side. Ready falls at that edge, so the next job's data waits for its
    // start and reaches the engine after its K.
    assign stream_end[side] = taken[side] & in_last[side] & (~(|in_elem_valid[side]) | (last_rows[side] == fields_minus1));
    assign open_next[side]  = job_start | (stream_open[side] & ~stream_end[side]);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        stream_open[side] <= 1'b0;
      end
      else begin
        stream_open[side] <= open_next[side];
      end
    end

    always_ff @(posedge clk) begin
      if (job_start) begin
        last_rows[side] <= 2'd0;
      end
      else if (taken[side] & in_last[side]) begin
        last_rows[side] <= last_rows[side] + 2'd1;
      end
    end

    // ========================================================================
    // Credit counter
    // ========================================================================

    // A row is complete on its second half or on any last beat, including
    // the zero-record row of an empty side.
    assign row_done[side]     = beat_q[side] & (half_pending[side] | last_q[side]);
    assign credits_next[side] = credits[side] - {8'd0, row_done[side]} + {8'd0, credit[side]};

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        half_pending[side] <= 1'b0;
        credits[side]      <= BUFFER_ROWS;
        ready_q[side]      <= 1'b0;
      end
      else begin
        if (beat_q[side]) begin
          half_pending[side] <= ~half_pending[side] & ~last_q[side];
        end
        credits[side] <= credits_next[side];
        ready_q[side] <= open_next[side] & (credits_next[side] >= READY_MARGIN);
      end
    end

  end

  // ==========================================================================
  // Job fields and engine reset
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (job_start) begin
      fields_minus1 <= key_fields_minus1;
    end
  end

  // Ready needs no settling time after a reset. It waits for a job start,
  // and the engine configuration before a start outlasts the engine's own
  // reset registers.
  always_ff @(posedge clk) begin
    engine_reset_q <= reset_n;
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign a_in_ready     = ready_q[0];
  assign b_in_ready     = ready_q[1];

  assign a_sample_valid = sample_q[0];
  assign b_sample_valid = sample_q[1];
  assign a_slot_data    = data_q[0];
  assign b_slot_data    = data_q[1];

  assign engine_reset_n  = engine_reset_q;

  assign a_wr_valid      = beat_q[0];
  assign a_wr_data       = data_q[0];
  assign a_wr_elem_valid = elem_valid_q[0] & {2{beat_q[0]}};
  assign a_wr_last       = last_q[0] & beat_q[0];

  assign b_wr_valid      = beat_q[1];
  assign b_wr_data       = data_q[1];
  assign b_wr_elem_valid = elem_valid_q[1] & {2{beat_q[1]}};
  assign b_wr_last       = last_q[1] & beat_q[1];

endmodule
