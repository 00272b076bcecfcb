// Two-input AND with one inverted input, as the netlist's scan_mode and rst_n gate.
module and_gate (
  input  wire a,
  input  wire b,
  output wire y
);

  assign y = a & ~b;

endmodule
