// Multiply-accumulate lanes with the shared requantizers and the two score reduction trees.
module lane_array
  import penticton_pkg::*;
(
  input  logic                  clk,            // lane unit clock
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic [8*LANES-1:0]    read_west,
  input  logic [8*LANES-1:0]    read_east,
  input  logic [8*LANES-1:0]    read_ring,
  input  logic [8*GROUPS-1:0]   broadcast,      // byte g feeds lanes 8g..8g+7
  input  lane_control_t         control_m,
  input  lane_control_t         control_l,
  input  lane_control_t         control_p,
  input  logic [GROUPS-1:0]     query_select,   // group g takes the query in lanes 8g..8g+7
  input  logic [2:0]            select_row,
  input  logic                  select_pv,
  input  logic [4:0]            select_bias_shift,
  input  logic [6:0]            select_shift,
  input  logic [14:0]           recip0,
  input  logic [2:0]            recip_exp0,
  input  logic [14:0]           recip1,
  input  logic [2:0]            recip_exp1,
  input  logic                  query_load,
  output logic [8*GROUPS-1:0]   result,         // byte g is row 8g + row of the select
  output logic [8*LANES-1:0]    weight,
  output logic [20:0]           score0,
  output logic [20:0]           score1
);

  localparam int HALF = LANES / 2;
  localparam int ROWS = LANES / GROUPS;

  logic        input_clk;
  logic        product_clk;
  logic        acc_clk;
  logic        hold_clk;
  logic [3:0]  param_clk;
  logic        query_clk;

  logic        input_enable;
  logic        product_enable;
  logic        acc_enable;
  logic        hold_enable;
  logic [3:0]  param_enable;

  logic [15:0] product [LANES];
  logic [31:0] hold [LANES];
  logic [15:0] bias [LANES];
  logic [15:0] mult [LANES];
  logic [7:0]  query [LANES];
  logic [7:0]  query_in [LANES];

  // BANK ENABLES
  assign input_enable = control_m.op != OP_IDLE;
  assign product_enable = control_l.op == OP_COLUMN || control_l.op == OP_SCORE || control_l.op == OP_PV;
  assign acc_enable = control_p.op == OP_COLUMN || control_p.op == OP_PV;
  assign hold_enable = acc_enable && control_p.last;

  always_comb begin
    for (int word = 0; word < 4; word++) begin
      param_enable[word] = control_l.op == OP_PARAM && control_l.word == word[1:0];
    end
  end

  // CLOCK GATES
  clock_gate u_input_gate (
    .clk        (clk),
    .enable     (input_enable | reset),
    .test_enable(scan_en),
    .gated_clk  (input_clk)
  );

  clock_gate u_product_gate (
    .clk        (clk),
    .enable     (product_enable | reset),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  clock_gate u_acc_gate (
    .clk        (clk),
    .enable     (acc_enable | reset),
    .test_enable(scan_en),
    .gated_clk  (acc_clk)
  );

  clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (hold_enable | reset),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  for (genvar word = 0; word < 4; word++) begin : g_param_gate
    clock_gate u_param_gate (
      .clk        (clk),
      .enable     (param_enable[word] | reset),
      .test_enable(scan_en),
      .gated_clk  (param_clk[word])
    );
  end

  clock_gate u_query_gate (
    .clk        (clk),
    .enable     (query_load | reset),
    .test_enable(scan_en),
    .gated_clk  (query_clk)
  );

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    // The query register of each group is a chain that the group's requantizer fills in eight cycles.
    if (lane % ROWS == ROWS - 1) begin : g_chain_end
      assign query_in[lane] = result[8*(lane/ROWS) +: 8];
    end else begin : g_chain
      assign query_in[lane] = query[lane+1];
    end

    mac_lane u_lane (
      .input_clk  (input_clk),
      .product_clk(product_clk),
      .acc_clk    (acc_clk),
      .hold_clk   (hold_clk),
      .param_clk  (param_clk),
      .query_clk  (query_clk),
      .read_west  (read_west[8*lane +: 8]),
      .read_east  (read_east[8*lane +: 8]),
      .read_ring  (read_ring[8*lane +: 8]),
      .broadcast  (broadcast[8*(lane/ROWS) +: 8]),
      .use_query  (query_select[lane/ROWS]),
      .first      (control_p.first),
      .query_in   (query_in[lane]),
      .weight     (weight[8*lane +: 8]),
      .product    (product[lane]),
      .hold       (hold[lane]),
      .bias       (bias[lane]),
      .mult       (mult[lane]),
      .query      (query[lane])
    );
  end

  // REQUANTIZERS
  for (genvar group = 0; group < GROUPS; group++) begin : g_requant
    logic [31:0] row_acc;
    logic [15:0] row_bias;
    logic [15:0] row_mult;
    logic [6:0]  row_shift;

    // Requantizers 0..3 serve head 0 and 4..7 serve head 1 during P x V.
    always_comb begin
      row_acc = hold[ROWS*group + int'(select_row)];
      if (select_pv) begin
        row_bias = '0;
        row_mult = group < GROUPS / 2 ? {1'b0, recip0} : {1'b0, recip1};
        row_shift = select_shift + (group < GROUPS / 2 ? {4'd0, recip_exp0} : {4'd0, recip_exp1});
      end else begin
        row_bias = bias[ROWS*group + int'(select_row)];
        row_mult = mult[ROWS*group + int'(select_row)];
        row_shift = select_shift;
      end
    end

    requantizer u_requantizer (
      .clk       (clk),
      .acc       (row_acc),
      .bias      (row_bias),
      .bias_shift(select_bias_shift),
      .mult      (row_mult),
      .shift     (row_shift),
      .result    (result[8*group +: 8])
    );
  end

  // SCORE TREES
  logic [18:0] partial [2][4];

  always_ff @(posedge clk) begin
    for (int head = 0; head < 2; head++) begin
      for (int part = 0; part < 4; part++) begin
        logic [18:0] sum;
        sum = '0;
        for (int lane = 0; lane < 8; lane++) begin
          sum = sum + {{3{product[HALF*head + 8*part + lane][15]}}, product[HALF*head + 8*part + lane]};
        end
        partial[head][part] <= sum;
      end
    end
  end

  always_ff @(posedge clk) begin
    score0 <= {{2{partial[0][0][18]}}, partial[0][0]} + {{2{partial[0][1][18]}}, partial[0][1]}
            + {{2{partial[0][2][18]}}, partial[0][2]} + {{2{partial[0][3][18]}}, partial[0][3]};
    score1 <= {{2{partial[1][0][18]}}, partial[1][0]} + {{2{partial[1][1][18]}}, partial[1][1]}
            + {{2{partial[1][2][18]}}, partial[1][2]} + {{2{partial[1][3][18]}}, partial[1][3]};
  end

endmodule
