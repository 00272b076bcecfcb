// Six-stage BF16 exponential of a score minus the running maximum, with its quantized probability.
module bf16_exp (
  input  logic        clk,
  input  logic [15:0] score,        // registered by the caller
  input  logic [15:0] maximum,      // never below score
  input  logic        active,       // low gives +0 and probability 0
  output logic [15:0] exponential,  // BF16 in (0, 1] or +0
  output logic [6:0]  probability
);

  // STAGE 1 ALIGN AND SUBTRACT
  // The difference maximum - score is formed with three extra bits and a sticky bit, enough
  // for round to nearest even after at most one bit of left normalization.
  logic        subtract;
  logic        maximum_larger;
  logic [7:0]  large_exponent;
  logic [7:0]  small_exponent;
  logic [7:0]  large_significand;
  logic [7:0]  small_significand;
  logic [7:0]  shift;
  logic [4:0]  shift_limited;
  logic [23:0] aligned_field;
  logic [11:0] large_extended;
  logic [11:0] small_extended;

  logic [12:0] difference_1;
  logic [7:0]  exponent_1;
  logic        zero_1;

  assign subtract = (maximum[15] == score[15]);
  assign maximum_larger = (maximum[14:0] >= score[14:0]);
  assign large_exponent = maximum_larger ? maximum[14:7] : score[14:7];
  assign small_exponent = maximum_larger ? score[14:7] : maximum[14:7];
  assign large_significand = maximum_larger ? {|maximum[14:7], maximum[6:0]} : {|score[14:7], score[6:0]};
  assign small_significand = maximum_larger ? {|score[14:7], score[6:0]} : {|maximum[14:7], maximum[6:0]};
  assign shift = large_exponent - small_exponent;
  assign shift_limited = (shift > 8'd16) ? 5'd16 : shift[4:0];
  assign aligned_field = {small_significand, 16'd0} >> shift_limited;
  assign large_extended = {large_significand, 4'd0};
  assign small_extended = {aligned_field[23:13], |aligned_field[12:0]};

  always_ff @(posedge clk) begin
    if (subtract) begin
      difference_1 <= {1'b0, large_extended} - {1'b0, small_extended};
    end else begin
      difference_1 <= {1'b0, large_extended} + {1'b0, small_extended};
    end
    exponent_1 <= large_exponent;
    zero_1 <= ~active;
  end

  // STAGE 2 NORMALIZE AND ROUND TO EIGHT BITS
  logic [3:0]  leading_zeros;
  logic [11:0] normalized;   // leading one dropped
  logic        round_up;
  logic [6:0]  rounded;
  logic        round_carry;

  logic [6:0]  mantissa_2;
  logic signed [9:0] exponent_2;   // unbiased, d = -(128 + mantissa) * 2^(exponent - 7)
  logic        exact_zero_2;
  logic        zero_2;

  always_comb begin
    leading_zeros = 4'd13;
    for (int bit_index = 0; bit_index < 13; bit_index++) begin
      if (difference_1[bit_index]) begin
        leading_zeros = 4'(12 - bit_index);
      end
    end
  end

  assign normalized = 12'(difference_1 << leading_zeros);
  assign round_up = normalized[4] & (|normalized[3:0] | normalized[5]);
  assign {round_carry, rounded} = {1'b0, normalized[11:5]} + {7'd0, round_up};

  always_ff @(posedge clk) begin
    mantissa_2 <= rounded;
    exponent_2 <= $signed({2'b00, exponent_1}) - 10'sd126 - $signed({6'd0, leading_zeros}) + $signed({9'd0, round_carry});
    exact_zero_2 <= (difference_1 == 13'd0);
    zero_2 <= zero_1;
  end

  // STAGE 3 SCALE BY LOG2(E)
  // 47274 is log2(e) in units of 2^-15. The shift that follows is 12 - exponent, limited to 31
  // where every bit leaves the window, and an exact zero difference takes that limit to give 1.0.
  logic signed [10:0] shift_full;

  logic [23:0] product_3;
  logic [4:0]  shift_3;
  logic        zero_3;

  assign shift_full = 11'sd12 - 11'(exponent_2);

  always_ff @(posedge clk) begin
    product_3 <= {1'b1, mantissa_2} * 16'd47274;
    if (exact_zero_2 || shift_full > 11'sd31) begin
      shift_3 <= 5'd31;
    end else begin
      shift_3 <= shift_full[4:0];
    end
    zero_3 <= zero_2 | (shift_full < 11'sd0 && !exact_zero_2);
  end

  // STAGE 4 FIXED-POINT EXPONENT AND SEGMENT LOOKUP
  logic [29:0] scaled;
  logic [15:0] base;
  logic [10:0] slope;

  logic [15:0] base_4;
  logic [10:0] slope_4;
  logic [11:0] fraction_4;
  logic [5:0]  integer_4;
  logic        zero_4;

  assign scaled = {product_3, 6'd0} >> shift_3;

  // 2^(-k/16) in units of 2^-15, and the drop to the next entry
  always_comb begin
    case (scaled[15:12])
      4'd0:  begin base = 16'd32768; slope = 11'd1389; end
      4'd1:  begin base = 16'd31379; slope = 11'd1331; end
      4'd2:  begin base = 16'd30048; slope = 11'd1274; end
      4'd3:  begin base = 16'd28774; slope = 11'd1220; end
      4'd4:  begin base = 16'd27554; slope = 11'd1168; end
      4'd5:  begin base = 16'd26386; slope = 11'd1118; end
      4'd6:  begin base = 16'd25268; slope = 11'd1072; end
      4'd7:  begin base = 16'd24196; slope = 11'd1026; end
      4'd8:  begin base = 16'd23170; slope = 11'd982;  end
      4'd9:  begin base = 16'd22188; slope = 11'd941;  end
      4'd10: begin base = 16'd21247; slope = 11'd900;  end
      4'd11: begin base = 16'd20347; slope = 11'd863;  end
      4'd12: begin base = 16'd19484; slope = 11'd826;  end
      4'd13: begin base = 16'd18658; slope = 11'd791;  end
      4'd14: begin base = 16'd17867; slope = 11'd758;  end
      default: begin base = 16'd17109; slope = 11'd725; end
    endcase
  end

  always_ff @(posedge clk) begin
    base_4 <= base;
    slope_4 <= slope;
    fraction_4 <= scaled[11:0];
    integer_4 <= scaled[21:16];
    zero_4 <= zero_3 | (|scaled[29:22]);
  end

  // STAGE 5 INTERPOLATED POWER OF TWO
  // base - floor(slope * fraction / 4096) is formed as one sum, as the ceiling of the exact difference.
  logic [15:0] value_5;
  logic [5:0]  integer_5;
  logic        zero_5;

  always_ff @(posedge clk) begin
    value_5 <= 16'(({base_4, 12'hfff} - {17'd0, slope_4} * {16'd0, fraction_4}) >> 12);
    integer_5 <= integer_4;
    zero_5 <= zero_4;
  end

  // STAGE 6 ROUND TO BF16 AND QUANTIZE
  // The significand is taken as nine bits (128 to 256) so that 1.0 and a rounding carry share one path.
  logic        value_round_up;
  logic [8:0]  significand;
  logic [7:0]  biased_exponent;
  logic [8:0]  shifted;
  logic [7:0]  half_up;

  assign value_round_up = value_5[6] & (|value_5[5:0] | value_5[7]);
  assign significand = value_5[15] ? 9'd256 : {1'b0, value_5[14:7]} + {8'd0, value_round_up};
  assign biased_exponent = significand[8] ? 8'(8'd127 - {2'd0, integer_5}) : 8'(8'd126 - {2'd0, integer_5});
  assign shifted = significand >> integer_5;
  assign half_up = 8'((shifted + 9'd1) >> 1);

  always_ff @(posedge clk) begin
    if (zero_5) begin
      exponential <= 16'd0;
      probability <= 7'd0;
    end else begin
      exponential <= {1'b0, biased_exponent, significand[6:0]};
      probability <= half_up[7] ? 7'd127 : half_up[6:0];
    end
  end

endmodule
