// The sequencer, gate unit and activation store against their mutated copies, with shared inputs.
`include "sequencer_registers.svh"

`define ORIGINAL g_copy[0].g_unit
`define MUTANT g_copy[1].g_unit
`define SAME(name) (`ORIGINAL.name == `MUTANT.name)
`define SAME_OUTPUT(name) (g_copy[0].name == g_copy[1].name)

module gate_miter
  import penticton_pkg::*;
(
  input  logic                clk,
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
  input  logic [8*BANDS-1:0]  feat_bands,
  input  logic [6:0]          prob0,
  input  logic [6:0]          prob1,
  input  logic [8*GROUPS-1:0] result        // requantizer results of the lanes
);

  // Scan enable is 0 in functional use.
  logic scan_en;

  assign scan_en = 1'b0;

  // COPIES
  // Each copy joins its units as the datapath does, with two changes to the clock gates that leave
  // every gated clock one gate from clk. The gate unit's clock, gated by the frame enable and then
  // by its own, has one gate that takes both enables, which gives the same edges. The activation
  // store takes clk, where the datapath gives it the frame clock: every register in it sits behind
  // a clock gate of its own, and store_in_frame below checks that none of these opens outside the
  // frame clock's enable, so the edges are the same.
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
    logic              gate_clk;
    logic              store_enable;   // a clock gate inside the activation store opens
    logic [63:0]       broadcast, gate_reset, gate_update, gate_hidden, gate_state, h_new;
    logic [511:0]      key_word, value_word;
    logic              gate_out_valid;

    logic [GROUPS-1:0] layer_enable;
    logic [GROUPS-1:0] state_enable;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      assign layer_enable[group] = g_unit.u_store.g_layer[group].enable;
      assign state_enable[group] = g_unit.u_store.g_state[group].enable1 || g_unit.u_store.g_state[group].enable2;
    end

    assign store_enable = g_unit.u_store.broadcast_enable || g_unit.u_store.fill_reset || g_unit.u_store.fill_update
      || g_unit.u_store.fill_hidden || g_unit.u_store.gate_feed || |layer_enable || |state_enable;

    if (copy == 0) begin : g_unit
      sequencer u_sequencer (.*);

      clock_gate u_gate_unit_gate (.clk, .enable((frame_enable | reset) & (gate_enable | reset)),
                                   .test_enable(scan_en), .gated_clk(gate_clk));

      activation_store u_store (.clk, .reset, .scan_en, .clear_state, .control_m, .feat_bands, .prob0,
        .prob1, .broadcast, .result, .result_valid, .result_dest, .gate_target, .h_new, .h_new_valid,
        .gate_reset, .gate_update, .gate_hidden, .gate_state, .key_word, .value_word);

      gate_unit u_gate (.clk(gate_clk), .reset, .gate_valid, .rp(gate_reset), .zp(gate_update), .nx(result),
        .nh(gate_hidden), .h_old(gate_state), .gate_out_valid, .h_new);
    end else begin : g_unit
      sequencer_mutant u_sequencer (.*);

      clock_gate_mutant u_gate_unit_gate (.clk, .enable((frame_enable | reset) & (gate_enable | reset)),
                                          .test_enable(scan_en), .gated_clk(gate_clk));

      activation_store_mutant u_store (.clk, .reset, .scan_en, .clear_state, .control_m, .feat_bands,
        .prob0, .prob1, .broadcast, .result, .result_valid, .result_dest, .gate_target, .h_new, .h_new_valid,
        .gate_reset, .gate_update, .gate_hidden, .gate_state, .key_word, .value_word);

      gate_unit_mutant u_gate (.clk(gate_clk), .reset, .gate_valid, .rp(gate_reset), .zp(gate_update),
        .nx(result), .nh(gate_hidden), .h_old(gate_state), .gate_out_valid, .h_new);
    end
  end

  // FIRST RESET
  logic [1:0] cycle = 2'd0;
  logic       first;
  logic       settled;

  always_ff @(posedge clk) begin
    if (cycle != 2'd3) cycle <= cycle + 2'd1;
  end

  assign first = cycle == 2'd0;
  assign settled = cycle >= 2'd2;

  // RELATION
  // The mutant's gate unit is clocked whenever the original's is, and more. Its pipeline registers
  // agree with the original's where they hold a valid element.
  localparam int ROWS_PER_GROUP = LANES / GROUPS;

  logic [ROWS_PER_GROUP-1:0] store_equal [GROUPS];
  logic [7:0]                gate_equal;
  logic [7:0]                gate_start_equal;
  logic                      registers_equal;
  logic                      registers_start_equal;
  logic [3:0]                valid_pipe;

  assign valid_pipe = `ORIGINAL.u_gate.valid_pipe;

  logic [REQUANT_LATENCY-1:0] pipe_valid;
  logic [4:0]                 pipe_pass [REQUANT_LATENCY];

  for (genvar stage = 0; stage < REQUANT_LATENCY; stage++) begin : g_result
    assign pipe_valid[stage] = `ORIGINAL.u_sequencer.result_pipe[stage].valid;
    assign pipe_pass[stage] = `ORIGINAL.u_sequencer.result_pipe[stage].pass;
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_store
    for (genvar row = 0; row < ROWS_PER_GROUP; row++) begin : g_row
      assign store_equal[group][row] = `SAME(u_store.g_layer[group].layer[row])
        && `SAME(u_store.g_state[group].state1[row]) && `SAME(u_store.g_state[group].state2[row])
        && `SAME(u_store.reset_gate[group][row]) && `SAME(u_store.update_gate[group][row])
        && `SAME(u_store.hidden[group][row]);
    end
  end

  for (genvar element = 0; element < 8; element++) begin : g_element
    logic stage1, stage2, stage3, stage4;

    assign stage1 = `SAME(u_gate.g_element[element].reset_gate_1) && `SAME(u_gate.g_element[element].update_gate_1)
      && `SAME(u_gate.g_element[element].nh_1) && `SAME(u_gate.g_element[element].nx_1)
      && `SAME(u_gate.g_element[element].h_1);
    assign stage2 = `SAME(u_gate.g_element[element].candidate_2) && `SAME(u_gate.g_element[element].update_gate_2)
      && `SAME(u_gate.g_element[element].h_2);
    assign stage3 = `SAME(u_gate.g_element[element].candidate_3) && `SAME(u_gate.g_element[element].update_gate_3)
      && `SAME(u_gate.g_element[element].h_3);
    assign stage4 = `SAME(u_gate.h_new[8*element +: 8]);
    assign gate_start_equal[element] = stage1 && stage2 && stage3 && stage4;
    assign gate_equal[element] = (!valid_pipe[0] || stage1) && (!valid_pipe[1] || stage2)
                                 && (!valid_pipe[2] || stage3) && (!valid_pipe[3] || stage4);
  end

  logic [GROUPS-1:0] replicas_equal;

  for (genvar group = 0; group < GROUPS; group++) begin : g_replica
    assign replicas_equal[group] = `SAME(u_store.g_replica[group].replica);
  end

  always_comb begin
    registers_equal = `SEQUENCER_REGISTERS_EQUAL(`ORIGINAL.u_sequencer, `MUTANT.u_sequencer)
                      && `SAME(u_sequencer.key_written) && `SAME(u_gate.valid_pipe) && &replicas_equal;
    for (int group = 0; group < GROUPS; group++) begin
      registers_equal = registers_equal && &store_equal[group];
    end
    registers_start_equal = registers_equal && &gate_start_equal && `SAME(u_sequencer.gate_active);
    registers_equal = registers_equal && &gate_equal
                      && (!`ORIGINAL.u_sequencer.gate_active || `MUTANT.u_sequencer.gate_active);
  end

  // LEMMAS OF THE ORIGINAL
  // Proved on the original units alone (invariants), so they are taken here as given.
`ifndef WITHOUT_LEMMAS
  sequencer_lemmas #(.ASSUMED(1'b1)) u_sequencer_lemmas (
    .settled,
    .frame_busy   (`ORIGINAL.u_sequencer.frame_busy),
    .phase        (`ORIGINAL.u_sequencer.phase),
    .pass         (`ORIGINAL.u_sequencer.pass),
    .count        (`ORIGINAL.u_sequencer.count),
    .key_written  (`ORIGINAL.u_sequencer.key_written),
    .query_ready  (`ORIGINAL.u_sequencer.query_ready),
    .pv_done      (`ORIGINAL.u_sequencer.pv_done),
    .att_posted   (`ORIGINAL.u_sequencer.att_posted),
    .att_ready    (`ORIGINAL.u_sequencer.att_ready),
    .state1_ready (`ORIGINAL.u_sequencer.state1_ready),
    .job_active   (`ORIGINAL.u_sequencer.job_active),
    .job_pass     (`ORIGINAL.u_sequencer.job_pass),
    .pending_pass (`ORIGINAL.u_sequencer.pending_pass),
    .control_a    (`ORIGINAL.u_sequencer.control_a),
    .control_m    (`ORIGINAL.u_sequencer.control_m),
    .control_l    (`ORIGINAL.u_sequencer.control_l),
    .result_valid (pipe_valid),
    .result_pass  (pipe_pass)
  );

  gate_lemmas #(.ASSUMED(1'b1)) u_gate_lemmas (
    .settled,
    .frame_busy   (g_copy[0].frame_busy),
    .gate_active  (`ORIGINAL.u_sequencer.gate_active),
    .gate_count   (`ORIGINAL.u_sequencer.gate_count),
    .valid_pipe,
    .job_active   (`ORIGINAL.u_sequencer.job_active),
    .job_pass     (`ORIGINAL.u_sequencer.job_pass),
    .job_row      (`ORIGINAL.u_sequencer.job_row),
    .post         (`ORIGINAL.u_sequencer.post_param || `ORIGINAL.u_sequencer.post_att),
    .pending_pass (`ORIGINAL.u_sequencer.pending_pass),
    .control_a    (`ORIGINAL.u_sequencer.control_a),
    .control_m    (`ORIGINAL.u_sequencer.control_m),
    .control_l    (`ORIGINAL.u_sequencer.control_l),
    .result_valid (pipe_valid),
    .result_pass  (pipe_pass)
  );
`endif

  // OUTPUTS
  // What the units send to the rest of the datapath. The gate clock enable feeds only the gate
  // unit's clock gate, inside the copy.
  logic outputs_equal;

  always_comb begin
    outputs_equal = `SAME_OUTPUT(feat_accept) && `SAME_OUTPUT(feat_release) && `SAME_OUTPUT(frame_busy) &&
      `SAME_OUTPUT(clear_pending) && `SAME_OUTPUT(frame_count) && `SAME_OUTPUT(frame_cycles) &&
      `SAME_OUTPUT(frame_enable) && `SAME_OUTPUT(lanes_enable) && `SAME_OUTPUT(score_enable) &&
      `SAME_OUTPUT(read_en) && `SAME_OUTPUT(read_addr) && `SAME_OUTPUT(ring_read_en) &&
      `SAME_OUTPUT(ring_read_value) && `SAME_OUTPUT(ring_read_slot) && `SAME_OUTPUT(key_write) &&
      `SAME_OUTPUT(value_write) && `SAME_OUTPUT(frame_end) && `SAME_OUTPUT(clear_state) &&
      `SAME_OUTPUT(control_m) && `SAME_OUTPUT(control_l) && `SAME_OUTPUT(control_p) &&
      `SAME_OUTPUT(query_select) && `SAME_OUTPUT(select_row) && `SAME_OUTPUT(select_pv) &&
      `SAME_OUTPUT(select_bias_shift) && `SAME_OUTPUT(select_shift) && `SAME_OUTPUT(result_valid) &&
      `SAME_OUTPUT(result_dest) && `SAME_OUTPUT(mask_wr_en) && `SAME_OUTPUT(mask_wr_index) &&
      `SAME_OUTPUT(mask_commit) && `SAME_OUTPUT(score_start) && `SAME_OUTPUT(score_valid) &&
      `SAME_OUTPUT(score_slot) && `SAME_OUTPUT(score_slot_valid) && `SAME_OUTPUT(scale) &&
      `SAME_OUTPUT(prob_req) && `SAME_OUTPUT(prob_slot) && `SAME_OUTPUT(broadcast) &&
      `SAME_OUTPUT(gate_reset) && `SAME_OUTPUT(gate_update) && `SAME_OUTPUT(gate_hidden) &&
      `SAME_OUTPUT(gate_state) && `SAME_OUTPUT(key_word) && `SAME_OUTPUT(value_word);
  end

  // PROPERTIES
  always_comb begin
    if (!settled) assume (reset);
    if (first) assume (registers_start_equal);
    if (!first) begin
      same_registers: assert (registers_equal);
      same_outputs: assert (outputs_equal);
    end
    store_in_frame: assert (!g_copy[0].store_enable && !g_copy[1].store_enable || g_copy[0].frame_enable || reset);
  end

endmodule
