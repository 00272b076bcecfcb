// Mask estimator core: sequencer, lanes, stores, score and gate units and their clock gates.
module datapath
  import penticton_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // register interface
  input  logic                  ctrl_enable,
  input  logic                  config_pending,
  input  logic                  control_toggle,
  input  logic                  clear_toggle,
  output logic                  control_seen,
  output logic                  core_busy,
  output logic                  frame_busy,
  output logic                  clear_pending,
  output logic [6:0]            ring_count,
  output logic [31:0]           frame_count,
  output logic [15:0]           frame_cycles,

  // weight load
  input  logic                  load_open,
  input  logic                  wl_wr_en,
  input  logic [10:0]           wl_wr_addr,
  input  logic [511:0]          wl_wr_data,

  // feature buffer
  input  logic                  feat_frame_ready,
  input  logic [8*BANDS-1:0]    feat_bands,
  output logic                  feat_release,
  output logic                  feat_accept,

  // mask staging
  output logic                  mask_wr_en,
  output logic [7:0]            mask_wr_index,
  output logic [63:0]           mask_wr_data,
  output logic                  mask_commit,
  input  logic                  mask_busy
);

  logic frame_clk;
  logic lanes_clk;
  logic score_clk;
  logic gate_clk;
  logic frame_enable;
  logic lanes_enable;
  logic score_enable;
  logic gate_enable;

  // sequencer to units
  logic          read_en;
  logic [10:0]   read_addr;
  logic          ring_read_en;
  logic          ring_read_value;
  logic [5:0]    ring_read_slot;
  logic          key_write;
  logic          value_write;
  logic          frame_end;
  logic          clear_state;
  lane_control_t control_m;
  lane_control_t control_l;
  lane_control_t control_p;
  logic [GROUPS-1:0] query_select;
  logic [2:0]    select_row;
  logic          select_pv;
  logic [4:0]    select_bias_shift;
  logic [6:0]    select_shift;
  logic          result_valid;
  dest_t         result_dest;
  logic          gate_valid;
  logic          gate_target;
  logic          h_new_valid;

  // data between units
  logic [511:0]  read_west;
  logic [511:0]  read_east;
  logic [511:0]  read_ring;
  logic [511:0]  lane_weight;
  logic [63:0]   broadcast;
  logic [63:0]   result;
  logic [511:0]  key_word;
  logic [511:0]  value_word;
  logic [63:0]   gate_reset;
  logic [63:0]   gate_update;
  logic [63:0]   gate_hidden;
  logic [63:0]   gate_state;
  logic [63:0]   h_new;
  logic          gate_out_valid;

  // score unit
  logic          score_start;
  logic          score_valid;
  logic [5:0]    score_slot;
  logic          score_slot_valid;
  logic [20:0]   score0;
  logic [20:0]   score1;
  logic [15:0]   scale;
  logic          prob_req;
  logic [5:0]    prob_slot;
  logic          prob_valid;
  logic [6:0]    prob0;
  logic [6:0]    prob1;
  logic          recip_valid;
  logic [14:0]   recip0;
  logic [2:0]    recip_exp0;
  logic [14:0]   recip1;
  logic [2:0]    recip_exp1;

  // ROOT GATE HANDSHAKE
  // The toggles from the always-on part are acknowledged on the first core clock edge, so a
  // CLEAR_STATE that arrives while the clock is stopped reaches the sequencer once it runs.
  logic ctrl_clear;
  logic clear_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      control_seen <= 1'b0;
      clear_seen <= 1'b0;
    end else begin
      control_seen <= control_toggle;
      clear_seen <= clear_toggle;
    end
  end

  assign ctrl_clear = clear_toggle != clear_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      core_busy <= 1'b0;
    end else begin
      core_busy <= frame_busy || clear_pending || mask_busy || key_write || value_write
                || frame_enable || lanes_enable || score_enable || gate_enable;
    end
  end

  // CLOCK GATES
  clock_gate u_frame_gate (
    .clk        (clk),
    .enable     (frame_enable | reset),
    .test_enable(scan_en),
    .gated_clk  (frame_clk)
  );

  clock_gate u_lanes_gate (
    .clk        (frame_clk),
    .enable     (lanes_enable | reset),
    .test_enable(scan_en),
    .gated_clk  (lanes_clk)
  );

  clock_gate u_score_gate (
    .clk        (frame_clk),
    .enable     (score_enable | reset),
    .test_enable(scan_en),
    .gated_clk  (score_clk)
  );

  clock_gate u_gate_unit_gate (
    .clk        (frame_clk),
    .enable     (gate_enable | reset),
    .test_enable(scan_en),
    .gated_clk  (gate_clk)
  );

  // SEQUENCER
  sequencer u_sequencer (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .ctrl_enable      (ctrl_enable),
    .config_pending   (config_pending),
    .ctrl_clear       (ctrl_clear),
    .load_open        (load_open),
    .feat_frame_ready (feat_frame_ready),
    .mask_busy        (mask_busy),
    .feat_accept      (feat_accept),
    .feat_release     (feat_release),
    .frame_busy       (frame_busy),
    .clear_pending    (clear_pending),
    .frame_count      (frame_count),
    .frame_cycles     (frame_cycles),
    .frame_enable     (frame_enable),
    .lanes_enable     (lanes_enable),
    .score_enable     (score_enable),
    .gate_enable      (gate_enable),
    .read_en          (read_en),
    .read_addr        (read_addr),
    .ring_read_en     (ring_read_en),
    .ring_read_value  (ring_read_value),
    .ring_read_slot   (ring_read_slot),
    .key_write        (key_write),
    .value_write      (value_write),
    .frame_end        (frame_end),
    .clear_state      (clear_state),
    .ring_count       (ring_count),
    .constant_row     (lane_weight[303:0]),
    .control_m        (control_m),
    .control_l        (control_l),
    .control_p        (control_p),
    .query_select     (query_select),
    .select_row       (select_row),
    .select_pv        (select_pv),
    .select_bias_shift(select_bias_shift),
    .select_shift     (select_shift),
    .result_valid     (result_valid),
    .result_dest      (result_dest),
    .mask_wr_en       (mask_wr_en),
    .mask_wr_index    (mask_wr_index),
    .mask_commit      (mask_commit),
    .gate_valid       (gate_valid),
    .gate_target      (gate_target),
    .h_new_valid      (h_new_valid),
    .gate_out_valid   (gate_out_valid),
    .score_start      (score_start),
    .score_valid      (score_valid),
    .score_slot       (score_slot),
    .score_slot_valid (score_slot_valid),
    .scale            (scale),
    .prob_req         (prob_req),
    .prob_slot        (prob_slot),
    .recip_valid      (recip_valid)
  );

  // STORES
  weight_store u_weight_store (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .read_en   (read_en),
    .read_addr (read_addr),
    .wl_wr_en  (wl_wr_en),
    .wl_wr_addr(wl_wr_addr),
    .wl_wr_data(wl_wr_data),
    .read_west (read_west),
    .read_east (read_east)
  );

  kv_store u_kv_store (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .clear_state (clear_state),
    .frame_end   (frame_end),
    .read_en     (ring_read_en),
    .read_value  (ring_read_value),
    .read_slot   (ring_read_slot),
    .key_write   (key_write),
    .value_write (value_write),
    .key_word    (key_word),
    .value_word  (value_word),
    .read_ring   (read_ring),
    .ring_count  (ring_count)
  );

  activation_store u_activation_store (
    .clk         (frame_clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .clear_state (clear_state),
    .control_m   (control_m),
    .feat_bands  (feat_bands),
    .prob0       (prob0),
    .prob1       (prob1),
    .broadcast   (broadcast),
    .result      (result),
    .result_valid(result_valid),
    .result_dest (result_dest),
    .gate_target (gate_target),
    .h_new       (h_new),
    .h_new_valid (h_new_valid),
    .gate_reset  (gate_reset),
    .gate_update (gate_update),
    .gate_hidden (gate_hidden),
    .gate_state  (gate_state),
    .key_word    (key_word),
    .value_word  (value_word)
  );

  // LANES
  lane_array u_lane_array (
    .clk              (lanes_clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .read_west        (read_west),
    .read_east        (read_east),
    .read_ring        (read_ring),
    .broadcast        (broadcast),
    .control_m        (control_m),
    .control_l        (control_l),
    .control_p        (control_p),
    .query_select     (query_select),
    .select_row       (select_row),
    .select_pv        (select_pv),
    .select_bias_shift(select_bias_shift),
    .select_shift     (select_shift),
    .recip0           (recip0),
    .recip_exp0       (recip_exp0),
    .recip1           (recip1),
    .recip_exp1       (recip_exp1),
    .query_load       (result_valid && result_dest == DEST_QUERY),
    .result           (result),
    .weight           (lane_weight),
    .score0           (score0),
    .score1           (score1)
  );

  assign mask_wr_data = result;

  // SCORE AND SOFTMAX
  score_softmax u_score_softmax (
    .clk             (score_clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .score_start     (score_start),
    .score_valid     (score_valid),
    .score_slot      (score_slot),
    .score_slot_valid(score_slot_valid),
    .score0          (score0),
    .score1          (score1),
    .scale           (scale),
    .prob_req        (prob_req),
    .prob_slot       (prob_slot),
    .prob_valid      (prob_valid),
    .prob0           (prob0),
    .prob1           (prob1),
    .recip_valid     (recip_valid),
    .recip0          (recip0),
    .recip_exp0      (recip_exp0),
    .recip1          (recip1),
    .recip_exp1      (recip_exp1)
  );

  // GATE UNIT
  gate_unit u_gate_unit (
    .clk           (gate_clk),
    .reset         (reset),
    .gate_valid    (gate_valid),
    .rp            (gate_reset),
    .zp            (gate_update),
    .nx            (result),
    .nh            (gate_hidden),
    .h_old         (gate_state),
    .gate_out_valid(gate_out_valid),
    .h_new         (h_new)
  );

endmodule
