// Metal-programmable revision field, one pair of tie cells a bit.
module revision_ties #(
  parameter logic [7:0] REVISION = 8'h00
) (
  output logic [7:0] revision
);

  // Both ties of a pair stay in the base layers, and only the one that REVISION selects is
  // wired out. A metal-only change moves that wire to the other tie of the pair.
  for (genvar i = 0; i < 8; i++) begin : g_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_L u_high (
      .H(high)
    );

    TIELOx1_ASAP7_75t_L u_low (
      .L(low)
    );

    assign revision[i] = REVISION[i] ? high : low;
  end

endmodule
