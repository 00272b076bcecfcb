// Weight load stream slave, assembling word pairs for the weight store.
module weight_load (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         wload_tvalid,
  input  logic         wload_tlast,
  input  logic [127:0] wload_tdata,
  output logic         wload_tready,
  input  logic         ctrl_enable,
  input  logic         config_pending,
  input  logic [10:0]  ctrl_wload_addr,
  input  logic         ctrl_wload_arm,
  input  logic         frame_busy,
  output logic         load_open,
  output logic         load_armed,
  output logic [11:0]  wload_words,
  output logic         wl_wr_en,
  output logic [10:0]  wl_wr_addr,
  output logic [511:0] wl_wr_data,
  output logic         err_wload_dropped,
  output logic         err_wload_partial,
  output logic         err_wload_range
);

  localparam logic [10:0] IMAGE_PAIRS = 11'd1536;

  typedef enum logic [1:0] {
    IDLE,
    LOADING,
    DROPPING
  } state_t;

  state_t     state;
  logic [1:0] beat;
  logic       wait_frame;
  logic       take;
  logic       open_ready;
  logic       beat_ready;
  logic       opening;
  logic       load_beat;
  logic       pair_end;
  logic       in_range;
  logic       addr_clk;
  logic       words_clk;
  logic       words_restart;
  logic [11:0] word_count;

  // HANDSHAKE
  // An armed load offered during a frame waits for the frame to end rather than being dropped.
  assign wait_frame = state == IDLE && load_armed && !ctrl_enable && frame_busy;
  assign wload_tready = !reset && !config_pending && !wait_frame;

  // The stream valid arrives late, so it is applied last to terms built from registers.
  assign open_ready = wload_tready && state == IDLE && load_armed && !ctrl_enable;
  assign beat_ready = (wload_tready && state == LOADING) || open_ready;
  assign take = wload_tvalid && wload_tready;
  assign opening = wload_tvalid && open_ready;
  assign load_beat = wload_tvalid && beat_ready;
  assign pair_end = load_beat && beat == 2'd3;
  assign in_range = wl_wr_addr < IMAGE_PAIRS;
  assign load_open = state == LOADING;

  // PACKET STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      beat <= 2'd0;
      err_wload_dropped <= 1'b0;
      err_wload_partial <= 1'b0;
      err_wload_range <= 1'b0;
    end else begin
      err_wload_dropped <= take && state == IDLE && !opening;
      err_wload_partial <= load_beat && wload_tlast && beat != 2'd3;
      err_wload_range <= pair_end && !in_range;
      if (take) begin
        case (state)
          IDLE: begin
            if (!wload_tlast) begin
              state <= opening ? LOADING : DROPPING;
            end
          end
          LOADING: begin
            if (wload_tlast) begin
              state <= IDLE;
            end
          end
          default: begin
            if (wload_tlast) begin
              state <= IDLE;
            end
          end
        endcase
      end
      if (load_beat) begin
        beat <= wload_tlast ? 2'd0 : beat + 2'd1;
      end
    end
  end

  // ARMING
  always_ff @(posedge clk) begin
    if (reset) begin
      load_armed <= 1'b0;
    end else if (ctrl_wload_arm) begin
      load_armed <= 1'b1;
    end else if (config_pending || (load_beat && wload_tlast)) begin
      load_armed <= 1'b0;
    end
  end

  // BEAT BANKS
  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic         bank_clk;
    logic [127:0] bank;

    clock_gate u_gate (
      .clk        (clk),
      .enable     ((load_beat && beat == k) | reset),
      .test_enable(scan_en),
      .gated_clk  (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank <= wload_tdata;
    end

    assign wl_wr_data[128*k +: 128] = bank;
  end

  // WRITE AND ADDRESS
  // The address advances in the cycle after the write, so wl_wr_addr stays a register output.
  always_ff @(posedge clk) begin
    if (reset) begin
      wl_wr_en <= 1'b0;
    end else begin
      wl_wr_en <= pair_end && in_range;
    end
  end

  // The address reloads in every cycle in which a packet could open, not only when one opens. It is
  // read only with wl_wr_en, and so the stream valid does not reach it.
  clock_gate u_addr_gate (
    .clk        (clk),
    .enable     (open_ready | wl_wr_en | reset),
    .test_enable(scan_en),
    .gated_clk  (addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    if (reset) begin
      wl_wr_addr <= 11'd0;
    end else if (state == IDLE) begin
      wl_wr_addr <= ctrl_wload_addr;
    end else begin
      wl_wr_addr <= wl_wr_addr + 11'd1;
    end
  end

  // WORD COUNT
  // A new load clears the count through a one-bit flag, so the stream valid reaches one register
  // and not the counter. The count reads 0 while the flag is set.
  always_ff @(posedge clk) begin
    if (reset) begin
      words_restart <= 1'b0;
    end else begin
      words_restart <= opening;
    end
  end

  clock_gate u_words_gate (
    .clk        (clk),
    .enable     (words_restart | wl_wr_en | reset),
    .test_enable(scan_en),
    .gated_clk  (words_clk)
  );

  always_ff @(posedge words_clk) begin
    if (reset) begin
      word_count <= 12'd0;
    end else if (words_restart) begin
      word_count <= {11'd0, wl_wr_en};
    end else begin
      word_count <= word_count + 12'd1;
    end
  end

  assign wload_words = words_restart ? 12'd0 : word_count;

endmodule
