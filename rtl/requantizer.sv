// Pipelined requantizer: bias, 32x16 multiply, rounding shift and INT8 saturation.
module requantizer (
  input  logic        clk,
  input  logic [31:0] acc,
  input  logic [15:0] bias,
  input  logic [4:0]  bias_shift,
  input  logic [15:0] mult,
  input  logic [6:0]  shift,
  output logic [7:0]  result
);

  logic [31:0] acc_in;
  logic [31:0] bias_in;
  logic [15:0] mult_in;
  logic [6:0]  shift_in;

  logic [31:0] total;
  logic [15:0] mult_total;
  logic [6:0]  shift_total;

  logic [39:0] product_low;
  logic [39:0] product_high;
  logic [6:0]  shift_product;

  logic [48:0] rounding;
  logic [48:0] sum;
  logic [5:0]  shift_sum;

  logic [48:0] shifted;

  // BIAS ALIGN
  always_ff @(posedge clk) begin
    acc_in <= acc;
    bias_in <= {{16{bias[15]}}, bias} << bias_shift;
    mult_in <= mult;
    shift_in <= shift;
  end

  // BIAS ADD
  always_ff @(posedge clk) begin
    total <= acc_in + bias_in;
    mult_total <= mult_in;
    shift_total <= shift_in;
  end

  // PARTIAL PRODUCTS
  always_ff @(posedge clk) begin
    product_low <= $signed(total) * $signed({1'b0, mult_total[7:0]});
    product_high <= $signed(total) * $signed(mult_total[15:8]);
    shift_product <= shift_total;
  end

  // PRODUCT AND ROUNDING
  // A shift of 48 or more always gives 0, because the rounding term then exceeds the product.
  always_comb begin
    rounding = '0;
    if (shift_product != 7'd0 && shift_product < 7'd48) begin
      rounding[6'(shift_product - 7'd1)] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (shift_product >= 7'd48) begin
      sum <= '0;
      shift_sum <= '0;
    end else begin
      sum <= {{9{product_low[39]}}, product_low} + {{1{product_high[39]}}, product_high, 8'd0} + rounding;
      shift_sum <= shift_product[5:0];
    end
  end

  // SHIFT AND SATURATE
  assign shifted = $signed(sum) >>> shift_sum;

  always_ff @(posedge clk) begin
    if ($signed(shifted) > 49'sd127) begin
      result <= 8'h7f;
    end else if ($signed(shifted) < -49'sd128) begin
      result <= 8'h80;
    end else begin
      result <= shifted[7:0];
    end
  end

endmodule
