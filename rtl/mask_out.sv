// Mask staging register and the mask stream master.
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

  logic [2047:0] staging;                // row n at [8n+7:8n]
  logic [127:0] beat_data;
  logic [3:0]   next_beat;
  logic         loading;
  logic         valid_q;
  logic         last_q;
  logic         advance;
  logic         load;
  logic         data_clk;

  // STAGING
  // A write covers rows index + 8g for bytes g = 0..7, so index[5:3] must be 0 and every row has
  // one fixed source byte. Rows that share index[7:6] and index[2:0] form one gated bank.
  for (genvar block = 0; block < 4; block++) begin : g_block
    for (genvar offset = 0; offset < 8; offset++) begin : g_offset
      logic        bank_clk;
      logic [63:0] bank;

      clock_gate u_gate (
        .clk        (clk),
        .enable     ((mask_wr_en && mask_wr_index[7:6] == block && mask_wr_index[2:0] == offset) | reset),
        .test_enable(scan_en),
        .gated_clk  (bank_clk)
      );

      always_ff @(posedge bank_clk) begin
        bank <= mask_wr_data;
      end

      for (genvar g = 0; g < 8; g++) begin : g_row
        assign staging[8*(64*block + 8*g + offset) +: 8] = bank[8*g +: 8];
      end
    end
  end

  // BEAT SELECTION
  assign beat_data = staging[128*next_beat +: 128];

  // OUTPUT REGISTER
  assign advance = !valid_q || mask_tready;
  assign load = loading && advance;

  always_ff @(posedge clk) begin
    if (reset) begin
      mask_busy <= 1'b0;
      loading <= 1'b0;
      next_beat <= 4'd0;
      valid_q <= 1'b0;
      last_q <= 1'b0;
    end else begin
      if (mask_commit) begin
        mask_busy <= 1'b1;
        loading <= 1'b1;
        next_beat <= 4'd0;
      end else if (load) begin
        next_beat <= next_beat + 4'd1;
        loading <= next_beat != 4'd15;
      end
      if (load) begin
        valid_q <= 1'b1;
        last_q <= next_beat == 4'd15;
      end else if (mask_tready) begin
        valid_q <= 1'b0;
      end
      if (valid_q && mask_tready && last_q) begin
        mask_busy <= 1'b0;
      end
    end
  end

  clock_gate u_data_gate (
    .clk        (clk),
    .enable     (load | reset),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    mask_tdata <= beat_data;
  end

  // PORTS
  assign mask_tvalid = valid_q && !reset;
  assign mask_tlast = last_q;

endmodule
