// ============================================================================
// mrg_compare_swap.sv : field-serial compare-and-swap with two-bit state
// ============================================================================

module mrg_compare_swap (
  input  logic        clk,
  input  logic        advance,
  input  logic        first_pass,
  input  logic        final_pass,
  input  logic        b_first,

  input  logic [31:0] x_field,
  input  logic [1:0]  x_class,
  input  logic        x_side,
  input  logic [2:0]  x_origin,
  input  logic [31:0] y_field,
  input  logic [1:0]  y_class,
  input  logic        y_side,
  input  logic [2:0]  y_origin,

  output logic [31:0] low_field,
  output logic [1:0]  low_class,
  output logic        low_side,
  output logic [2:0]  low_origin,
  output logic [31:0] high_field,
  output logic [1:0]  high_class,
  output logic        high_side,
  output logic [2:0]  high_origin
);

  localparam logic [1:0] TIE     = 2'b00;
  localparam logic [1:0] LESS    = 2'b01;
  localparam logic [1:0] GREATER = 2'b10;

  logic [1:0] state;
  logic [1:0] field_compare;
  logic [1:0] class_compare;
  logic [1:0] compare;
  logic [3:0] x_order;
  logic [3:0] y_order;
  logic       x_low;

  always_comb begin
    if (x_field < y_field) begin
      field_compare = LESS;
    end
    else if (x_field > y_field) begin
      field_compare = GREATER;
    end
    else begin
      field_compare = TIE;
    end

    if (x_class < y_class) begin
      class_compare = LESS;
    end
    else if (x_class > y_class) begin
      class_compare = GREATER;
    end
    else begin
      class_compare = TIE;
    end

    if (first_pass) begin
      compare = class_compare != TIE ? class_compare : field_compare;
    end
    else begin
      compare = state != TIE ? state : field_compare;
    end
  end

  // Full ties fall back to side rank, then to the order of arrival
  assign x_order = {x_side ^ b_first, x_origin};
  assign y_order = {y_side ^ b_first, y_origin};
  assign x_low   = (compare == LESS) | ((compare == TIE) & (~final_pass | (x_order < y_order)));

  always_ff @(posedge clk) begin
    if (advance) begin
      state <= compare;
    end
  end

  assign low_field   = x_low ? x_field  : y_field;
  assign low_class   = x_low ? x_class  : y_class;
  assign low_side    = x_low ? x_side   : y_side;
  assign low_origin  = x_low ? x_origin : y_origin;
  assign high_field  = x_low ? y_field  : x_field;
  assign high_class  = x_low ? y_class  : x_class;
  assign high_side   = x_low ? y_side   : x_side;
  assign high_origin = x_low ? y_origin : x_origin;

endmodule
