`timescale 1ns/1ps
// Scan shift of the stitched netlist: a pseudo-random stream into every chain, both ends logged.
module sim_scan_tb;

  localparam int CHAINS = 16;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  wire  [CHAINS-1:0] scan_out;
  logic [31:0] lfsr [CHAINS];
  int cycles;

  // SHIFT MODE
  // Functional inputs rest at 0 and both resets are released; the shift path ignores them.
  penticton dut (
    .clk         (clk),
    .pclk        (1'b0),
    .rst_n       (1'b1),
    .presetn     (1'b1),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .feat_tvalid (1'b0),
    .feat_tdata  ('0),
    .feat_tlast  (1'b0),
    .feat_tready (),
    .mask_tvalid (),
    .mask_tdata  (),
    .mask_tlast  (),
    .mask_tready (1'b0),
    .wload_tvalid(1'b0),
    .wload_tdata ('0),
    .wload_tlast (1'b0),
    .wload_tready(),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   ('0),
    .apb_pwdata  ('0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr ()
  );

  // 100 MHz
  always #5 clk = !clk;

  // STIMULUS AND LOG
  // Each falling edge logs the new input and the output of the last shift edge, so a chain of
  // N flops shows an input bit at its output N lines later.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 3000;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    end
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
      end
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
    end
    $finish;
  end

endmodule
