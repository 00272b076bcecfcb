// Reset synchronizer with synchronous assertion and release, bypassed in scan mode.
module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset
);

  logic stage1;
  logic stage2;

  // The pin is sampled as data, so reset asserts and releases 2 to 3 cycles after it.
  always_ff @(posedge clk) begin
    stage1 <= reset_n;
    stage2 <= stage1;
  end

  assign reset = scan_mode ? !reset_n : !stage2;

endmodule
