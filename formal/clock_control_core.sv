// Stand-ins for the core behind the root gate, whose outputs change only at core clock edges.
module datapath
  import penticton_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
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
  input  logic                  load_open,
  input  logic                  wl_wr_en,
  input  logic [10:0]           wl_wr_addr,
  input  logic [511:0]          wl_wr_data,
  input  logic                  feat_frame_ready,
  input  logic [8*BANDS-1:0]    feat_bands,
  output logic                  feat_release,
  output logic                  feat_accept,
  output logic                  mask_wr_en,
  output logic [7:0]            mask_wr_index,
  output logic [63:0]           mask_wr_data,
  output logic                  mask_commit,
  input  logic                  mask_busy
);

  // ACKNOWLEDGES
  logic clear_seen;
  logic ctrl_clear;               // the sequencer's clear request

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

  // CORE REGISTERS
  // Every other output is a core register, so it takes any value but only at a core clock edge.
  (* anyseq *) logic       next_busy, next_frame_busy, next_clear_pending, next_release;
  (* anyseq *) logic        next_mask_wr_en, next_mask_commit;
  (* anyseq *) logic [6:0]  next_ring_count;
  (* anyseq *) logic [31:0] next_frame_count;
  (* anyseq *) logic [15:0] next_frame_cycles;
  (* anyseq *) logic [7:0]  next_mask_wr_index;
  (* anyseq *) logic [63:0] next_mask_wr_data;

  always_ff @(posedge clk) begin
    core_busy <= next_busy;
    frame_busy <= next_frame_busy;
    clear_pending <= next_clear_pending;
    feat_release <= next_release;
    ring_count <= next_ring_count;
    frame_count <= next_frame_count;
    frame_cycles <= next_frame_cycles;
    mask_wr_en <= next_mask_wr_en;
    mask_wr_index <= next_mask_wr_index;
    mask_wr_data <= next_mask_wr_data;
    mask_commit <= next_mask_commit;
  end

  // The sequencer forms feat_accept from always-on levels, not in a core register, so it is left
  // free in every cycle.
  (* anyseq *) logic accept;

  assign feat_accept = accept;

endmodule

module mask_out (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         mask_wr_en,
  input  logic [7:0]   mask_wr_index,
  input  logic [63:0]  mask_wr_data,
  input  logic         mask_commit,
  output logic         mask_busy,
  output logic         mask_tvalid,
  output logic         mask_tlast,
  output logic [127:0] mask_tdata,
  input  logic         mask_tready
);

  (* anyseq *) logic         next_busy, next_valid, next_last;
  (* anyseq *) logic [127:0] next_data;

  always_ff @(posedge clk) begin
    mask_busy <= next_busy;
    mask_tvalid <= next_valid;
    mask_tlast <= next_last;
    mask_tdata <= next_data;
  end

endmodule
