`timescale 1ns/1ps

module axis_source (
  input  logic         clk,
  output logic         tvalid,
  input  logic         tready,
  output logic [127:0] tdata,
  output logic         tlast
);

  logic [128:0] pending[$];             // {last, data}
  int      gap_percent = 0;             // idle cycles inserted between beats
  longint  accepted = 0;
  realtime last_accept_time = 0;
  realtime first_accept_time = 0;       // first beat taken since mark()
  bit      first_seen = 0;

  int      errors = 0;
  int      drain_requests = 0;
  int      drain_served = 0;
  int      drain_limit = 0;             // cycles
  string   drain_what;

  initial begin
    tvalid = 0;
    tdata = '0;
    tlast = 0;
  end

  task automatic push(input logic [127:0] data, input bit last);
    pending.push_back({last, data});
  endtask

  function automatic int queued();
    return pending.size() + (tvalid ? 1 : 0);
  endfunction

  function automatic void mark();
    first_seen = 0;
    first_accept_time = 0;
  endfunction

  // Drops beats not yet offered; an offered beat stays valid until it is taken.
  function automatic void drop_queued();
    pending.delete();
  endfunction

  always @(posedge clk) begin
    logic [128:0] beat;
    bit busy;
    busy = tvalid;
    if (tvalid === 1'b1 && tready === 1'b1) begin
      accepted++;
      last_accept_time = $realtime;
      if (!first_seen) begin
        first_seen = 1;
        first_accept_time = $realtime;
      end
      busy = 0;
    end
    if (!busy) begin
      if (pending.size() != 0 && ($urandom_range(99) >= gap_percent)) begin
        beat = pending.pop_front();
        tvalid <= 1;
        tdata <= beat[127:0];
        tlast <= beat[128];
      end else begin
        tvalid <= 0;
        tlast <= 0;
      end
    end
  end

  // waits until every pushed beat was taken
  always begin
    int waited;
    wait (drain_requests != drain_served);
    waited = 0;
    while (queued() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > drain_limit) begin
        errors++;
        $display("BENCH FAIL stream time %0t: %s: %0d beats still waiting after %0d cycles", $realtime, drain_what,
                 queued(), drain_limit);
        break;
      end
    end
    @(posedge clk);
    drain_served++;
  end

endmodule
