// Selects the core clock for the APB domain in scan mode.
module test_clock_mux (
  input  logic clk,
  input  logic pclk,
  input  logic scan_mode,
  output logic pclk_int
);

  logic scan_mode_n;

  // The kit has no 2:1 mux, so the selection is an AND-OR cell with its own inverter.
  INVx1_ASAP7_75t_L u_select_inv (
    .A(scan_mode),
    .Y(scan_mode_n)
  );

  AO22x2_ASAP7_75t_L u_clock_select (
    .A1(clk),
    .A2(scan_mode),
    .B1(pclk),
    .B2(scan_mode_n),
    .Y (pclk_int)
  );

endmodule
