// Invariants of the always-on part that the properties of the root clock gate rest on.
`include "lemma.svh"

module clock_control_lemmas
  import penticton_pkg::*;
#(
  parameter bit ASSUMED = 1'b0    // taken as proved, in a proof that rests on them
) (
  input  logic [1:0] clk_edges,       // up to 3, the first taking values from before time began
  input  logic [1:0] pclk_edges,
  input  logic       started,
  input  logic       reset_done,      // a core reset was taken
  input  logic [1:0] history,         // cycles since started, up to 2

  // reset pins and their synchronizers
  input  logic [2:0] rst_low_clk,
  input  logic [2:0] rst_low_pclk,
  input  logic [2:0] presetn_low_clk,
  input  logic [2:0] presetn_low_pclk,
  input  logic [1:0] rst_stages_clk,       // stage2, stage1
  input  logic [1:0] rst_stages_pclk,
  input  logic [1:0] presetn_stages_clk,
  input  logic [1:0] presetn_stages_pclk,

  // controller and gate
  input  logic [4:0] reset_count,
  input  logic [4:0] after_reset,
  input  logic [2:0] idle_count,
  input  logic [3:0] quiet,
  input  logic       core_clock_on,
  input  logic       core_clock_was_on,
  input  logic       clock_on_before,
  input  logic       core_edge,
  input  logic       source_before,

  // control channel
  input  logic       core_reset,
  input  logic       link_reset_core,
  input  logic       link_reset_apb,
  input  logic       core_reset_before,    // link_reset_core at the last clk edge
  input  logic       apb_reset_before,     // link_reset_apb at the last pclk edge
  input  logic       pin_low,              // rst_n or presetn low
  input  logic       released,             // a pin has risen since power-up
  input  logic       core_linked,          // the core end of the channel was reset once
  input  logic       apb_linked,
  input  logic [5:0] control_chain,        // request, its two stages, acknowledge, its two stages
  input  logic       control_in_flight,
  input  logic       control_toggle,
  input  logic       control_seen,
  input  logic       clear_toggle,
  input  logic       clear_seen,

  // weight load
  input  logic [1:0] load_state,
  input  logic [1:0] load_beat
);

  localparam logic [1:0] LOADING = 2'd1;

  // CONTROL CHANNEL STATES
  logic       request, request_first, request_seen;
  logic       acknowledge, acknowledge_first, acknowledge_seen;
  logic [2:0] changes;                            // places where neighbours along the channel differ
  logic       linked;
  logic       core_going, apb_going;              // a pin was low at the last edge
  logic       core_steady, apb_steady;            // both pins high at the last two edges

  assign {request, request_first, request_seen, acknowledge, acknowledge_first, acknowledge_seen}
    = control_chain;
  assign linked = core_linked && apb_linked;
  assign core_going = !(rst_stages_clk[0] && presetn_stages_clk[0]);
  assign apb_going = !(rst_stages_pclk[0] && presetn_stages_pclk[0]);
  assign core_steady = !link_reset_core && !core_going;
  assign apb_steady = !link_reset_apb && !apb_going;

  always_comb begin
    changes = '0;
    for (int place = 0; place < 5; place++) begin
      changes = changes + 3'(control_chain[place] != control_chain[place + 1]);
    end
  end

  always_comb begin
    // ORDER OF THE START
    `LEMMA(start_order, (!started || clk_edges == 2'd3) && (!reset_done || clk_edges == 2'd3)
                        && (history == 2'd0 || started))
    `LEMMA(link_start, (clk_edges == 2'd3 || (!core_linked && !core_reset_before))
                       && (pclk_edges == 2'd3 || (!apb_linked && !apb_reset_before)))
    `LEMMA(power_up, linked || !released)
    `LEMMA(count_second, (clk_edges == 2'd3 || (rst_low_clk <= 3'd1 && presetn_low_clk <= 3'd1))
                         && (pclk_edges == 2'd3 || (rst_low_pclk <= 3'd1 && presetn_low_pclk <= 3'd1)))
    `LEMMA(count_start, (clk_edges >= 2'd2 || (rst_low_clk == '0 && presetn_low_clk == '0))
                        && (pclk_edges >= 2'd2 || (rst_low_pclk == '0 && presetn_low_pclk == '0)))

    // RESET PINS
    if (clk_edges >= 2'd2) begin
      `LEMMA(rst_stage_clk, (rst_low_clk != 3'd0) == !rst_stages_clk[0])
      `LEMMA(presetn_stage_clk, (presetn_low_clk != 3'd0) == !presetn_stages_clk[0])
    end
    if (clk_edges == 2'd3) begin
      `LEMMA(rst_reset_clk, rst_low_clk < 3'd2 || !rst_stages_clk[1])
      `LEMMA(presetn_reset_clk, presetn_low_clk < 3'd2 || !presetn_stages_clk[1])
    end
    if (pclk_edges >= 2'd2) begin
      `LEMMA(rst_stage_pclk, (rst_low_pclk != 3'd0) == !rst_stages_pclk[0])
      `LEMMA(presetn_stage_pclk, (presetn_low_pclk != 3'd0) == !presetn_stages_pclk[0])
    end
    if (pclk_edges == 2'd3) begin
      `LEMMA(rst_reset_pclk, rst_low_pclk < 3'd2 || !rst_stages_pclk[1])
      `LEMMA(presetn_reset_pclk, presetn_low_pclk < 3'd2 || !presetn_stages_pclk[1])
    end

    // CONTROLLER
    if (started) begin
`ifndef WITHOUT_COUNT_LEMMAS
      `LEMMA(reset_count_known, reset_count == after_reset && after_reset <= 5'(CORE_RESET_CYCLES))
      `LEMMA(idle_count_known, idle_count == quiet[2:0] && quiet <= 4'(CORE_IDLE_CYCLES))
`endif
      `LEMMA(was_on_known, core_clock_was_on == clock_on_before)
    end
    if (history != 2'd0) begin
      `LEMMA(edge_known, core_edge == clock_on_before)
      `LEMMA(source_known, source_before == (quiet == 4'd0))
    end

    // END OF A CORE RESET
    // The reset ends after this cycle, and the core clock edge at its end takes it.
    if (clk_edges == 2'd3 && core_reset && rst_stages_clk[0]) begin
      `LEMMA(reset_release, core_clock_on && !control_toggle && !clear_toggle)
    end

    // CONTROL CHANNEL
    if (reset_done && !core_reset) begin
      `LEMMA(clear_within_control, clear_toggle == clear_seen || control_toggle != control_seen)
    end
    if (clk_edges == 2'd3
        && ((link_reset_core && !core_going) || rst_low_clk >= 3'd3 || presetn_low_clk >= 3'd3)) begin
      `LEMMA(core_reset_held, core_reset_before)
    end
    if (pclk_edges == 2'd3
        && ((link_reset_apb && !apb_going) || rst_low_pclk >= 3'd3 || presetn_low_pclk >= 3'd3)) begin
      `LEMMA(apb_reset_held, apb_reset_before)
    end

    // A reset that one end has seen and the other not yet leaves the channel as it was at that other
    // end, so each lemma allows for a pin still low.
    if (linked) begin
      if (core_steady && apb_steady && !pin_low) begin
        `LEMMA(chain_steps, changes <= 3'd1 && (control_in_flight || changes == 3'd0))
      end
      if (!link_reset_core) begin
        `LEMMA(request_alone, request_seen == acknowledge || request_seen == request_first || core_going)
      end
      if (link_reset_core && !core_going && !pin_low) begin
        `LEMMA(request_after_reset, !request_first || request)
      end
      if (link_reset_apb && !core_going && !pin_low) begin
        `LEMMA(request_during_reset, !request_first)
      end
      if (link_reset_apb && !pin_low) begin
        `LEMMA(acknowledge_after_apb_reset, !acknowledge && (apb_going || !acknowledge_first))
      end
      if (apb_steady && link_reset_core && !pin_low) begin
        `LEMMA(apb_during_reset, !acknowledge_first && !acknowledge_seen && (control_in_flight || !request))
      end
    end
    if (reset_done && !core_reset) begin
      `LEMMA(request_taken, control_toggle == control_seen || core_clock_on || link_reset_core
                            || request_seen == acknowledge)
    end
    if (pclk_edges == 2'd3 && apb_reset_before) begin
      `LEMMA(request_cleared, !request && !control_in_flight)
    end
    if (clk_edges == 2'd3 && core_reset_before) begin
      `LEMMA(acknowledge_cleared, !acknowledge)
    end

    // WEIGHT LOAD
    if (reset_done) begin
      `LEMMA(beat_outside_load, load_state == LOADING || load_beat == 2'd0)
    end
  end

endmodule
