// GRU gate arithmetic for eight hidden-state elements a cycle.
module gate_unit (
  input  logic        clk,
  input  logic        reset,
  input  logic        gate_valid,
  input  logic [63:0] rp,
  input  logic [63:0] zp,
  input  logic [63:0] nx,
  input  logic [63:0] nh,
  input  logic [63:0] h_old,
  output logic        gate_out_valid,
  output logic [63:0] h_new
);

  localparam int GATE_LATENCY = 4;
  localparam int ELEMENTS = 8;

  // VALID PIPELINE
  logic [GATE_LATENCY-1:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[GATE_LATENCY-2:0], gate_valid};
    end
  end

  assign gate_out_valid = valid_pipe[GATE_LATENCY-1];

  for (genvar element = 0; element < ELEMENTS; element++) begin : g_element

    // STAGE 1 RESET AND UPDATE GATES
    logic [6:0] reset_gate;
    logic [6:0] update_gate;
    logic [6:0] reset_gate_1;
    logic [6:0] update_gate_1;
    logic [7:0] nh_1;
    logic [7:0] nx_1;
    logic [7:0] h_1;

    gate_function #(.TANH(1'b0)) u_reset_gate (
      .x(rp[8*element +: 8]),
      .y(reset_gate)
    );

    gate_function #(.TANH(1'b0)) u_update_gate (
      .x(zp[8*element +: 8]),
      .y(update_gate)
    );

    always_ff @(posedge clk) begin
      reset_gate_1 <= reset_gate;
      update_gate_1 <= update_gate;
      nh_1 <= nh[8*element +: 8];
      nx_1 <= nx[8*element +: 8];
      h_1 <= h_old[8*element +: 8];
    end

    // STAGE 2 CANDIDATE PRE-ACTIVATION
    logic signed [8:0]  gated_hidden;
    logic signed [8:0]  candidate_sum;
    logic [7:0]         candidate_2;
    logic [6:0]         update_gate_2;
    logic [7:0]         h_2;

    assign gated_hidden = 9'(($signed({9'd0, reset_gate_1}) * $signed({{8{nh_1[7]}}, nh_1}) + 16'sd64) >>> 7);
    assign candidate_sum = $signed({nx_1[7], nx_1}) + gated_hidden;

    always_ff @(posedge clk) begin
      if (candidate_sum > 9'sd127) begin
        candidate_2 <= 8'd127;
      end else if (candidate_sum < -9'sd128) begin
        candidate_2 <= 8'h80;
      end else begin
        candidate_2 <= candidate_sum[7:0];
      end
      update_gate_2 <= update_gate_1;
      h_2 <= h_1;
    end

    // STAGE 3 CANDIDATE STATE
    logic [7:0] candidate;
    logic [7:0] candidate_3;
    logic [8:0] difference_3;
    logic [6:0] update_gate_3;

    gate_function #(.TANH(1'b1)) u_candidate (
      .x(candidate_2),
      .y(candidate)
    );

    always_ff @(posedge clk) begin
      candidate_3 <= candidate;
      difference_3 <= {h_2[7], h_2} - {candidate[7], candidate};
      update_gate_3 <= update_gate_2;
    end

    // STAGE 4 STATE UPDATE
    // h' = n + z * (h - n) / 128, which equals the two-product form because 128 n leaves the floor unchanged.
    logic signed [10:0] update_product;
    logic signed [10:0] state_sum;

    assign update_product = 11'(($signed({10'd0, update_gate_3}) * $signed({{8{difference_3[8]}}, difference_3}) + 17'sd64) >>> 7);
    assign state_sum = $signed({{3{candidate_3[7]}}, candidate_3}) + update_product;

    always_ff @(posedge clk) begin
      if (state_sum > 11'sd127) begin
        h_new[8*element +: 8] <= 8'd127;
      end else if (state_sum < -11'sd128) begin
        h_new[8*element +: 8] <= 8'h80;
      end else begin
        h_new[8*element +: 8] <= state_sum[7:0];
      end
    end

  end

endmodule
