// Two-flop synchronizer for one signal from another clock domain.
module sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;

  // The first stage samples a foreign signal and has no reset, so it feeds only stage2.
  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
