// ============================================================================
// mrg_permute.sv : value windows, most recent values and operands
// ============================================================================

module mrg_permute #(
  parameter int LANES      = 4,
  parameter int VALUE_ROWS = 6
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   stall,
  input  logic                   job_start,
  input  logic                   scan_en,

  // Default operands
  input  logic [1:0]             default_write,
  input  logic [31:0]            default_data,

  // Value rows, side 0 is A
  input  logic [1:0]             value_capture,
  input  logic [1:0][127:0]      value_read_data,
  output logic [1:0][3:0]        value_fill,

  // Group commands
  input  logic                   group_valid,
  input  logic                   group_last,
  input  logic                   group_final,
  input  logic [LANES-1:0]       event_valid,
  input  logic [LANES-1:0]       event_side,
  input  logic [LANES-1:0][1:0]  command_a,
  input  logic [LANES-1:0][1:0]  command_b,
  input  logic [LANES-1:0]       produce,

  // Lane operands
  output logic [LANES-1:0][31:0] operand_a,
  output logic [LANES-1:0][31:0] operand_b,
  output logic [LANES-1:0]       a_present,

  // Group sideband
  output logic                   result_valid,
  output logic                   result_last,
  output logic                   result_final,
  output logic [LANES-1:0]       result_produce
);

  localparam logic [1:0] PUSH_CURRENT     = 2'd1;
  localparam logic [1:0] PUSH_MOST_RECENT = 2'd2;

  logic advance;

  assign advance = group_valid & ~stall;

  // --------------------------------------------------------------------------
  // Default operands
  // --------------------------------------------------------------------------

  logic [1:0][31:0] default_operand;

  for (genvar side = 0; side < 2; side++) begin : defaults

    logic        default_clock;
    logic [31:0] default_value;

    mrg_clock_gate u_default_gate (
      .clk         (clk),
      .enable      (default_write[side]),
      .test_enable (scan_en),
      .gated_clk   (default_clock)
    );

    always_ff @(posedge default_clock) begin
      default_value <= default_data;
    end

    assign default_operand[side] = default_value;

  end

  // --------------------------------------------------------------------------
  // Value FIFOs
  // --------------------------------------------------------------------------

  // The two oldest rows of a side sit in fixed registers and the rest in a
  // backing FIFO. A group takes at most LANES values of a side, so its
  // values all come from the aligned head of the two fixed rows.
  localparam int BACKING_ROWS = VALUE_ROWS - 2;
  localparam int BACKING_BITS = $clog2(BACKING_ROWS);

  logic [1:0][LANES-1:0][31:0] aligned;
  logic [1:0][1:0]             position;
  logic [1:0][2:0]             consumed;

  for (genvar side = 0; side < 2; side++) begin : value_fifo

    logic [BACKING_ROWS-1:0][127:0] backing;
    logic [BACKING_BITS-1:0]        backing_head;
    logic [BACKING_BITS-1:0]        backing_tail;
    logic [3:0][31:0]               first_row;
    logic [3:0][31:0]               second_row;
    logic [3:0]                     fill;
    logic [2:0]                     moved;
    logic                           pop;
    logic                           clear;
    logic                           capture;
    logic                           capture_first;
    logic                           capture_second;
    logic                           capture_backing;
    logic                           second_from_backing;
    logic                           first_load;
    logic                           second_load;

    always_comb begin
      consumed[side] = 3'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        consumed[side] = consumed[side] + {2'd0, event_valid[lane] & (event_side[lane] == side[0])};
      end
    end

    // A partial last row is dropped when the job ends
    assign moved   = {1'b0, position[side]} + consumed[side];
    assign pop     = advance & moved[2];
    assign clear   = advance & group_final;
    assign capture = value_capture[side];

    assign capture_first       = capture & ((fill == 4'd0) | ((fill == 4'd1) & pop));
    assign capture_second      = capture & (((fill == 4'd1) & ~pop) | ((fill == 4'd2) & pop));
    assign capture_backing     = capture & ~capture_first & ~capture_second;
    assign second_from_backing = pop & (fill > 4'd2);
    assign first_load          = capture_first | (pop & (fill > 4'd1));
    assign second_load         = capture_second | second_from_backing;

    for (genvar row = 0; row < BACKING_ROWS; row++) begin : entry

      logic         row_clock;
      logic [127:0] row_values;

      mrg_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (capture_backing & (backing_tail == BACKING_BITS'(row))),
        .test_enable (scan_en),
        .gated_clk   (row_clock)
      );

      always_ff @(posedge row_clock) begin
        row_values <= value_read_data[side];
      end

      assign backing[row] = row_values;

    end

    logic first_clock;
    logic second_clock;

    mrg_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (first_load),
      .test_enable (scan_en),
      .gated_clk   (first_clock)
    );

    mrg_clock_gate u_second_gate (
      .clk         (clk),
      .enable      (second_load),
      .test_enable (scan_en),
      .gated_clk   (second_clock)
    );

    always_ff @(posedge first_clock) begin
      first_row <= capture_first ? value_read_data[side] : second_row;
    end

    always_ff @(posedge second_clock) begin
      second_row <= second_from_backing ? backing[backing_head] : value_read_data[side];
    end

    always_ff @(posedge clk) begin
      if (!reset_n | clear) begin
        backing_head   <= '0;
        backing_tail   <= '0;
        fill           <= 4'd0;
        position[side] <= 2'd0;
      end
      else begin
        if (capture_backing) begin
          backing_tail <= backing_tail == BACKING_BITS'(BACKING_ROWS - 1) ? '0 : backing_tail + 1'b1;
        end
        if (second_from_backing) begin
          backing_head <= backing_head == BACKING_BITS'(BACKING_ROWS - 1) ? '0 : backing_head + 1'b1;
        end
        if (advance) begin
          position[side] <= moved[1:0];
        end
        fill <= fill + {3'd0, capture} - {3'd0, pop};
      end
    end

    assign value_fill[side] = fill;

    // Aligned head
    always_comb begin
      logic [7:0][31:0] both_rows;

      both_rows = {second_row, first_row};
      for (int slot = 0; slot < LANES; slot++) begin
        aligned[side][slot] = both_rows[{1'b0, position[side]} + 3'(slot)];
      end
    end

  end

  // --------------------------------------------------------------------------
  // Event values
  // --------------------------------------------------------------------------

  // Lane l follows at most l events of its side in the group, so its value
  // is one of the first l+1 aligned values.
  logic [LANES-1:0][31:0] event_value;

  always_comb begin
    logic [1:0][1:0] offset;

    offset = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic side;

      side              = event_side[lane];
      event_value[lane] = aligned[side][0];
      for (int slot = 1; slot <= lane; slot++) begin
        if (offset[side] == 2'(slot)) begin
          event_value[lane] = aligned[side][slot];
        end
      end
      offset[side] = offset[side] + {1'b0, event_valid[lane]};
    end
  end

  // --------------------------------------------------------------------------
  // Most recent values and operands
  // --------------------------------------------------------------------------

  logic [1:0][31:0]       most_recent;
  logic [LANES-1:0][31:0] next_operand_a;
  logic [LANES-1:0][31:0] next_operand_b;
  logic [LANES-1:0]       next_a_present;
  logic [1:0][31:0]       group_recent;

  always_comb begin
    logic [1:0][31:0] recent;

    recent = most_recent;
    for (int lane = 0; lane < LANES; lane++) begin
      logic from_b;

      from_b = event_side[lane];

      case (command_a[lane])
        PUSH_CURRENT:     next_operand_a[lane] = from_b ? default_operand[0] : event_value[lane];
        PUSH_MOST_RECENT: next_operand_a[lane] = recent[0];
        default:          next_operand_a[lane] = default_operand[0];
      endcase

      case (command_b[lane])
        PUSH_CURRENT:     next_operand_b[lane] = from_b ? event_value[lane] : default_operand[1];
        PUSH_MOST_RECENT: next_operand_b[lane] = recent[1];
        default:          next_operand_b[lane] = default_operand[1];
      endcase

      next_a_present[lane] = (command_a[lane] == PUSH_CURRENT) | (command_a[lane] == PUSH_MOST_RECENT);

      if (event_valid[lane]) begin
        recent[from_b] = event_value[lane];
      end
    end
    group_recent = recent;
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      most_recent <= default_operand;
    end
    else if (advance) begin
      most_recent <= group_recent;
    end
  end

  // --------------------------------------------------------------------------
  // Operand registers
  // --------------------------------------------------------------------------

  logic operand_clock;

  mrg_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (operand_clock)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
    end
    else if (!stall) begin
      result_valid <= group_valid;
    end
  end

  always_ff @(posedge operand_clock) begin
    operand_a      <= next_operand_a;
    operand_b      <= next_operand_b;
    a_present      <= next_a_present;
    result_last    <= group_last;
    result_final   <= group_final;
    result_produce <= produce;
  end

endmodule
