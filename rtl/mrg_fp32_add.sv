// ============================================================================
// mrg_fp32_add.sv : pipelined binary32 adder
// ============================================================================

module mrg_fp32_add (
  input  logic        clk,
  input  logic        advance,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic [31:0] sum
);

  // --------------------------------------------------------------------------
  // Stage 1: unpack, compare and align
  // --------------------------------------------------------------------------

  logic        sign_a;
  logic        sign_b;
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic [23:0] significand_a;
  logic [23:0] significand_b;
  logic        nan_a;
  logic        nan_b;
  logic        inf_a;
  logic        inf_b;

  assign sign_a     = operand_a[31];
  assign sign_b     = operand_b[31];
  assign exponent_a = operand_a[30:23];
  assign exponent_b = operand_b[30:23];

  // Subnormal operands read as zero
  assign significand_a = (exponent_a != 8'd0) ? {1'b1, operand_a[22:0]} : 24'd0;
  assign significand_b = (exponent_b != 8'd0) ? {1'b1, operand_b[22:0]} : 24'd0;

  assign nan_a = (exponent_a == 8'hFF) && (operand_a[22:0] != 23'd0);
  assign nan_b = (exponent_b == 8'hFF) && (operand_b[22:0] != 23'd0);
  assign inf_a = (exponent_a == 8'hFF) && (operand_a[22:0] == 23'd0);
  assign inf_b = (exponent_b == 8'hFF) && (operand_b[22:0] == 23'd0);

  // Swap so the big operand has the larger magnitude
  logic        swap;
  logic [7:0]  difference_ab;
  logic [7:0]  difference_ba;
  logic        sign_big;
  logic [7:0]  exponent_big;
  logic [7:0]  exponent_difference;
  logic [23:0] significand_big;
  logic [23:0] significand_small;

  assign swap          = operand_b[30:0] > operand_a[30:0];
  assign difference_ab = exponent_a - exponent_b;
  assign difference_ba = exponent_b - exponent_a;

  assign sign_big            = swap ? sign_b : sign_a;
  assign exponent_big        = swap ? exponent_b : exponent_a;
  assign exponent_difference = swap ? difference_ba : difference_ab;
  assign significand_big     = swap ? significand_b : significand_a;
  assign significand_small   = swap ? significand_a : significand_b;

  // Align with guard, round and sticky
  logic [25:0] small_extended;
  logic [25:0] small_shifted;
  logic [25:0] lost_mask;
  logic        sticky;

  assign small_extended = {significand_small, 2'b00};
  assign small_shifted  = small_extended >> exponent_difference;
  assign lost_mask      = ~({26{1'b1}} << exponent_difference);
  assign sticky         = |(small_extended & lost_mask);

  logic [23:0] significand_big_s1;
  logic [26:0] small_aligned_s1;
  logic [7:0]  exponent_big_s1;
  logic        sign_big_s1;
  logic        subtract_s1;
  logic        zero_sign_s1;
  logic        nan_s1;
  logic        inf_s1;

  always_ff @(posedge clk) begin
    if (advance) begin
      significand_big_s1 <= significand_big;
      small_aligned_s1   <= {small_shifted, sticky};
      exponent_big_s1    <= exponent_big;
      sign_big_s1        <= sign_big;
      subtract_s1        <= sign_a ^ sign_b;
      zero_sign_s1       <= sign_a & sign_b;
      nan_s1             <= nan_a | nan_b | (inf_a & inf_b & (sign_a ^ sign_b));
      inf_s1             <= inf_a | inf_b;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: add and count leading zeros
  // --------------------------------------------------------------------------

  logic [27:0] big_extended;
  logic [27:0] small_aligned;
  logic [27:0] raw_sum;

  assign big_extended  = {1'b0, significand_big_s1, 3'b000};
  assign small_aligned = {1'b0, small_aligned_s1};
  assign raw_sum       = subtract_s1 ? big_extended - small_aligned : big_extended + small_aligned;

  // The pad bit caps the count at 28, which marks an exact zero. The lowest
  // bit of each window never changes the count and is left out.
  logic [31:1] window_32;
  logic [15:1] window_16;
  logic [7:1]  window_8;
  logic [3:1]  window_4;
  logic [4:0]  leading_zeros;

  assign window_32        = {raw_sum, 3'b100};
  assign leading_zeros[4] = (window_32[31:16] == 16'd0);
  assign window_16        = leading_zeros[4] ? window_32[15:1] : window_32[31:17];
  assign leading_zeros[3] = (window_16[15:8] == 8'd0);
  assign window_8         = leading_zeros[3] ? window_16[7:1] : window_16[15:9];
  assign leading_zeros[2] = (window_8[7:4] == 4'd0);
  assign window_4         = leading_zeros[2] ? window_8[3:1] : window_8[7:5];
  assign leading_zeros[1] = (window_4[3:2] == 2'd0);
  assign leading_zeros[0] = leading_zeros[1] ? ~window_4[1] : ~window_4[3];

  // Shift by sixteen here, beside the rest of the count
  logic [27:0] coarse_sum;

  assign coarse_sum = leading_zeros[4] ? {raw_sum[11:0], 16'd0} : raw_sum;

  logic [27:0] coarse_sum_s2;
  logic [4:0]  leading_zeros_s2;
  logic [7:0]  exponent_big_s2;
  logic        sign_big_s2;
  logic        zero_sign_s2;
  logic        nan_s2;
  logic        inf_s2;

  always_ff @(posedge clk) begin
    if (advance) begin
      coarse_sum_s2    <= coarse_sum;
      leading_zeros_s2 <= leading_zeros;
      exponent_big_s2  <= exponent_big_s1;
      sign_big_s2      <= sign_big_s1;
      zero_sign_s2     <= zero_sign_s1;
      nan_s2           <= nan_s1;
      inf_s2           <= inf_s1;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: normalize, round and pack
  // --------------------------------------------------------------------------

  // Far sums have at most two leading zeros and round in place. Near sums
  // come from a cancellation of nearby exponents and are exact.
  logic        far;
  logic        guard;
  logic        fraction_lsb;
  logic        round_sticky;
  logic        round_up;
  logic [25:0] far_rounded;
  logic [22:0] far_fraction;
  logic        round_carry;
  logic [22:0] near_fraction;
  logic [22:0] fraction;

  assign far = (leading_zeros_s2 < 5'd3);

  always_comb begin
    case (leading_zeros_s2[1:0])
      2'd0: begin
        guard        = coarse_sum_s2[3];
        fraction_lsb = coarse_sum_s2[4];
        round_sticky = (coarse_sum_s2[2:0] != 3'd0);
      end
      2'd1: begin
        guard        = coarse_sum_s2[2];
        fraction_lsb = coarse_sum_s2[3];
        round_sticky = (coarse_sum_s2[1:0] != 2'd0);
      end
      default: begin
        guard        = coarse_sum_s2[1];
        fraction_lsb = coarse_sum_s2[2];
        round_sticky = coarse_sum_s2[0];
      end
    endcase
  end

  assign round_up    = guard & (fraction_lsb | round_sticky);
  assign far_rounded = {1'b0, coarse_sum_s2[26:2]} + 26'({round_up, 2'b00} >> leading_zeros_s2[1:0]);

  always_comb begin
    case (leading_zeros_s2[1:0])
      2'd0: begin
        far_fraction = far_rounded[24:2];
        round_carry  = far_rounded[25];
      end
      2'd1: begin
        far_fraction = far_rounded[23:1];
        round_carry  = far_rounded[25];
      end
      default: begin
        far_fraction = far_rounded[22:0];
        round_carry  = far_rounded[24];
      end
    endcase
  end

  assign near_fraction = 23'((coarse_sum_s2 << leading_zeros_s2[3:0]) >> 4);
  assign fraction      = far ? far_fraction : near_fraction;

  // A rounding carry steps the exponent by one
  logic [7:0]  exponent_unrounded;
  logic [7:0]  exponent_carried;
  logic [7:0]  exponent_rounded;
  logic        exact_zero;
  logic        underflow;
  logic        overflow;

  assign exponent_unrounded = exponent_big_s2 + 8'd1 - {3'd0, leading_zeros_s2};
  assign exponent_carried   = exponent_big_s2 + 8'd2 - {6'd0, leading_zeros_s2[1:0]};
  assign exponent_rounded   = (far && round_carry) ? exponent_carried : exponent_unrounded;

  // A carry into exponent 255 packs as infinity by itself
  assign exact_zero = (leading_zeros_s2 == 5'd28);
  assign underflow  = ({3'd0, leading_zeros_s2} > exponent_big_s2);
  assign overflow   = (exponent_big_s2 == 8'd254) && (leading_zeros_s2 == 5'd0);

  // An infinite operand is always the big one and gives the sign. The lane
  // registers this sum as the third pipeline stage.
  always_comb begin
    if (nan_s2) begin
      sum = 32'h7FC0_0000;
    end else if (inf_s2 || overflow) begin
      sum = {sign_big_s2, 8'hFF, 23'd0};
    end else if (exact_zero) begin
      sum = {zero_sign_s2, 31'd0};
    end else if (underflow) begin
      sum = {sign_big_s2, 31'd0};
    end else begin
      sum = {sign_big_s2, exponent_rounded, fraction};
    end
  end

endmodule
