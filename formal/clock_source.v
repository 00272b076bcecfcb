// The core clock for the half-cycle models, one edge a solver step.
module clock_source (
  output reg clk
);

  initial clk = 1'b0;

  always @($global_clock) clk <= !clk;

endmodule
