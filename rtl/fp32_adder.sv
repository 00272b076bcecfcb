// Two-stage FP32 adder for non-negative operands, round to nearest even, no denormals.
module fp32_adder (
  input  logic        clk,
  input  logic [30:0] a,    // sign bit left off
  input  logic [30:0] b,
  output logic [30:0] sum   // from the second stage, unregistered
);

  // STAGE 1 EXPONENT COMPARE AND ALIGNMENT
  logic [8:0]  exponent_difference;
  logic        a_larger;
  logic [7:0]  shift;
  logic [4:0]  shift_limited;
  logic [23:0] significand_a;
  logic [23:0] significand_b;
  logic [23:0] small_significand;
  logic [49:0] aligned_field;

  logic [7:0]  large_exponent_1;
  logic [23:0] large_significand_1;
  logic [25:0] small_aligned_1;     // integer part, guard and round bits
  logic        small_sticky_1;

  assign significand_a = {|a[30:23], a[22:0]};
  assign significand_b = {|b[30:23], b[22:0]};
  assign exponent_difference = {1'b0, a[30:23]} - {1'b0, b[30:23]};
  assign a_larger = ~exponent_difference[8];
  assign shift = a_larger ? exponent_difference[7:0] : 8'(-exponent_difference[7:0]);
  assign shift_limited = (shift > 8'd26) ? 5'd26 : shift[4:0];
  assign small_significand = a_larger ? significand_b : significand_a;
  assign aligned_field = {small_significand, 26'd0} >> shift_limited;

  always_ff @(posedge clk) begin
    large_exponent_1 <= a_larger ? a[30:23] : b[30:23];
    large_significand_1 <= a_larger ? significand_a : significand_b;
    small_aligned_1 <= aligned_field[49:24];
    small_sticky_1 <= |aligned_field[23:0];
  end

  // STAGE 2 ADD AND ROUND
  // The sum and its two possible increments are formed side by side, so the rounding decision
  // only selects between them.
  logic [25:0] sum_plain;
  logic [25:0] sum_plus_one;
  logic [25:0] sum_plus_two;
  logic        carry;
  logic        round_up;
  logic [25:0] rounded;

  assign sum_plain = {2'b00, large_significand_1} + {2'b00, small_aligned_1[25:2]};
  assign sum_plus_one = {2'b00, large_significand_1} + {2'b00, small_aligned_1[25:2]} + 26'd1;
  assign sum_plus_two = {2'b00, large_significand_1} + {2'b00, small_aligned_1[25:2]} + 26'd2;
  assign carry = sum_plain[24];

  always_comb begin
    if (carry) begin
      round_up = sum_plain[0] & (small_aligned_1[1] | small_aligned_1[0] | small_sticky_1 | sum_plain[1]);
      rounded = round_up ? sum_plus_two : sum_plain;
    end else begin
      round_up = small_aligned_1[1] & (small_aligned_1[0] | small_sticky_1 | sum_plain[0]);
      rounded = round_up ? sum_plus_one : sum_plain;
    end
  end

  always_comb begin
    if (rounded[25]) begin
      sum = {8'(large_exponent_1 + 8'd2), rounded[24:2]};
    end else if (rounded[24]) begin
      sum = {8'(large_exponent_1 + 8'd1), rounded[23:1]};
    end else begin
      sum = {large_exponent_1, rounded[22:0]};
    end
  end

endmodule
