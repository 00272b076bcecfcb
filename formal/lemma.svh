// A lemma is asserted where it is proved and assumed in the proofs that rest on it.
`ifndef LEMMA
`define LEMMA(label, expression) \
  if (ASSUMED) assume (expression); \
  else label: assert (expression);
`endif
