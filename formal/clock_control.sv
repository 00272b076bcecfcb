// The block with stand-ins for the core, and the properties of the root clock gate and its controller.
module clock_control
  import penticton_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         feat_tvalid,
  input  logic         feat_tlast,
  input  logic [127:0] feat_tdata,
  input  logic         mask_tready,
  input  logic         wload_tvalid,
  input  logic         wload_tlast,
  input  logic [127:0] wload_tdata,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in
);

  // BLOCK
  // clk and pclk are free clocks with no relation between them. Every port is free but the scan
  // controls, which are 0 in functional use.
  logic         feat_tready, mask_tvalid, mask_tlast, wload_tready;
  logic [127:0] mask_tdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready, apb_pslverr;
  logic [15:0]  scan_out;

  penticton u_penticton (.*);

  always_comb begin
    assume (!scan_en);
    assume (!scan_mode);
  end

  // The runs that must fail give both clocks one edge a step, which only narrows the free clocks
  // and finds the same failures far sooner.
`ifdef ONE_CLOCK
  logic step_clk;

  clock_source u_clock (.clk(step_clk));

  always_comb begin
    assume (clk == step_clk);
    assume (pclk == step_clk);
  end
`endif

  // RESET PINS
  // Both pins are low until each clock has had an edge, since the first edge of a clock may take
  // values from before time began.
  logic [1:0] clk_edges = '0;               // up to 3
  logic [1:0] pclk_edges = '0;
  logic       clocked, pclocked;

  always_ff @(posedge clk) if (clk_edges != 2'd3) clk_edges <= clk_edges + 2'd1;
  always_ff @(posedge pclk) if (pclk_edges != 2'd3) pclk_edges <= pclk_edges + 2'd1;

  assign clocked = clk_edges != 2'd0;
  assign pclocked = pclk_edges != 2'd0;

  // The pins also stay low until both ends of the channels have taken the first reset, which the
  // minimum length gives anyway.
  logic core_linked = 1'b0;
  logic apb_linked = 1'b0;

  always_comb begin
    if (!clocked || !pclocked || !core_linked || !apb_linked) assume (!rst_n && !presetn);
  end

  logic [2:0] rst_low_clk, rst_low_pclk, presetn_low_clk, presetn_low_pclk;

  clock_control_pin u_rst_pin (.clk, .pclk, .clk_edges, .pclk_edges, .pin(rst_n),
    .low_clk(rst_low_clk), .low_pclk(rst_low_pclk));

  clock_control_pin u_presetn_pin (.clk, .pclk, .clk_edges, .pclk_edges, .pin(presetn),
    .low_clk(presetn_low_clk), .low_pclk(presetn_low_pclk));

  // SIGNALS OF THE BLOCK
  logic core_clk, core_clock_on, core_reset, apb_alive_core;
  logic feat_held, ctrl_enable, config_pending, load_open, wl_wr_en;
  logic control_toggle, control_seen, clear_toggle, clear_seen, ctrl_clear, error_waiting, core_busy;
  logic feat_frame_ready, feat_release;
  logic control_new, clear_command;

  assign core_clk = u_penticton.core_clk;
  assign core_clock_on = u_penticton.core_clock_on;
  assign core_reset = u_penticton.core_reset;
  assign apb_alive_core = u_penticton.apb_alive_core;
  assign feat_held = u_penticton.feat_held;
  assign ctrl_enable = u_penticton.ctrl_enable;
  assign config_pending = u_penticton.config_pending;
  assign load_open = u_penticton.load_open;
  assign wl_wr_en = u_penticton.wl_wr_en;
  assign control_toggle = u_penticton.control_toggle;
  assign control_seen = u_penticton.control_seen;
  assign clear_toggle = u_penticton.clear_toggle;
  assign clear_seen = u_penticton.u_datapath.clear_seen;
  assign ctrl_clear = u_penticton.u_datapath.ctrl_clear;
  assign error_waiting = u_penticton.error_waiting;
  assign core_busy = u_penticton.core_busy;
  assign feat_frame_ready = u_penticton.feat_frame_ready;
  assign feat_release = u_penticton.feat_release;

  // A control value taken in the core's copies, and the CLEAR_STATE command among them.
  assign control_new = u_penticton.u_register_sync.control_new;
  assign clear_command = control_new && u_penticton.u_register_sync.control_kind == 2'd1
                         && u_penticton.u_register_sync.control_flag;

  // WAKE SOURCES
  logic       link_reset;
  logic       frame_can_start;
  logic       source;
  logic [4:0] after_reset = '0;             // cycles left of the 16 after a reset
  logic [3:0] quiet = '0;                   // cycles without a source before this one, up to 8

  assign link_reset = core_reset || !apb_alive_core;
  assign frame_can_start = ctrl_enable && !config_pending && !load_open;
  assign source = link_reset || after_reset != '0 || (feat_held && frame_can_start) || load_open
               || wl_wr_en || control_toggle != control_seen || error_waiting || core_busy;

  always_ff @(posedge clk) begin
    if (link_reset) begin
      after_reset <= 5'(CORE_RESET_CYCLES);
    end else if (after_reset != '0) begin
      after_reset <= after_reset - 5'd1;
    end
    if (source) begin
      quiet <= '0;
    end else if (quiet != 4'(CORE_IDLE_CYCLES)) begin
      quiet <= quiet + 4'd1;
    end
  end

  // START
  // The checks start after the first link_reset taken once the synchronizers hold sampled values,
  // those on history two cycles later, and those on the toggles after the first core reset.
  logic       started = 1'b0;
  logic [1:0] history = '0;
  logic       reset_done = 1'b0;

  always_ff @(posedge clk) begin
    if (clk_edges == 2'd3 && link_reset) started <= 1'b1;
    if (started && history != 2'd2) history <= history + 2'd1;
    if (clk_edges == 2'd3 && core_reset) reset_done <= 1'b1;
  end

  // CORE CLOCK EDGES
  // core_edge is 1 in the cycles that began with a rising edge of core_clk.
  logic core_parity = 1'b0;
  logic parity_before;
  logic core_edge;

  always_ff @(posedge core_clk) begin
    core_parity <= !core_parity;
  end

  always_ff @(posedge clk) begin
    parity_before <= core_parity;
  end

  assign core_edge = core_parity != parity_before;

  // HISTORY
  logic clock_on_before;
  logic source_before, source_before_last;
  logic ready_before, release_allowed, release_due;

  always_ff @(posedge clk) begin
    clock_on_before <= core_clock_on;
    source_before <= source;
    source_before_last <= source_before;
    ready_before <= feat_frame_ready;
    release_allowed <= core_reset || (core_edge && feat_release);
    release_due <= !core_reset && core_edge && feat_release && feat_frame_ready;
  end

  // TOGGLES OWED TO THE CORE
  // Each control value and each CLEAR_STATE adds one, and the core clock edge that takes the toggle
  // takes one away. The clock edge at the end of a cycle is taken from core_clock_on, which
  // gate_follows_enable ties to core_clk.
  logic [1:0] control_owed = '0;
  logic [1:0] clear_owed = '0;
  logic       control_taken, clear_taken;

  assign control_taken = core_clock_on && !core_reset && control_toggle != control_seen;
  assign clear_taken = core_clock_on && !core_reset && ctrl_clear;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      control_owed <= '0;
      clear_owed <= '0;
    end else begin
      control_owed <= control_owed + 2'(control_new) - 2'(control_taken);
      clear_owed <= clear_owed + 2'(clear_command) - 2'(clear_taken);
    end
  end

  // LINK RESETS
  logic core_link_before = 1'b0, apb_link_before = 1'b0;

  always_ff @(posedge clk) begin
    if (clk_edges == 2'd3) begin
      core_link_before <= u_penticton.u_register_sync.link_reset_core;
      if (u_penticton.u_register_sync.link_reset_core) core_linked <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (pclk_edges == 2'd3) begin
      apb_link_before <= u_penticton.u_register_sync.link_reset_apb;
      if (u_penticton.u_register_sync.link_reset_apb) apb_linked <= 1'b1;
    end
  end

  // LEMMAS
`ifndef WITHOUT_LEMMAS
  clock_control_lemmas u_lemmas (
    .clk_edges,
    .pclk_edges,
    .started,
    .reset_done,
    .history,
    .rst_low_clk,
    .rst_low_pclk,
    .presetn_low_clk,
    .presetn_low_pclk,
    .rst_stages_clk     ({u_penticton.u_core_reset_sync.stage2, u_penticton.u_core_reset_sync.stage1}),
    .rst_stages_pclk    ({u_penticton.u_core_alive_sync.stage2, u_penticton.u_core_alive_sync.stage1}),
    .presetn_stages_clk ({u_penticton.u_apb_alive_sync.stage2, u_penticton.u_apb_alive_sync.stage1}),
    .presetn_stages_pclk({u_penticton.u_apb_reset_sync.stage2, u_penticton.u_apb_reset_sync.stage1}),
    .reset_count        (u_penticton.u_core_clock_control.reset_count),
    .after_reset,
    .idle_count         (u_penticton.u_core_clock_control.idle_count),
    .quiet,
    .core_clock_on,
    .core_clock_was_on  (u_penticton.core_clock_was_on),
    .clock_on_before,
    .core_edge,
    .source_before,
    .core_reset,
    .link_reset_core    (u_penticton.u_register_sync.link_reset_core),
    .link_reset_apb     (u_penticton.u_register_sync.link_reset_apb),
    .core_reset_before  (core_link_before),
    .apb_reset_before   (apb_link_before),
    .pin_low            (!rst_n || !presetn),
    .released           (u_rst_pin.rise_allowed || u_presetn_pin.rise_allowed),
    .core_linked,
    .apb_linked,
    .control_chain      ({u_penticton.u_register_sync.control_req,
                          u_penticton.u_register_sync.u_control_req_sync.stage1,
                          u_penticton.u_register_sync.u_control_req_sync.stage2,
                          u_penticton.u_register_sync.control_ack,
                          u_penticton.u_register_sync.u_control_ack_sync.stage1,
                          u_penticton.u_register_sync.u_control_ack_sync.stage2}),
    .control_in_flight  (u_penticton.u_register_sync.control_in_flight),
    .control_toggle,
    .control_seen,
    .clear_toggle,
    .clear_seen,
    .load_state         (u_penticton.u_weight_load.state),
    .load_beat          (u_penticton.u_weight_load.beat)
  );
`endif

  // PROPERTIES
  always_comb begin
    if (started) begin
      // open from the cycle after a source until CORE_IDLE_CYCLES quiet cycles, then closed
      wake_opens: assert (quiet >= 4'(CORE_IDLE_CYCLES) || core_clock_on);
      idle_closes: assert (quiet != 4'(CORE_IDLE_CYCLES) || !core_clock_on);
    end

    // no write into a stopped core
    if (started && reset_done) begin
      write_with_clock: assert (!wl_wr_en || core_clock_on);
    end

    if (history == 2'd2) begin
      // gate edge at the end of the cycle after a source
      gate_follows_enable: assert (core_edge == clock_on_before);
      wake_edge: assert (!source_before_last || core_edge);

      // a pulse from the core taken once
      release_with_edge: assert (!ready_before || feat_frame_ready || release_allowed);
      release_taken: assert (!release_due || !feat_frame_ready);
    end

    // every toggle taken by exactly one core clock edge
    if (reset_done && !core_reset) begin
      control_once: assert ((control_toggle != control_seen) == (control_owed == 2'd1));
      control_kept: assert (control_owed <= 2'd1);
      clear_once: assert (ctrl_clear == (clear_owed == 2'd1));
      clear_kept: assert (clear_owed <= 2'd1);
    end
  end

  // REACHED
  // Each check above is seen to matter in at least one run from reset.
  logic ran = 1'b0;                         // out of the first reset

  always_ff @(posedge clk) begin
    if (reset_done && !link_reset) ran <= 1'b1;
  end

  always_comb begin
    if (history == 2'd2) begin
      gate_closed: cover (quiet == 4'(CORE_IDLE_CYCLES) && !core_clock_on);
      gate_reopened: cover (core_clock_on && !clock_on_before && !core_reset && apb_alive_core);
      load_while_stopped: cover (load_open && !core_clock_on);
      write_made: cover (wl_wr_en);
      control_while_stopped: cover (control_new && !core_clock_on && !core_reset);
      clear_while_stopped: cover (clear_command && !core_clock_on && !core_reset);
      frame_released: cover (ready_before && !feat_frame_ready && !core_reset);
      release_held: cover (feat_release && !core_edge && feat_frame_ready);
      reset_again: cover (core_reset && ran);
      register_reset_alone: cover (!apb_alive_core && !core_reset && ran);
    end
  end

endmodule

// A reset pin held low for at least RESET_EDGES edges of either clock. The specification asks for
// 60 ns, which is 6 pclk cycles and about 60 clk cycles.
module clock_control_pin #(
  parameter int RESET_EDGES = 6
) (
  input  logic       clk,
  input  logic       pclk,
  input  logic [1:0] clk_edges,
  input  logic [1:0] pclk_edges,
  input  logic       pin,
  output logic [2:0] low_clk = '0,      // clk edges that took the pin low since it fell
  output logic [2:0] low_pclk = '0
);

  // A clock that has had no edge since the pin fell still holds the parity of the falls before.
  logic falls = 1'b0;
  logic falls_clk = 1'b0;
  logic falls_pclk = 1'b0;
  logic rise_allowed = 1'b0;

  always_ff @(negedge pin) begin
    falls <= !falls;
  end

  function automatic logic [2:0] count_low(input logic high, input logic fell, input logic [2:0] count);
    if (high) return 3'd0;
    if (fell) return 3'd1;
    return count == 3'(RESET_EDGES) ? count : count + 3'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (clk_edges != 2'd0) begin
      low_clk <= count_low(pin, falls_clk != falls, low_clk);
      falls_clk <= falls;
    end
  end

  always_ff @(posedge pclk) begin
    if (pclk_edges != 2'd0) begin
      low_pclk <= count_low(pin, falls_pclk != falls, low_pclk);
      falls_pclk <= falls;
    end
  end

  always_ff @(posedge pin) begin
    rise_allowed <= falls_clk == falls && low_clk == 3'(RESET_EDGES)
                    && falls_pclk == falls && low_pclk == 3'(RESET_EDGES);
  end

  always_comb begin
    if (pin) assume (rise_allowed);
  end

  // LEMMAS
  // While the pin is high, each clock has taken the whole low period or has taken the pin high since.
  always_comb begin
    low_counts: assert (low_clk <= 3'(RESET_EDGES) && low_pclk <= 3'(RESET_EDGES));
    if (!rise_allowed) begin
      first_low: assert (!pin && (clk_edges < 2'd2 || falls_clk == falls)
                         && (pclk_edges < 2'd2 || falls_pclk == falls));
    end
    if (!pin) begin
      low_taken: assert ((clk_edges < 2'd2 || falls_clk != falls || low_clk != '0)
                         && (pclk_edges < 2'd2 || falls_pclk != falls || low_pclk != '0));
    end
    if (pin) begin
      high_after_low: assert (falls_clk == falls && falls_pclk == falls
                              && (low_clk == '0 || low_clk == 3'(RESET_EDGES))
                              && (low_pclk == '0 || low_pclk == 3'(RESET_EDGES)));
    end
  end

endmodule
