`timescale 1ns/1ps

module apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  int      timeout_cycles = 4000;
  int      transfers = 0;
  int      errors = 0;
  int      checks = 0;
  realtime setup_time = 0;              // setup phase edge of the last transfer
  realtime done_time = 0;               // completing edge of the last transfer
  int      wait_states = 0;             // access-phase edges with pready low, last transfer
  bit      last_write = 0;
  logic [11:0] last_address = '0;
  bit      last_slverr = 0;
  bit      last_completed = 0;
  event    transfer_done;

  // One request at a time, served by the process below so that each call site stays small.
  bit          request_write = 0;
  logic [11:0] request_address;
  logic [31:0] request_wdata;
  logic [31:0] request_mask;            // bits compared with request_value; 0 compares nothing
  logic [31:0] request_value;
  bit          request_slverr = 0;      // pslverr expected
  bit          request_poll = 0;        // repeat the read until it matches
  realtime     request_limit_ns = 4000.0;
  string       request_what;
  int          requests = 0;
  int          served = 0;
  logic [31:0] result;
  realtime     unmatched_setup_time = 0; // setup edge of the last poll read that did not match

  initial begin
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = '0;
    pwdata = '0;
  end

  // Drives the setup phase at once, so a call made before an edge uses that edge. Outputs
  // change 1 ns after an edge. A transfer is abandoned when presetn falls, as a master in
  // the same reset would.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit slverr, output bit completed);
    int waited;
    completed = 0;
    slverr = 0;
    rdata = '0;
    waited = 0;
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = address;
    pwdata = wdata;
    @(posedge pclk);
    setup_time = $realtime;
    if (presetn === 1'b1) begin
      #1;
      penable = 1;
      forever begin
        @(posedge pclk);
        if (presetn !== 1'b1) break;
        if (pready === 1'b1) begin
          rdata = prdata;
          slverr = pslverr;
          completed = 1;
          break;
        end
        waited++;
        if (waited > timeout_cycles) break;
      end
    end
    done_time = $realtime;
    wait_states = waited;
    last_write = write;
    last_address = address;
    last_slverr = slverr;
    last_completed = completed;
    -> transfer_done;
    #1;
    psel = 0;
    penable = 0;
    transfers++;
  endtask

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL apb time %0t: %s", $realtime, text);
  endfunction

  always begin
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    realtime start;
    wait (requests != served);
    start = $realtime;
    unmatched_setup_time = 0;
    forever begin
      transfer(request_write, request_address, request_wdata, rdata, slverr, completed);
      result = rdata;
      if (!request_poll || !completed || slverr !== request_slverr) break;
      if ((rdata & request_mask) === (request_value & request_mask)) break;
      unmatched_setup_time = setup_time;
      if ($realtime - start > request_limit_ns) break;
    end
    checks++;
    if (!completed) begin
      fail($sformatf("%s: %s of 0x%03h did not complete", request_what, request_write ? "write" : "read",
                     request_address));
    end else if (slverr !== request_slverr) begin
      fail($sformatf("%s: pslverr %b on %s of 0x%03h", request_what, slverr, request_write ? "write" : "read",
                     request_address));
    end else if ((rdata & request_mask) !== (request_value & request_mask)) begin
      fail($sformatf("%s: 0x%03h reads %h, expected %h under mask %h%s", request_what, request_address, rdata,
                     request_value, request_mask, request_poll ? " (polled)" : ""));
    end
    served++;
  end

endmodule
