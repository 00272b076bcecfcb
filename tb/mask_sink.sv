`timescale 1ns/1ps

module mask_sink (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tvalid,
  output logic         tready,
  input  logic [127:0] tdata,
  input  logic         tlast
);

  typedef struct {
    logic [127:0] data;
    int           frame;                // label for messages
    int           beat;
  } beat_t;

  beat_t   expected[$];
  int      ready_percent = 100;         // 0 holds tready low
  bit      discard = 0;                 // beats are taken and ignored while set
  int      errors = 0;
  int      checks = 0;
  int      compared = 0;                // beats compared with the model
  int      frames = 0;                  // complete frames checked
  longint  beats = 0;
  longint  cycle = 0;
  realtime last_frame_time = 0;
  realtime max_interval = 0;            // between consecutive tlast beats while measuring
  bit      measuring = 0;
  int      intervals = 0;
  realtime valid_rise_time = 0;         // edge at which tvalid last rose
  bit      valid_before = 0;

  logic         held_valid = 0;
  logic [128:0] held_beat;
  int           reset_edges = 0;

  int      drain_requests = 0;
  int      drain_served = 0;
  int      drain_limit = 0;             // cycles
  string   drain_what;

  initial begin
    tready = 1;
    discard = 1;                        // until the power-on reset has acted
  end

  task automatic expect_beat(input logic [127:0] data, input int frame, input int beat);
    beat_t entry;
    entry.data = data;
    entry.frame = frame;
    entry.beat = beat;
    expected.push_back(entry);
  endtask

  function automatic void flush();
    expected.delete();
  endfunction

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL mask cycle %0d time %0t: %s", cycle, $realtime, text);
  endfunction

  always @(posedge clk) begin
    beat_t entry;
    cycle++;
    reset_edges = (rst_n === 1'b1) ? reset_edges + 1 : 0;
    if (tvalid === 1'b1 && !valid_before) valid_rise_time = $realtime;
    valid_before = (tvalid === 1'b1);

    // AXI: a valid beat stays valid and stable until it is taken
    if (held_valid && reset_edges > 4) begin
      checks++;
      if (tvalid !== 1'b1 || {tlast, tdata} !== held_beat)
        fail("mask beat changed or was withdrawn before it was taken");
    end

    if (tvalid === 1'b1 && tready === 1'b1) begin
      beats++;
      if (!discard) begin
        if (expected.size() == 0) begin
          fail($sformatf("unexpected mask beat %h", tdata));
        end else begin
          entry = expected.pop_front();
          checks++;
          compared++;
          if (tdata !== entry.data)
            fail($sformatf("frame %0d beat %0d: got %h expected %h", entry.frame, entry.beat, tdata, entry.data));
          if (tlast !== (entry.beat == 15))
            fail($sformatf("frame %0d beat %0d: tlast %b", entry.frame, entry.beat, tlast));
          if (entry.beat == 15) begin
            frames++;
            if (measuring && last_frame_time > 0) begin
              intervals++;
              if ($realtime - last_frame_time > max_interval) max_interval = $realtime - last_frame_time;
            end
            last_frame_time = $realtime;
          end
        end
      end
      held_valid = 0;
    end else begin
      held_valid = (tvalid === 1'b1);
      held_beat = {tlast, tdata};
    end

    if (ready_percent >= 100) tready <= 1;
    else if (ready_percent <= 0) tready <= 0;
    else tready <= ($urandom_range(99) < ready_percent);
  end

  // waits until every expected beat arrived
  always begin
    int waited;
    wait (drain_requests != drain_served);
    waited = 0;
    while (expected.size() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > drain_limit) begin
        fail($sformatf("%s: %0d mask beats still expected after %0d cycles", drain_what, expected.size(), drain_limit));
        flush();
        break;
      end
    end
    drain_served++;
  end

endmodule
