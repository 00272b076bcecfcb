// Layer sequencer: pass table, read addresses, dependencies, requantization jobs and frame control.
module sequencer
  import penticton_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  // control and status
  input  logic            ctrl_enable,
  input  logic            config_pending,
  input  logic            ctrl_clear,
  input  logic            load_open,
  input  logic            feat_frame_ready,
  input  logic            mask_busy,
  output logic            feat_accept,
  output logic            feat_release,
  output logic            frame_busy,
  output logic            clear_pending,
  output logic [31:0]     frame_count,
  output logic [15:0]     frame_cycles,

  // clock enables
  output logic            frame_enable,
  output logic            lanes_enable,
  output logic            score_enable,
  output logic            gate_enable,

  // weight and ring reads
  output logic            read_en,
  output logic [10:0]     read_addr,
  output logic            ring_read_en,
  output logic            ring_read_value,
  output logic [5:0]      ring_read_slot,
  output logic            key_write,
  output logic            value_write,
  output logic            frame_end,
  output logic            clear_state,
  input  logic [6:0]      ring_count,

  // lanes
  input  logic [303:0]    constant_row,         // bytes 0..37 of the lane input registers
  output lane_control_t   control_m,
  output lane_control_t   control_l,
  output lane_control_t   control_p,
  output logic [GROUPS-1:0] query_select,       // control_l.op == OP_SCORE, one copy per group of lanes
  output logic [2:0]      select_row,
  output logic            select_pv,
  output logic [4:0]      select_bias_shift,
  output logic [6:0]      select_shift,
  output logic            result_valid,
  output dest_t           result_dest,

  // mask staging
  output logic            mask_wr_en,
  output logic [7:0]      mask_wr_index,
  output logic            mask_commit,

  // gate unit
  output logic            gate_valid,
  output logic            gate_target,
  output logic            h_new_valid,
  input  logic            gate_out_valid,

  // score unit
  output logic            score_start,
  output logic            score_valid,
  output logic [5:0]      score_slot,
  output logic            score_slot_valid,
  output logic [15:0]     scale,
  output logic            prob_req,
  output logic [5:0]      prob_slot,
  input  logic            recip_valid
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_CONST,
    PHASE_COLUMNS,
    PHASE_PARAMS,
    PHASE_SCORE,
    PHASE_PV,
    PHASE_FINISH
  } phase_t;

  typedef struct packed {
    logic       valid;
    logic [4:0] pass;
    logic [2:0] row;
  } job_t;

  // The lanes see a probability two cycles after the ring read is issued, so the read of a
  // slot waits PV_READ_DELAY cycles after its request, or the request waits PV_REQUEST_DELAY.
  localparam int PV_READ_DELAY = PROB_LATENCY >= 2 ? PROB_LATENCY - 2 : 0;
  localparam int PV_REQUEST_DELAY = PROB_LATENCY >= 2 ? 0 : 2 - PROB_LATENCY;

  // A score reaches the score unit 6 cycles after its issue, and the first request follows the last
  // score by SCORE_LATENCY cycles.
  localparam logic [4:0] PV_WAIT = 5'(5 + SCORE_LATENCY - PV_REQUEST_DELAY);

  phase_t        phase;
  phase_t        phase_next;
  logic [4:0]    pass;
  logic [4:0]    pass_next;
  logic [6:0]    count;
  logic [6:0]    count_next;
  logic [4:0]    wait_count;
  logic [4:0]    wait_next;

  logic          start;
  logic          clear_now;
  lane_control_t issue;
  lane_control_t control_a;
  lane_control_t control_s;
  lane_control_t control_t;

  // dependency flags
  logic          x_ready;
  logic          att_ready;
  logic          o_ready;
  logic          query_ready;
  logic          key_written;
  logic          value_written;
  logic          state1_ready;
  logic          state2_ready;
  logic          recip_seen;
  logic          pv_done;
  logic          att_posted;
  logic          score_active;
  logic          gate_active;
  logic [2:0]    gate_count;

  // requantization jobs
  logic [4:0]    pending_pass;
  logic          job_active;
  logic [4:0]    job_pass;
  logic [2:0]    job_row;
  logic          post_param;
  logic          job_clk;
  logic          post_att;
  logic [4:0]    post_pass;
  job_t          result_pipe [REQUANT_LATENCY];
  job_t          result_job;
  logic          result_last;

  // frame constants
  logic [4:0]    bias_shift [PASSES];
  logic [5:0]    out_shift [PASSES];
  logic [5:0]    pv_shift;
  logic [4:0]    pass_bias_shift;
  logic [5:0]    pass_out_shift;
  logic          constant_clk;
  logic          constant_load;

  // counters
  logic [15:0]   cycle_count;
  logic          cycle_clk;
  logic          count_clk;

  // probability requests
  logic          pv_fire;
  logic [5:0]    pv_request_slot;
  logic          pv_read;
  logic [5:0]    pv_read_slot;

  // CONTROL INPUTS
  assign feat_accept = ctrl_enable && !config_pending && !load_open;

  // ISSUE
  function automatic logic column_ready(input source_t source, input logic [4:0] pass_number,
                                        input logic x, input logic att, input logic o,
                                        input logic state1, input logic state2);
    case (source)
      SOURCE_S1: return state1;
      SOURCE_S2: return state2;
      SOURCE_LAYER: return pass_number <= PASS_G1_NX ? x : (pass_number == PASS_WO ? att : o);
      default: return 1'b1;
    endcase
  endfunction

  always_comb begin
    source_t    source;
    logic       last_column;

    phase_next = phase;
    pass_next = pass;
    count_next = count;
    wait_next = wait_count;
    start = 1'b0;
    clear_now = 1'b0;
    issue = CONTROL_IDLE;
    read_en = 1'b0;
    read_addr = pass_base(pass) + {4'd0, count};
    ring_read_en = 1'b0;
    ring_read_value = 1'b0;
    ring_read_slot = count[5:0];
    pv_fire = 1'b0;
    source = column_source(pass, count);
    last_column = count == (wide_pass(pass) ? 7'd127 : 7'd63);

    case (phase)
      PHASE_IDLE: begin
        clear_now = clear_pending;
        start = !clear_pending && !ctrl_clear && ctrl_enable && !config_pending && feat_frame_ready && !load_open;
        if (start) begin
          phase_next = PHASE_CONST;
        end
      end

      PHASE_CONST: begin
        read_en = 1'b1;
        read_addr = CONST_ROW;
        issue.op = OP_CONST;
        phase_next = PHASE_COLUMNS;
        pass_next = PASS_IN;
        count_next = '0;
      end

      PHASE_COLUMNS: begin
        if (column_ready(source, pass, x_ready, att_ready, o_ready, state1_ready, state2_ready)
            && !(pass == PASS_OUT0 && count == 7'd0 && mask_busy)) begin
          read_en = 1'b1;
          issue.op = OP_COLUMN;
          issue.source = source;
          issue.index = source == SOURCE_FEATURE ? count : {1'b0, count[5:0]};
          issue.first = count == 7'd0;
          issue.last = last_column;
          if (last_column) begin
            phase_next = PHASE_PARAMS;
            count_next = '0;
          end else begin
            count_next = count + 7'd1;
          end
        end
      end

      PHASE_PARAMS: begin
        read_en = 1'b1;
        read_addr = PARAM_BASE + {4'd0, pass, 2'd0} + {9'd0, count[1:0]};
        issue.op = OP_PARAM;
        issue.word = count[1:0];
        count_next = count + 7'd1;
        if (count[1:0] == 2'd3) begin
          count_next = '0;
          if (pass == PASS_Q) begin
            phase_next = PHASE_SCORE;
          end else if (pass == PASS_OUT3) begin
            phase_next = PHASE_FINISH;
          end else begin
            phase_next = PHASE_COLUMNS;
            pass_next = pass + 5'd1;
          end
        end
      end

      PHASE_SCORE: begin
        if (query_ready && key_written) begin
          ring_read_en = count < ring_count;
          issue.op = OP_SCORE;
          issue.index = count;
          issue.live = count < ring_count;
          count_next = count + 7'd1;
          if (count == 7'd63) begin
            phase_next = PHASE_PV;
            count_next = '0;
            wait_next = PV_WAIT;
          end
        end
      end

      PHASE_PV: begin
        if (wait_count != 5'd0) begin
          wait_next = wait_count - 5'd1;
        end else if (value_written && !count[6]) begin
          pv_fire = 1'b1;
          count_next = count + 7'd1;
        end
        if (pv_read) begin
          ring_read_en = {1'b0, pv_read_slot} < ring_count;
          ring_read_value = 1'b1;
          ring_read_slot = pv_read_slot;
          issue.op = OP_PV;
          issue.source = SOURCE_PROB;
          issue.index = {1'b0, pv_read_slot};
          issue.first = pv_read_slot == 6'd0;
          issue.last = pv_read_slot == 6'd63;
          issue.live = {1'b0, pv_read_slot} < ring_count;
          if (pv_read_slot == 6'd63) begin
            phase_next = PHASE_COLUMNS;
            pass_next = PASS_WO;
            count_next = '0;
          end
        end
      end

      PHASE_FINISH: begin
        if (mask_commit) begin
          phase_next = PHASE_IDLE;
        end
      end

      default: begin
        phase_next = PHASE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_IDLE;
      pass <= '0;
      count <= '0;
      wait_count <= '0;
    end else begin
      phase <= phase_next;
      pass <= pass_next;
      count <= count_next;
      wait_count <= wait_next;
    end
  end

  // PROBABILITY REQUEST ALIGNMENT
  if (PV_READ_DELAY == 0) begin : g_read_now
    assign pv_read = pv_fire;
    assign pv_read_slot = count[5:0];
  end else begin : g_read_later
    logic [PV_READ_DELAY-1:0] fire_line;
    logic [5:0]               slot_line [PV_READ_DELAY];

    always_ff @(posedge clk) begin
      if (reset) begin
        fire_line <= '0;
      end else begin
        fire_line <= {fire_line[PV_READ_DELAY-2:0], pv_fire};
      end
      slot_line[0] <= count[5:0];
      for (int stage = 1; stage < PV_READ_DELAY; stage++) begin
        slot_line[stage] <= slot_line[stage-1];
      end
    end

    assign pv_read = fire_line[PV_READ_DELAY-1];
    assign pv_read_slot = slot_line[PV_READ_DELAY-1];
  end

  if (PV_REQUEST_DELAY == 0) begin : g_request_now
    assign prob_req = pv_fire;
    assign pv_request_slot = count[5:0];
  end else begin : g_request_later
    logic [PV_REQUEST_DELAY-1:0] fire_line;
    logic [5:0]                  slot_line [PV_REQUEST_DELAY];

    always_ff @(posedge clk) begin
      if (reset) begin
        fire_line <= '0;
      end else begin
        fire_line <= {fire_line, pv_fire};
      end
      slot_line[0] <= count[5:0];
      for (int stage = 1; stage < PV_REQUEST_DELAY; stage++) begin
        slot_line[stage] <= slot_line[stage-1];
      end
    end

    assign prob_req = fire_line[PV_REQUEST_DELAY-1];
    assign pv_request_slot = slot_line[PV_REQUEST_DELAY-1];
  end

  assign prob_slot = pv_request_slot;

  // LANE CONTROL PIPELINE
  always_ff @(posedge clk) begin
    if (reset) begin
      control_a <= CONTROL_IDLE;
      control_m <= CONTROL_IDLE;
      control_l <= CONTROL_IDLE;
      control_p <= CONTROL_IDLE;
      control_s <= CONTROL_IDLE;
      control_t <= CONTROL_IDLE;
    end else begin
      control_a <= issue;
      control_m <= control_a;
      control_l <= control_m;
      control_p <= control_l;
      control_s <= control_p;
      control_t <= control_s;
    end
  end

  // One copy of the operand select per group of eight lanes, in step with control_l and kept apart
  // through synthesis to bound the fan-out.
  for (genvar group = 0; group < GROUPS; group++) begin : g_query_select
    (* keep *) logic replica;

    always_ff @(posedge clk) begin
      if (reset) begin
        replica <= 1'b0;
      end else begin
        replica <= control_m.op == OP_SCORE;
      end
    end

    assign query_select[group] = replica;
  end

  // FRAME STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_busy <= 1'b0;
      clear_pending <= 1'b0;
      feat_release <= 1'b0;
    end else begin
      if (start) begin
        frame_busy <= 1'b1;
      end else if (phase == PHASE_FINISH && mask_commit) begin
        frame_busy <= 1'b0;
      end
      if (ctrl_clear) begin
        clear_pending <= 1'b1;
      end else if (clear_now) begin
        clear_pending <= 1'b0;
      end
      feat_release <= control_m.op == OP_COLUMN && control_m.source == SOURCE_FEATURE
                      && control_m.index == 7'd127;
    end
  end

  assign clear_state = clear_now;
  assign frame_end = mask_commit;

  // DEPENDENCY FLAGS
  assign result_job = result_pipe[REQUANT_LATENCY-1];
  assign result_last = result_job.valid && result_job.row == 3'd7;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      x_ready <= 1'b0;
      att_ready <= 1'b0;
      o_ready <= 1'b0;
      query_ready <= 1'b0;
      key_written <= 1'b0;
      value_written <= 1'b0;
      state1_ready <= 1'b1;
      state2_ready <= 1'b1;
      recip_seen <= 1'b0;
      pv_done <= 1'b0;
      score_active <= 1'b0;
    end else begin
      if (result_last) begin
        case (result_job.pass)
          PASS_IN: x_ready <= 1'b1;
          PASS_K: key_written <= 1'b1;
          PASS_V: value_written <= 1'b1;
          PASS_Q: query_ready <= 1'b1;
          PASS_WO: o_ready <= 1'b1;
          PASS_ATT: att_ready <= 1'b1;
          default: ;
        endcase
      end
      if (result_last && result_job.pass == PASS_ATT) begin
        score_active <= 1'b0;
      end else if (score_start) begin
        score_active <= 1'b1;
      end
      if (phase == PHASE_COLUMNS && read_en && count == 7'd0 && pass == PASS_G1_NX) begin
        state1_ready <= 1'b0;
      end else if (h_new_valid && gate_count == 3'd7 && !gate_target) begin
        state1_ready <= 1'b1;
      end
      if (phase == PHASE_COLUMNS && read_en && count == 7'd0 && pass == PASS_G2_NX) begin
        state2_ready <= 1'b0;
      end else if (h_new_valid && gate_count == 3'd7 && gate_target) begin
        state2_ready <= 1'b1;
      end
      if (recip_valid) begin
        recip_seen <= 1'b1;
      end
      if (control_p.op == OP_PV && control_p.last) begin
        pv_done <= 1'b1;
      end
    end
  end

  // REQUANTIZATION JOBS
  // A weight pass is requantized once its fourth parameter word reaches the lanes, and P x V
  // once its sums are held and the reciprocals have arrived.
  assign post_param = control_l.op == OP_PARAM && control_l.word == 2'd3;
  assign post_att = pv_done && recip_seen && !att_posted;
  assign post_pass = post_param ? pending_pass : PASS_ATT;

  always_ff @(posedge clk) begin
    if (reset) begin
      job_active <= 1'b0;
      job_row <= '0;
      att_posted <= 1'b0;
    end else begin
      if (post_param || post_att) begin
        job_active <= 1'b1;
        job_row <= '0;
      end else if (job_active) begin
        job_row <= job_row + 3'd1;
        if (job_row == 3'd7) begin
          job_active <= 1'b0;
        end
      end
      if (start) begin
        att_posted <= 1'b0;
      end else if (post_att && !post_param) begin
        att_posted <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PHASE_PARAMS && count[1:0] == 2'd3) begin
      pending_pass <= pass;
    end
  end

  clock_gate u_job_gate (
    .clk        (clk),
    .enable     (post_param | post_att | reset),
    .test_enable(scan_en),
    .gated_clk  (job_clk)
  );

  always_comb begin
    pass_bias_shift = '0;
    pass_out_shift = '0;
    for (int index = 0; index < PASSES; index++) begin
      if (pending_pass == index[4:0]) begin
        pass_bias_shift = bias_shift[index];
        pass_out_shift = out_shift[index];
      end
    end
  end

  always_ff @(posedge job_clk) begin
    job_pass <= post_pass;
    select_pv <= !post_param;
    select_bias_shift <= post_param ? pass_bias_shift : 5'd0;
    select_shift <= post_param ? {1'b0, pass_out_shift} : {1'b0, pv_shift} + 7'(PV_SHIFT_OFFSET);
  end

  assign select_row = job_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 0; stage < REQUANT_LATENCY; stage++) begin
        result_pipe[stage] <= '0;
      end
    end else begin
      result_pipe[0] <= '{valid: job_active, pass: job_pass, row: job_row};
      for (int stage = 1; stage < REQUANT_LATENCY; stage++) begin
        result_pipe[stage] <= result_pipe[stage-1];
      end
    end
  end

  assign result_valid = result_job.valid;
  assign result_dest = pass_dest(result_job.pass);

  // MASK STAGING
  assign mask_wr_en = result_valid && result_dest == DEST_MASK;
  assign mask_wr_index = {result_job.pass[1:0] - 2'd1, 3'd0, result_job.row};

  always_ff @(posedge clk) begin
    if (reset) begin
      mask_commit <= 1'b0;
    end else begin
      mask_commit <= result_last && result_job.pass == PASS_OUT3;
    end
  end

  // GATE UNIT
  assign gate_valid = result_valid && result_dest == DEST_GATE;
  assign h_new_valid = gate_out_valid && gate_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      gate_active <= 1'b0;
      gate_count <= '0;
      gate_target <= 1'b0;
    end else begin
      if ((post_param || post_att) && pass_dest(post_pass) == DEST_GATE) begin
        gate_target <= post_pass == PASS_G2_NX;
        gate_count <= '0;
      end else if (h_new_valid) begin
        gate_count <= gate_count + 3'd1;
      end
      if (gate_valid) begin
        gate_active <= 1'b1;
      end else if (h_new_valid && gate_count == 3'd7) begin
        gate_active <= 1'b0;
      end
    end
  end

  // SCORE UNIT
  always_ff @(posedge clk) begin
    if (reset) begin
      score_start <= 1'b0;
    end else begin
      score_start <= phase == PHASE_SCORE && issue.op == OP_SCORE && count == 7'd0;
    end
  end

  assign score_valid = control_t.op == OP_SCORE;
  assign score_slot = control_t.index[5:0];
  assign score_slot_valid = control_t.live;

  // RING WRITES
  assign key_write = result_last && result_job.pass == PASS_K;
  assign value_write = result_last && result_job.pass == PASS_V;

  // FRAME CONSTANTS
  assign constant_load = control_l.op == OP_CONST;

  clock_gate u_constant_gate (
    .clk        (clk),
    .enable     (constant_load | reset),
    .test_enable(scan_en),
    .gated_clk  (constant_clk)
  );

  always_ff @(posedge constant_clk) begin
    for (int index = 0; index < PASSES; index++) begin
      bias_shift[index] <= constant_row[16*index +: 5];
      out_shift[index] <= constant_row[16*index + 8 +: 6];
    end
    pv_shift <= constant_row[8*34 +: 6];
    scale <= constant_row[8*36 +: 16];
  end

  // CLOCK ENABLES
  assign frame_enable = frame_busy || start || clear_now;
  always_comb begin
    lanes_enable = control_m.op != OP_IDLE || control_l.op != OP_IDLE || control_p.op != OP_IDLE
                   || control_s.op != OP_IDLE || job_active;
    for (int stage = 0; stage < REQUANT_LATENCY; stage++) begin
      lanes_enable = lanes_enable || result_pipe[stage].valid;
    end
  end
  assign score_enable = score_active || score_start;
  assign gate_enable = gate_active || gate_valid;

  // FRAME COUNTERS
  clock_gate u_cycle_gate (
    .clk        (clk),
    .enable     ((frame_busy && cycle_count != 16'hffff) | start | reset),
    .test_enable(scan_en),
    .gated_clk  (cycle_clk)
  );

  always_ff @(posedge cycle_clk) begin
    if (reset || start) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

  clock_gate u_count_gate (
    .clk        (clk),
    .enable     (frame_end | reset),
    .test_enable(scan_en),
    .gated_clk  (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset) begin
      frame_count <= '0;
      frame_cycles <= '0;
    end else begin
      frame_count <= frame_count + 32'd1;
      frame_cycles <= cycle_count == 16'hffff ? cycle_count : cycle_count + 16'd1;
    end
  end

endmodule
