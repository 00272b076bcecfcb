// Weight macros as six pairs, with row address registers, the load write path and the read merge.
module weight_store (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  read_en,
  input  logic [10:0]           read_addr,
  input  logic                  wl_wr_en,
  input  logic [10:0]           wl_wr_addr,
  input  logic [511:0]          wl_wr_data,
  output logic [511:0]          read_west,      // pairs 0 to 3
  output logic [511:0]          read_east       // pairs 4 and 5
);

  localparam int PAIRS = 6;

  // Low macros form the north row and high macros the south row. Each row has its own copy of
  // the address and enable registers, kept apart through synthesis.
  (* keep *) logic [7:0]       north_addr;
  (* keep *) logic [7:0]       south_addr;
  (* keep *) logic [PAIRS-1:0] north_enable;
  (* keep *) logic [PAIRS-1:0] south_enable;
  logic [PAIRS-1:0]            north_select;
  logic [PAIRS-1:0]            south_select;

  logic [255:0] low_data [PAIRS];
  logic [255:0] high_data [PAIRS];
  logic [PAIRS-1:0] pair_hit;

  // READ ADDRESS
  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_hit[pair] = read_en && read_addr[10:8] == pair[2:0];
    end
  end

  always_ff @(posedge clk) begin
    north_addr <= read_addr[7:0];
    south_addr <= read_addr[7:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      north_enable <= '0;
      south_enable <= '0;
      north_select <= '0;
      south_select <= '0;
    end else begin
      north_enable <= pair_hit;
      south_enable <= pair_hit;
      north_select <= north_enable;
      south_select <= south_enable;
    end
  end

  // MACROS
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    logic write_hit;
    logic low_access;
    logic high_access;
    logic low_clk;
    logic high_clk;

    assign write_hit = wl_wr_en && wl_wr_addr[10:8] == pair;
    assign low_access = north_enable[pair] | write_hit;
    assign high_access = south_enable[pair] | write_hit;

    clock_gate u_low_gate (
      .clk        (clk),
      .enable     (low_access | reset),
      .test_enable(scan_en),
      .gated_clk  (low_clk)
    );

    clock_gate u_high_gate (
      .clk        (clk),
      .enable     (high_access | reset),
      .test_enable(scan_en),
      .gated_clk  (high_clk)
    );

    sram_weight u_low (
      .clk  (low_clk),
      .ce   (low_access),
      .we   (wl_wr_en),
      .addr (wl_wr_en ? wl_wr_addr[7:0] : north_addr),
      .wdata(wl_wr_data[255:0]),
      .rdata(low_data[pair])
    );

    sram_weight u_high (
      .clk  (high_clk),
      .ce   (high_access),
      .we   (wl_wr_en),
      .addr (wl_wr_en ? wl_wr_addr[7:0] : south_addr),
      .wdata(wl_wr_data[511:256]),
      .rdata(high_data[pair])
    );
  end

  // READ MERGE
  // Each couple merges at its channel, then the couples of a side merge, and the lane input
  // register takes the last OR.
  always_comb begin
    logic [255:0] low_couple [3];
    logic [255:0] high_couple [3];
    for (int couple = 0; couple < 3; couple++) begin
      low_couple[couple] = (low_data[2*couple] & {256{north_select[2*couple]}})
                           | (low_data[2*couple+1] & {256{north_select[2*couple+1]}});
      high_couple[couple] = (high_data[2*couple] & {256{south_select[2*couple]}})
                            | (high_data[2*couple+1] & {256{south_select[2*couple+1]}});
    end
    read_west = {high_couple[0] | high_couple[1], low_couple[0] | low_couple[1]};
    read_east = {high_couple[2], low_couple[2]};
  end

endmodule
