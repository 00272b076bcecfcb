// One lane: INT8 multiply, 32-bit accumulate and the row's held result and parameters.
module mac_lane (
  input  logic        input_clk,                // weight input register
  input  logic        product_clk,
  input  logic        acc_clk,
  input  logic        hold_clk,
  input  logic [3:0]  param_clk,                // bias low, bias high, mult low, mult high
  input  logic        query_clk,
  input  logic [7:0]  read_west,
  input  logic [7:0]  read_east,
  input  logic [7:0]  read_ring,
  input  logic [7:0]  broadcast,
  input  logic        use_query,
  input  logic        first,
  input  logic [7:0]  query_in,                 // query chain, from the next lane or the requantizer
  output logic [7:0]  weight,
  output logic [15:0] product,
  output logic [31:0] hold,
  output logic [15:0] bias,
  output logic [15:0] mult,
  output logic [7:0]  query
);

  logic [7:0]  operand;
  logic [7:0]  bias_low;
  logic [7:0]  bias_high;
  logic [7:0]  mult_low;
  logic [7:0]  mult_high;
  logic [31:0] acc;
  logic [31:0] acc_next;

  // LANE INPUT
  always_ff @(posedge input_clk) begin
    weight <= read_west | read_east | read_ring;
  end

  // MULTIPLY
  assign operand = use_query ? query : broadcast;

  always_ff @(posedge product_clk) begin
    product <= $signed(weight) * $signed(operand);
  end

  // ACCUMULATE
  assign acc_next = (first ? 32'd0 : acc) + {{16{product[15]}}, product};

  always_ff @(posedge acc_clk) begin
    acc <= acc_next;
  end

  always_ff @(posedge hold_clk) begin
    hold <= acc_next;
  end

  // ROW PARAMETERS
  always_ff @(posedge param_clk[0]) begin
    bias_low <= weight;
  end

  always_ff @(posedge param_clk[1]) begin
    bias_high <= weight;
  end

  always_ff @(posedge param_clk[2]) begin
    mult_low <= weight;
  end

  always_ff @(posedge param_clk[3]) begin
    mult_high <= weight;
  end

  assign bias = {bias_high, bias_low};
  assign mult = {mult_high, mult_low};

  // QUERY
  always_ff @(posedge query_clk) begin
    query <= query_in;
  end

endmodule
