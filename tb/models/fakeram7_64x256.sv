// Behavioural model of the 64x256 memory macro for simulation.
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [64];

  // A write replaces the word, and a read in the same cycle returns the old word.
  // An unknown enable or address corrupts the array, and a clock edge without ce leaves the output unknown.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if ($isunknown(we_in) || (we_in && $isunknown(addr_in))) begin
        for (int word = 0; word < 64; word++) begin
          memory[word] <= 'x;
        end
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
