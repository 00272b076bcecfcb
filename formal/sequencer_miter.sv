// The sequencer against a mutated copy, with shared inputs, equal outputs and the relation between the two.
`include "sequencer_registers.svh"

`define ORIGINAL g_copy[0].g_unit.u_unit
`define MUTANT g_copy[1].g_unit.u_unit
`define SAME(name) (`ORIGINAL.name == `MUTANT.name)
`define SAME_OUTPUT(name) (g_copy[0].name == g_copy[1].name)

module sequencer_miter
  import penticton_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          ctrl_enable,
  input  logic          config_pending,
  input  logic          ctrl_clear,
  input  logic          load_open,
  input  logic          feat_frame_ready,
  input  logic          mask_busy,
  input  logic [6:0]    ring_count,
  input  logic [303:0]  constant_row,
  input  logic          gate_out_valid,
  input  logic          recip_valid
);

  // Scan enable is 0 in functional use.
  logic scan_en;

  assign scan_en = 1'b0;

  // COPIES
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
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

    if (copy == 0) begin : g_unit
      sequencer u_unit (.*);
    end else begin : g_unit
      sequencer_mutant u_unit (.*);
    end
  end

  // FIRST RESET
  // Reset is held for the first two cycles and is free after them.
  logic [1:0] cycle = 2'd0;
  logic       first;
  logic       settled;

  always_ff @(posedge clk) begin
    if (cycle != 2'd3) cycle <= cycle + 2'd1;
  end

  assign first = cycle == 2'd0;
  assign settled = cycle >= 2'd2;

  // Both copies power up in one state, so every register but the mutated one starts equal.
  logic registers_equal;

  always_comb begin
    registers_equal = `SEQUENCER_REGISTERS_EQUAL(`ORIGINAL, `MUTANT) && `SAME(gate_active);
  end

  // LEMMAS OF THE ORIGINAL
  // Proved on the original units alone (invariants), so they are taken here as given.
  logic [REQUANT_LATENCY-1:0] pipe_valid;
  logic [4:0]                 pipe_pass [REQUANT_LATENCY];

  for (genvar stage = 0; stage < REQUANT_LATENCY; stage++) begin : g_result
    assign pipe_valid[stage] = `ORIGINAL.result_pipe[stage].valid;
    assign pipe_pass[stage] = `ORIGINAL.result_pipe[stage].pass;
  end

`ifndef WITHOUT_LEMMAS
  sequencer_lemmas #(.ASSUMED(1'b1)) u_lemmas (
    .settled,
    .frame_busy   (`ORIGINAL.frame_busy),
    .phase        (`ORIGINAL.phase),
    .pass         (`ORIGINAL.pass),
    .count        (`ORIGINAL.count),
    .key_written  (`ORIGINAL.key_written),
    .query_ready  (`ORIGINAL.query_ready),
    .pv_done      (`ORIGINAL.pv_done),
    .att_posted   (`ORIGINAL.att_posted),
    .att_ready    (`ORIGINAL.att_ready),
    .state1_ready (`ORIGINAL.state1_ready),
    .job_active   (`ORIGINAL.job_active),
    .job_pass     (`ORIGINAL.job_pass),
    .pending_pass (`ORIGINAL.pending_pass),
    .control_a    (`ORIGINAL.control_a),
    .control_m    (`ORIGINAL.control_m),
    .control_l    (`ORIGINAL.control_l),
    .result_valid (pipe_valid),
    .result_pass  (pipe_pass)
  );
`endif

  // OUTPUTS
  logic outputs_equal;

  always_comb begin
    outputs_equal = `SAME_OUTPUT(feat_accept) && `SAME_OUTPUT(feat_release) && `SAME_OUTPUT(frame_busy) &&
      `SAME_OUTPUT(clear_pending) && `SAME_OUTPUT(frame_count) && `SAME_OUTPUT(frame_cycles) &&
      `SAME_OUTPUT(frame_enable) && `SAME_OUTPUT(lanes_enable) && `SAME_OUTPUT(score_enable) &&
      `SAME_OUTPUT(gate_enable) && `SAME_OUTPUT(read_en) && `SAME_OUTPUT(read_addr) &&
      `SAME_OUTPUT(ring_read_en) && `SAME_OUTPUT(ring_read_value) && `SAME_OUTPUT(ring_read_slot) &&
      `SAME_OUTPUT(key_write) && `SAME_OUTPUT(value_write) && `SAME_OUTPUT(frame_end) &&
      `SAME_OUTPUT(clear_state) && `SAME_OUTPUT(control_m) && `SAME_OUTPUT(control_l) &&
      `SAME_OUTPUT(control_p) && `SAME_OUTPUT(query_select) && `SAME_OUTPUT(select_row) &&
      `SAME_OUTPUT(select_pv) && `SAME_OUTPUT(select_bias_shift) && `SAME_OUTPUT(select_shift) &&
      `SAME_OUTPUT(result_valid) && `SAME_OUTPUT(result_dest) && `SAME_OUTPUT(mask_wr_en) &&
      `SAME_OUTPUT(mask_wr_index) && `SAME_OUTPUT(mask_commit) && `SAME_OUTPUT(gate_valid) &&
      `SAME_OUTPUT(gate_target) && `SAME_OUTPUT(h_new_valid) && `SAME_OUTPUT(score_start) &&
      `SAME_OUTPUT(score_valid) && `SAME_OUTPUT(score_slot) && `SAME_OUTPUT(score_slot_valid) &&
      `SAME_OUTPUT(scale) && `SAME_OUTPUT(prob_req) && `SAME_OUTPUT(prob_slot);
  end

  // PROPERTIES
  always_comb begin
    if (!settled) assume (reset);
    if (first) assume (registers_equal);
    if (!first) begin
      same_registers: assert (registers_equal);
      mutant_key_written: assert (`MUTANT.key_written);
      same_outputs: assert (outputs_equal);
    end
  end

endmodule
