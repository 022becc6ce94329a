// ============================================================================
// mrg_lane.sv : integer and floating-point lane operation
// ============================================================================

module mrg_lane (
  input  logic        clk,
  input  logic        advance,
  input  logic [2:0]  operation,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic        a_present,
  output logic [31:0] result
);

  localparam logic [2:0] OP_MIN    = 3'd1;
  localparam logic [2:0] OP_MAX    = 3'd2;
  localparam logic [2:0] OP_SELECT = 3'd3;
  localparam logic [2:0] OP_FADD   = 3'd4;

  // --------------------------------------------------------------------------
  // Integer operations
  // --------------------------------------------------------------------------

  logic signed [31:0] signed_a;
  logic signed [31:0] signed_b;
  logic               a_less;
  logic        [31:0] integer_result;

  assign signed_a = operand_a;
  assign signed_b = operand_b;
  assign a_less   = signed_a < signed_b;

  always_comb begin
    case (operation)
      OP_MIN:    integer_result = a_less ? operand_a : operand_b;
      OP_MAX:    integer_result = a_less ? operand_b : operand_a;
      OP_SELECT: integer_result = a_present ? operand_a : operand_b;
      default:   integer_result = operand_a + operand_b;
    endcase
  end

  // --------------------------------------------------------------------------
  // Floating-point add
  // --------------------------------------------------------------------------

  logic [31:0] float_sum;

  mrg_fp32_add u_fp32_add (
    .clk       (clk),
    .advance   (advance),
    .operand_a (operand_a),
    .operand_b (operand_b),
    .sum       (float_sum)
  );

  // --------------------------------------------------------------------------
  // Pipeline
  // --------------------------------------------------------------------------

  logic [31:0] integer_result_s1;
  logic [31:0] integer_result_s2;
  logic        float_s1;
  logic        float_s2;

  always_ff @(posedge clk) begin
    if (advance) begin
      integer_result_s1 <= integer_result;
      integer_result_s2 <= integer_result_s1;
      float_s1          <= (operation == OP_FADD);
      float_s2          <= float_s1;
      result            <= float_s2 ? float_sum : integer_result_s2;
    end
  end

endmodule
