// Ports of the clock source, whose body the formal Verilog reader gives, for the SystemVerilog reader.
module clock_source (
  output logic clk
);
endmodule
