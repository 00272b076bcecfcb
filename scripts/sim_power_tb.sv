`timescale 1ns/1ps
// Activity of the routed netlist in one power window, frames back to back or one of the idle cases. With
// RTL_GATING_CHECK, on the RTL, the edges of two gated clocks in the window are checked instead.
module sim_power_tb;

  localparam realtime CLK_HALF = 0.476ns;
  localparam realtime PCLK_HALF = 5ns;
  localparam realtime RESET_LENGTH = 100ns;
  localparam int IMAGE_PAIRS = 1536;
  localparam int MAX_FRAMES = 72;
  localparam int FRAME_LIMIT = 1800;

  localparam logic [11:0] CTRL_ADDR = 12'h004;
  localparam logic [11:0] STATUS_ADDR = 12'h00C;
  localparam logic [11:0] ERRORS_ADDR = 12'h010;
  localparam logic [11:0] FRAME_COUNT_ADDR = 12'h014;
  localparam logic [11:0] WLOAD_ADDR_ADDR = 12'h018;
  localparam logic [11:0] WLOAD_WORDS_ADDR = 12'h01C;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic         feat_tvalid = 1'b0;
  logic [127:0] feat_tdata = '0;
  logic         feat_tlast = 1'b0;
  wire          feat_tready;
  wire          mask_tvalid;
  wire  [127:0] mask_tdata;
  wire          mask_tlast;
  logic         mask_tready = 1'b1;
  logic         wload_tvalid = 1'b0;
  logic [127:0] wload_tdata = '0;
  logic         wload_tlast = 1'b0;
  wire          wload_tready;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [15:0]  scan_out;

  penticton dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'h0000),
    .scan_out    (scan_out),
    .feat_tvalid (feat_tvalid),
    .feat_tdata  (feat_tdata),
    .feat_tlast  (feat_tlast),
    .feat_tready (feat_tready),
    .mask_tvalid (mask_tvalid),
    .mask_tdata  (mask_tdata),
    .mask_tlast  (mask_tlast),
    .mask_tready (mask_tready),
    .wload_tvalid(wload_tvalid),
    .wload_tdata (wload_tdata),
    .wload_tlast (wload_tlast),
    .wload_tready(wload_tready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // CLOCKS
  // clk at the signed-off 0.952 ns, pclk at 10 ns, both free-running through every window.
  always #CLK_HALF clk = !clk;
  always #PCLK_HALF pclk = !pclk;

  // CASE DATA
  logic [511:0] image [IMAGE_PAIRS];
  logic [127:0] features [8 * MAX_FRAMES];
  logic [127:0] masks [16 * MAX_FRAMES];
  string        case_dir;
  string        window;
  string        vcd_file;
  int           window_start_frame;
  int           window_frames;
  int           idle_gap;
  int           idle_cycles;
  int           frames_to_send;
  int           frames_masked;
  logic [7:0]   status_expected;
  int           errors = 0;
  realtime      last_activity = 0;
  bit           features_sent = 1'b0;

  task automatic fail(input string text);
    $display("POWER BENCH FAIL time %0t: %s", $time, text);
    errors++;
  endtask

  // MASK SINK
  // Every beat is compared with the model's mask, and the time of each frame's last beat kept.
  int      mask_beats = 0;
  int      masks_done = 0;
  realtime last_mask_time [MAX_FRAMES];
  longint  clk_cycles = 0;

  always @(posedge clk) clk_cycles <= clk_cycles + 1;

`ifdef RTL_GATING_CHECK
  // GATED CLOCKS
  // On the RTL the gated clocks keep their names. The accumulators take one edge for each column and
  // P x V cycle of the schedule, its 1,536 MAC cycles less the 64 of the scores, which use the trees.
  // They are counted from the enable to the last mask, so that every frame counted has finished.
  localparam int ACC_CYCLES_PER_FRAME = 1536 - 64;

  int root_edges = 0;
  int acc_edges = 0;
  bit counting = 1'b0;
  bit counting_acc = 1'b0;

  always @(posedge dut.core_clk) begin
    if (counting) root_edges++;
  end

  always @(posedge dut.u_datapath.u_lane_array.acc_clk) begin
    if (counting_acc) acc_edges++;
  end
`endif

  always @(posedge clk) begin
    if (rst_n && mask_tvalid && mask_tready) begin
      if (mask_tdata !== masks[mask_beats]) begin
        fail($sformatf("mask beat %0d reads %h, the model gives %h", mask_beats, mask_tdata, masks[mask_beats]));
      end
      if (mask_tlast !== (mask_beats % 16 == 15)) fail($sformatf("mask_tlast wrong on beat %0d", mask_beats));
      last_activity = $realtime;
      if (mask_beats % 16 == 15) begin
        last_mask_time[masks_done] = $realtime;
        masks_done++;
      end
      mask_beats++;
    end
  end

  // APB
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1) break;
      waits++;
      if (waits > 64) begin
        fail($sformatf("APB access to %h gets no apb_pready", address));
        break;
      end
    end
    read_data = apb_prdata;
    if (apb_pslverr !== 1'b0) fail($sformatf("APB access to %h returns apb_pslverr", address));
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    last_activity = $realtime;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    apb_access(1'b1, address, data, ignored);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, '0, data);
  endtask

  // STREAM SOURCES
  task automatic wload_send_image();
    for (int pair = 0; pair < IMAGE_PAIRS; pair++) begin
      for (int beat = 0; beat < 4; beat++) begin
        @(negedge clk);
        wload_tvalid = 1'b1;
        wload_tdata = image[pair][128 * beat +: 128];
        wload_tlast = pair == IMAGE_PAIRS - 1 && beat == 3;
        do @(posedge clk); while (wload_tready !== 1'b1);
      end
    end
    @(negedge clk);
    wload_tvalid = 1'b0;
    wload_tlast = 1'b0;
  endtask

  task automatic feat_send_beats(input int first, input int count);
    for (int beat = first; beat < first + count; beat++) begin
      @(negedge clk);
      feat_tvalid = 1'b1;
      feat_tdata = features[beat];
      feat_tlast = beat % 8 == 7;
      do @(posedge clk); while (feat_tready !== 1'b1);
      last_activity = $realtime;
    end
    @(negedge clk);
    feat_tvalid = 1'b0;
    feat_tlast = 1'b0;
  endtask

  task automatic feat_send_frames(input int count);
    feat_send_beats(0, 8 * count);
    features_sent = 1'b1;
  endtask

  task automatic wait_masks(input int count);
    longint start;
    start = clk_cycles;
    while (masks_done < count) begin
      @(posedge clk);
      if (clk_cycles - start > 200 * FRAME_LIMIT) begin
        fail($sformatf("%0d of %0d mask frames after %0d cycles", masks_done, count, clk_cycles - start));
        break;
      end
    end
  endtask

  // WINDOW
  task automatic dump_start();
`ifdef RTL_GATING_CHECK
    counting = 1'b1;
`else
    $dumpfile(vcd_file);
    $dumpvars(2, dut);
`endif
    $display("POWER WINDOW %s start %0t", window, $time);
  endtask

  task automatic dump_stop(input realtime start_time);
`ifdef RTL_GATING_CHECK
    counting = 1'b0;
    if (window == "frame") begin
      counting_acc = 1'b0;
      $display("POWER ACC_EDGES %0d in %0d frames", acc_edges, masks_done);
      if (masks_done != frames_to_send || acc_edges != frames_to_send * ACC_CYCLES_PER_FRAME) begin
        fail($sformatf("the accumulators took %0d clock edges in %0d frames, not %0d", acc_edges, masks_done,
                       frames_to_send * ACC_CYCLES_PER_FRAME));
      end
    end else begin
      $display("POWER ROOT_EDGES %0d in %0d cycles", root_edges, idle_cycles);
      if (root_edges != 0) fail($sformatf("the root gate passed %0d clock edges in the idle window", root_edges));
    end
`else
    $dumpflush;
`endif
    $display("POWER WINDOW %s end %0t length_ns %0.3f", window, $time, ($realtime - start_time));
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] data;
    realtime start_time;

    if (!$value$plusargs("case=%s", case_dir)) case_dir = "tests/cases/workload";
    if (!$value$plusargs("window=%s", window)) window = "idle";
    if (!$value$plusargs("vcd=%s", vcd_file)) vcd_file = "power.vcd";
    if (!$value$plusargs("window_start_frame=%d", window_start_frame)) window_start_frame = 1;
    if (!$value$plusargs("window_frames=%d", window_frames)) window_frames = 4;
    if (!$value$plusargs("idle_gap=%d", idle_gap)) idle_gap = 256;
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) idle_cycles = 2304;
    $readmemh({case_dir, "/image.hex"}, image);
    $readmemh({case_dir, "/features.hex"}, features);
    $readmemh({case_dir, "/masks.hex"}, masks);
    // window cases
    // feat_tready is low while ENABLE is 0, so idle_waiting buffers its last frame while the frame
    // before it runs and clears ENABLE before that frame ends.
    case (window)
      "frame":        frames_to_send = window_start_frame + window_frames + 1;
      "idle":         frames_to_send = window_start_frame + 1;
      "idle_partial": frames_to_send = window_start_frame + 1;
      "idle_waiting": frames_to_send = window_start_frame + 2;
      "idle_armed":   frames_to_send = window_start_frame + 1;
      default: begin
        fail({"unknown window ", window});
        $finish;
      end
    endcase
    frames_masked = window == "idle_waiting" ? frames_to_send - 1 : frames_to_send;
    status_expected = window == "idle" ? 8'h01 : window == "idle_armed" ? 8'h08 : 8'h00;
    if (frames_to_send + 1 > MAX_FRAMES) begin
      fail($sformatf("the window needs %0d frames, the case holds at most %0d", frames_to_send + 1, MAX_FRAMES));
      $finish;
    end

    // resets, weight image, enable
    #(RESET_LENGTH);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (20) @(posedge pclk);
    apb_write(WLOAD_ADDR_ADDR, 32'd0);
    wload_send_image();
    apb_read(WLOAD_WORDS_ADDR, data);
    if (data !== IMAGE_PAIRS) fail($sformatf("WLOAD_WORDS reads %0d after the image", data));
`ifdef RTL_GATING_CHECK
    counting_acc = 1'b1;
`endif
    apb_write(CTRL_ADDR, 32'd1);

    // frames back to back
    fork
      feat_send_frames(frames_to_send);
    join_none

    if (window == "frame") begin
      wait_masks(window_start_frame + 1);
      start_time = $realtime;
      dump_start();
      wait_masks(window_start_frame + window_frames + 1);
      dump_stop(start_time);
      $display("POWER FRAMES %0d", window_frames);
      for (int frame = window_start_frame + 1; frame <= window_start_frame + window_frames; frame++) begin
        $display("POWER FRAME_INTERVAL %0d cycles %0.0f", frame,
                 (last_mask_time[frame] - last_mask_time[frame - 1]) / (2 * CLK_HALF));
      end
    end else begin
      // idle case set-up
      if (window == "idle_waiting") begin
        wait (features_sent);
        if (masks_done != window_start_frame) begin
          fail($sformatf("the last frame was buffered with %0d masks done, not during frame %0d", masks_done,
                         window_start_frame));
        end
        apb_write(CTRL_ADDR, 32'd0);
      end
      wait_masks(frames_masked);
      if (window == "idle_partial") begin
        feat_send_beats(8 * frames_to_send, 4);
        apb_write(CTRL_ADDR, 32'd0);
      end
      if (window == "idle_armed") begin
        apb_write(CTRL_ADDR, 32'd0);
        apb_write(WLOAD_ADDR_ADDR, 32'd0);
      end

      // state before the window
      apb_read(ERRORS_ADDR, data);
      if (data !== 32'd0) fail($sformatf("ERRORS reads %h", data));
      apb_read(FRAME_COUNT_ADDR, data);
      if (data !== masks_done) fail($sformatf("FRAME_COUNT reads %0d, %0d masks seen", data, masks_done));
      apb_read(STATUS_ADDR, data);
      if (data[7:0] !== status_expected) fail($sformatf("STATUS reads %h, expected %h in bits 7:0", data, status_expected));
      repeat (idle_gap) @(posedge clk);

      // bad inputs for the power check
`ifdef HOLD_ROOT_GATE_OPEN
      force dut.\u_core_gate.u_icg .ENA = 1'b1;
`endif
`ifdef HOLD_FRAME_GATE_OPEN
      force dut.\u_datapath.u_frame_gate.u_icg .ENA = 1'b1;
`endif

      $display("POWER IDLE_GAP cycles %0.0f", ($realtime - last_activity) / (2 * CLK_HALF));
      start_time = $realtime;
      dump_start();
      repeat (idle_cycles) @(posedge clk);
      dump_stop(start_time);
      if (mask_beats != 16 * frames_masked) fail($sformatf("%0d mask beats during idle", mask_beats - 16 * frames_masked));
    end

    // The window ends the run, so that nothing after it enters the activity file.
    if (errors == 0) $display("POWER BENCH PASS %s", window);
    else $display("POWER BENCH FAIL %s: %0d errors", window, errors);
    $finish;
  end

endmodule
