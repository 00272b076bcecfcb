// The sequencer and the gate unit with their clock gates, as the datapath joins them, and their lemmas.
module invariants
  import penticton_pkg::*;
(
  input  logic                reset,
  input  logic                ctrl_enable,
  input  logic                config_pending,
  input  logic                ctrl_clear,
  input  logic                load_open,
  input  logic                feat_frame_ready,
  input  logic                mask_busy,
  input  logic [6:0]          ring_count,
  input  logic [303:0]        constant_row,
  input  logic                recip_valid,
  input  logic [63:0]         gate_reset,
  input  logic [63:0]         gate_update,
  input  logic [63:0]         result,
  input  logic [63:0]         gate_hidden,
  input  logic [63:0]         gate_state
);

  // CLOCK
  // The clock gates are latches and the gate unit's gate takes the frame clock, so this model runs on
  // half cycles, with clk from a source that toggles in every solver step.
  logic clk;

  clock_source u_clock (.clk);

  // UNITS
  logic              scan_en;
  logic              feat_accept, feat_release, frame_busy, clear_pending;
  logic [31:0]       frame_count;
  logic [15:0]       frame_cycles;
  logic              frame_enable, lanes_enable, score_enable, gate_enable;
  logic              read_en;
  logic [10:0]       read_addr;
  logic              ring_read_en, ring_read_value;
  logic [5:0]        ring_read_slot;
  logic              key_write, value_write, frame_end, clear_state;
  lane_control_t     control_m, control_l, control_p;
  logic [GROUPS-1:0] query_select;
  logic [2:0]        select_row;
  logic              select_pv;
  logic [4:0]        select_bias_shift;
  logic [6:0]        select_shift;
  logic              result_valid;
  dest_t             result_dest;
  logic              mask_wr_en;
  logic [7:0]        mask_wr_index;
  logic              mask_commit, gate_valid, gate_target, h_new_valid, score_start, score_valid;
  logic [5:0]        score_slot;
  logic              score_slot_valid;
  logic [15:0]       scale;
  logic              prob_req;
  logic [5:0]        prob_slot;
  logic              frame_clk, gate_clk;
  logic              gate_out_valid;
  logic [63:0]       h_new;

  assign scan_en = 1'b0;

  sequencer u_sequencer (.*);

  clock_gate u_frame_gate (.clk, .enable(frame_enable | reset), .test_enable(scan_en), .gated_clk(frame_clk));
  clock_gate u_gate_unit_gate (.clk(frame_clk), .enable(gate_enable | reset), .test_enable(scan_en),
                               .gated_clk(gate_clk));

  gate_unit u_gate (.clk(gate_clk), .reset, .gate_valid, .rp(gate_reset), .zp(gate_update), .nx(result),
    .nh(gate_hidden), .h_old(gate_state), .gate_out_valid, .h_new);

  // FIRST RESET
  // Reset is held for the first two cycles and is free after them.
  logic [1:0] cycle = 2'd0;
  logic       settled;

  always_ff @(posedge clk) begin
    if (cycle != 2'd3) cycle <= cycle + 2'd1;
  end

  assign settled = cycle >= 2'd2;

  always_comb begin
    if (!settled) assume (reset);
  end

  // LEMMAS
  logic [REQUANT_LATENCY-1:0] pipe_valid;
  logic [4:0]                 pipe_pass [REQUANT_LATENCY];

  for (genvar stage = 0; stage < REQUANT_LATENCY; stage++) begin : g_result
    assign pipe_valid[stage] = u_sequencer.result_pipe[stage].valid;
    assign pipe_pass[stage] = u_sequencer.result_pipe[stage].pass;
  end

  sequencer_lemmas u_sequencer_lemmas (
    .settled,
    .frame_busy   (u_sequencer.frame_busy),
    .phase        (u_sequencer.phase),
    .pass         (u_sequencer.pass),
    .count        (u_sequencer.count),
    .key_written  (u_sequencer.key_written),
    .query_ready  (u_sequencer.query_ready),
    .pv_done      (u_sequencer.pv_done),
    .att_posted   (u_sequencer.att_posted),
    .att_ready    (u_sequencer.att_ready),
    .state1_ready (u_sequencer.state1_ready),
    .job_active   (u_sequencer.job_active),
    .job_pass     (u_sequencer.job_pass),
    .pending_pass (u_sequencer.pending_pass),
    .control_a    (u_sequencer.control_a),
    .control_m    (u_sequencer.control_m),
    .control_l    (u_sequencer.control_l),
    .result_valid (pipe_valid),
    .result_pass  (pipe_pass)
  );

  gate_lemmas u_gate_lemmas (
    .settled,
    .frame_busy,
    .gate_active  (u_sequencer.gate_active),
    .gate_count   (u_sequencer.gate_count),
    .valid_pipe   (u_gate.valid_pipe),
    .job_active   (u_sequencer.job_active),
    .job_pass     (u_sequencer.job_pass),
    .job_row      (u_sequencer.job_row),
    .post         (u_sequencer.post_param || u_sequencer.post_att),
    .pending_pass (u_sequencer.pending_pass),
    .control_a    (u_sequencer.control_a),
    .control_m    (u_sequencer.control_m),
    .control_l    (u_sequencer.control_l),
    .result_valid (pipe_valid),
    .result_pass  (pipe_pass)
  );

endmodule
