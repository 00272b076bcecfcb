// Feature stream slave and the frame buffer of 128 bands.
module feature_in (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
  input  logic          feat_tvalid,
  input  logic          feat_tlast,
  input  logic [127:0]  feat_tdata,
  output logic          feat_tready,
  input  logic          feat_accept,
  input  logic          feat_release,
  input  logic          core_clock_was_on,
  output logic          feat_frame_ready,
  output logic          feat_held,
  output logic [1023:0] feat_bands,
  output logic          err_feat_frame
);

  logic [2:0] beat;
  logic       discarding;
  logic       take;

  // HANDSHAKE
  assign feat_tready = !reset && feat_accept && !feat_frame_ready;
  assign take = feat_tvalid && feat_tready;
  assign feat_held = beat != 3'd0 || feat_frame_ready;

  // FRAME STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      beat <= 3'd0;
      discarding <= 1'b0;
      feat_frame_ready <= 1'b0;
      err_feat_frame <= 1'b0;
    end else begin
      err_feat_frame <= 1'b0;
      if (feat_release && core_clock_was_on) begin
        feat_frame_ready <= 1'b0;
      end
      if (take) begin
        if (discarding) begin
          discarding <= !feat_tlast;
        end else if (feat_tlast) begin
          beat <= 3'd0;
          if (beat == 3'd7) begin
            feat_frame_ready <= 1'b1;
          end else begin
            err_feat_frame <= 1'b1;
          end
        end else if (beat == 3'd7) begin
          beat <= 3'd0;
          discarding <= 1'b1;
          err_feat_frame <= 1'b1;
        end else begin
          beat <= beat + 3'd1;
        end
      end
    end
  end

  // BEAT BANKS
  for (genvar k = 0; k < 8; k++) begin : g_bank
    logic         bank_clk;
    logic [127:0] bank;

    clock_gate u_gate (
      .clk        (clk),
      .enable     ((take && !discarding && beat == k) | reset),
      .test_enable(scan_en),
      .gated_clk  (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank <= feat_tdata;
    end

    assign feat_bands[128*k +: 128] = bank;
  end

endmodule
