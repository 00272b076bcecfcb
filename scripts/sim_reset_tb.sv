`timescale 1ns/1ps
// Both resets from an unknown start, then no control output, root gate output or reset register may be unknown.
module sim_reset_tb;

  localparam realtime RESET_LENGTH = 60ns;
  localparam realtime RUN_AFTER = 500ns;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic checking = 1'b0;
  int samples = 0;
  int unknown_outputs = 0;

  wire feat_tready;
  wire mask_tvalid;
  wire mask_tlast;
  wire wload_tready;
  wire apb_pready;
  wire apb_pslverr;

  penticton dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .feat_tvalid (1'b0),
    .feat_tlast  (1'b0),
    .feat_tready (feat_tready),
    .feat_tdata  ('0),
    .mask_tvalid (mask_tvalid),
    .mask_tlast  (mask_tlast),
    .mask_tready (1'b1),
    .mask_tdata  (),
    .wload_tvalid(1'b0),
    .wload_tlast (1'b0),
    .wload_tready(wload_tready),
    .wload_tdata ('0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   ('0),
    .apb_pwdata  ('0),
    .apb_prdata  (),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    ()
  );

  sim_reset_registers registers ();

  // CLOCKS
  always #0.476ns clk = !clk;
  always #5ns pclk = !pclk;

  // OUTPUT SAMPLING
  // Outputs are read at every falling edge of either clock once the minimum reset has passed.
  task automatic sample(string clock);
    logic [5:0] outputs;
    outputs = {feat_tready, mask_tvalid, mask_tlast, wload_tready, apb_pready, apb_pslverr};
    samples++;
    if ($isunknown(outputs)) begin
      unknown_outputs++;
      if (unknown_outputs <= 10) begin
        $display("XCHECK unknown output at %0t (%s): feat_tready %b mask_tvalid %b mask_tlast %b wload_tready %b apb_pready %b apb_pslverr %b",
                 $time, clock, feat_tready, mask_tvalid, mask_tlast, wload_tready, apb_pready, apb_pslverr);
      end
    end
  endtask

  // The root gate's output is read in the high phase of clk, where an unknown enable shows.
  task automatic sample_root_gate();
    samples++;
    if ($isunknown({dut.core_clk, dut.core_clock_on})) begin
      unknown_outputs++;
      if (unknown_outputs <= 10) begin
        $display("XCHECK unknown output at %0t (clk high): core_clk %b core_clock_on %b", $time, dut.core_clk,
                 dut.core_clock_on);
      end
    end
  endtask

  always @(negedge clk) if (checking) sample("clk");
  always @(posedge clk) if (checking) #0.2ns sample_root_gate();
  always @(negedge pclk) if (checking) sample("pclk");

  // SEQUENCE
  initial begin
    #(RESET_LENGTH);
    checking = 1'b1;
    registers.check("at the end of the minimum reset");
    rst_n = 1'b1;
    presetn = 1'b1;
    #(RUN_AFTER);
    registers.check("after release");
    $display("XCHECK outputs %0d samples, %0d unknown", samples, unknown_outputs);
    $display("XCHECK registers %0d checks, %0d unknown", registers.checks, registers.unknown);
    $finish;
  end

endmodule
