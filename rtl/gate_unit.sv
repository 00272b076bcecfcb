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
    logic [6:0] update_gate_3;
    logic [7:0] h_3;

    gate_function #(.TANH(1'b1)) u_candidate (
      .x(candidate_2),
      .y(candidate)
    );

    always_ff @(posedge clk) begin
      candidate_3 <= candidate;
      update_gate_3 <= update_gate_2;
      h_3 <= h_2;
    end

    // STAGE 4 STATE UPDATE
    // h' = (z h + (128 - z) n + 64) >>> 7 with (128 - z) n written as (127 - z) n + n, so that both
    // products and n go into one sum with no carry ahead of it. The sum stays within 128 times the
    // INT8 range, so the result needs no clamp.
    logic [6:0]         keep_gate;
    logic signed [16:0] state_sum;

    assign keep_gate = ~update_gate_3;
    assign state_sum = $signed({10'd0, update_gate_3}) * $signed({{9{h_3[7]}}, h_3})
                     + $signed({10'd0, keep_gate}) * $signed({{9{candidate_3[7]}}, candidate_3})
                     + $signed({{9{candidate_3[7]}}, candidate_3}) + 17'sd64;

    always_ff @(posedge clk) begin
      h_new[8*element +: 8] <= 8'(state_sum >>> 7);
    end

  end

endmodule
