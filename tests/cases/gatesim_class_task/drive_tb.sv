`timescale 1ns/1ps

module drive_tb;

  logic clk = 0;
  logic y;
  logic high_gate;
  logic low_gate;

  initial forever #0.476 clk = ~clk;

  // PINS
`ifdef DRIVE_ASSIGN
  logic mode_request = 0;
  logic pin_n_request = 1;
  wire  mode;
  wire  pin_n;
  assign mode = mode_request;
  assign pin_n = pin_n_request;
`elsif DRIVE_PROCESS
  logic mode_request = 0;
  logic pin_n_request = 1;
  logic mode = 0;
  logic pin_n = 1;
  always begin
    wait (mode !== mode_request || pin_n !== pin_n_request);
    mode = mode_request;
    pin_n = pin_n_request;
  end
`else
  logic mode = 0;
  logic pin_n = 1;
`endif

  and_gate dut (
    .a(mode),
    .b(pin_n),
    .y(y)
  );

  // Two readers that also see the clock keep y a net of its own, as in the netlist.
  assign high_gate = y & clk;
  assign low_gate = ~y & clk;

  // DRIVE
`ifdef DRIVE_MODULE
  task automatic drive();
    @(negedge clk);
    mode = 1;
    #0.119;
    pin_n = 0;
    @(posedge clk);
    #0.119;
  endtask
`else
  class steps;
    static task automatic drive();
      @(negedge clk);
`ifdef DRIVE_CLASS
      mode = 1;
      #0.119;
      pin_n = 0;
`else
      mode_request = 1;
      #0.119;
      pin_n_request = 0;
`endif
      @(posedge clk);
      #0.119;
    endtask
  endclass
`endif

  // CHECK
  initial begin
    repeat (4) @(posedge clk);
`ifdef DRIVE_MODULE
    drive();
`else
    steps::drive();
`endif
    $display("mode %b pin_n %b y %b high_gate %b low_gate %b", mode, pin_n, y, high_gate, low_gate);
    if (y === 1'b1 && high_gate === 1'b1 && low_gate === 1'b0) $display("CASE PASS");
    else $display("CASE FAIL");
    $finish;
  end

endmodule
