`timescale 1ns/1ps
// The FP32 adder alone against the model's sums, one vector a cycle.
module sim_fp32_adder_tb;

  localparam int MAX_VECTORS = 16384;

  logic        clk = 1'b0;
  logic [30:0] a = '0;
  logic [30:0] b = '0;
  wire  [30:0] sum;

  logic [95:0] vectors [MAX_VECTORS];
  string       file;
  int          count;
  int          errors = 0;

  fp32_adder dut (
    .clk(clk),
    .a  (a),
    .b  (b),
    .sum(sum)
  );

  always #1ns clk = !clk;

  // The sum follows the stage-one registers, so it is read just after the edge that takes a and b.
  initial begin
    if (!$value$plusargs("vectors=%s", file)) file = "vectors.hex";
    if (!$value$plusargs("count=%d", count)) count = 0;
    if (count < 1 || count > MAX_VECTORS) begin
      $display("FP32 ADDER FAIL count %0d is outside 1 to %0d", count, MAX_VECTORS);
      $finish;
    end
    $readmemh(file, vectors, 0, count - 1);

    for (int index = 0; index < count; index++) begin
      @(negedge clk);
      a = vectors[index][94:64];
      b = vectors[index][62:32];
      @(posedge clk);
      #0.1ns;
      if ($isunknown(vectors[index]) || sum !== vectors[index][30:0]) begin
        errors++;
        if (errors <= 10) begin
          $display("FP32 ADDER FAIL vector %0d: %h + %h gives %h, the model %h", index, a, b, sum,
                   vectors[index][30:0]);
        end
      end
    end

    if (errors == 0) $display("FP32 ADDER PASS %0d vectors", count);
    else $display("FP32 ADDER FAIL %0d of %0d vectors", errors, count);
    $finish;
  end

endmodule
