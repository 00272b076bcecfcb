`timescale 1ns/1ps

module penticton_tb;

  // REGISTER MAP
  localparam logic [11:0] ID_ADDR           = 12'h000;
  localparam logic [11:0] CTRL_ADDR         = 12'h004;
  localparam logic [11:0] COMMAND_ADDR      = 12'h008;
  localparam logic [11:0] STATUS_ADDR       = 12'h00C;
  localparam logic [11:0] ERRORS_ADDR       = 12'h010;
  localparam logic [11:0] FRAME_COUNT_ADDR  = 12'h014;
  localparam logic [11:0] WLOAD_ADDR_ADDR   = 12'h018;
  localparam logic [11:0] WLOAD_WORDS_ADDR  = 12'h01C;
  localparam logic [11:0] FRAME_CYCLES_ADDR = 12'h020;

  // ID FIELDS
  // Taken from the design's package, so a new base or metal revision needs no edit here. The
  // REVISION bits still come from the tie pairs, and a pair wired to the wrong tie reads apart.
  localparam logic [31:0] ID_VALUE          = {penticton_pkg::DEVICE_ID, penticton_pkg::METAL_REVISION};

  localparam int ST_ENABLED        = 0;
  localparam int ST_FRAME_BUSY     = 1;
  localparam int ST_LOAD_OPEN      = 2;
  localparam int ST_LOAD_ARMED     = 3;
  localparam int ST_CLEAR_PENDING  = 4;
  localparam int ST_CONFIG_PENDING = 5;
  localparam int ST_CORE_RESET     = 6;
  localparam int ST_MASK_PENDING   = 7;

  localparam logic [3:0] ERR_FEAT_FRAME    = 4'h1;
  localparam logic [3:0] ERR_WLOAD_DROPPED = 4'h2;
  localparam logic [3:0] ERR_WLOAD_PARTIAL = 4'h4;
  localparam logic [3:0] ERR_WLOAD_RANGE   = 4'h8;

  // CASE STORAGE
  localparam int CASES       = 4;
  localparam int MAX_FRAMES  = 128;
  localparam int IMAGE_BEATS = 6144;
  localparam int IMAGE_PAIRS = 1536;
  localparam int WORKLOAD    = 0;
  localparam int CLEAR_CASE  = 1;
  localparam int LARGE_BIAS  = 2;
  localparam int RESET_CASE  = 3;

  localparam int RESET_NS    = 60;      // minimum length of either reset
  localparam int FRAME_LIMIT = 1800;    // cycles between the last mask beats of consecutive frames

  logic [511:0] image_mem   [0:CASES*IMAGE_PAIRS-1];
  logic [127:0] feature_mem [0:CASES*MAX_FRAMES*8-1];
  logic [127:0] mask_mem    [0:CASES*MAX_FRAMES*16-1];
  logic [3:0]   zero_mem    [0:CASES*MAX_FRAMES-1];
  logic [31:0]  frame_word  [0:0];
  int           case_frames [CASES];
  string        case_names  [CASES] = '{"workload", "clear", "large_bias", "reset"};

  // CLOCKS AND RESETS
  realtime clk_period = 0.952;
  realtime pclk_period = 10.0;
  realtime pclk_phase = 0;
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;                      // as the steps drive it, see PIN DRIVERS
  logic presetn = 0;
  longint cycle = 0;
  bit clocks_running = 0;

  // DUT PORTS
  logic         feat_tvalid;
  logic         feat_tready;
  logic [127:0] feat_tdata;
  logic         feat_tlast;
  logic         mask_tvalid;
  logic         mask_tready;
  logic [127:0] mask_tdata;
  logic         mask_tlast;
  logic         wload_tvalid;
  logic         wload_tready;
  logic [127:0] wload_tdata;
  logic         wload_tlast;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 0;
  logic         scan_mode = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // PIN DRIVERS
  // The steps set the variables above from inside a class, and the simulator of the gate-level
  // runs does not evaluate a gate again when only a class has written its inputs. This process
  // copies them to the pins in the same time step, so every pin has a writer at module scope.
  logic         rst_n_pin = 0;
  logic         presetn_pin = 0;
  logic         scan_en_pin = 0;
  logic         scan_mode_pin = 0;
  logic [15:0]  scan_in_pin = '0;

  always begin
    wait ({rst_n_pin, presetn_pin, scan_en_pin, scan_mode_pin, scan_in_pin} !==
          {rst_n, presetn, scan_en, scan_mode, scan_in});
    {rst_n_pin, presetn_pin, scan_en_pin, scan_mode_pin, scan_in_pin} = {rst_n, presetn, scan_en, scan_mode, scan_in};
  end

  penticton dut (
    .clk          (clk),
    .rst_n        (rst_n_pin),
    .pclk         (pclk),
    .presetn      (presetn_pin),
    .feat_tvalid  (feat_tvalid),
    .feat_tlast   (feat_tlast),
    .feat_tready  (feat_tready),
    .feat_tdata   (feat_tdata),
    .mask_tvalid  (mask_tvalid),
    .mask_tlast   (mask_tlast),
    .mask_tready  (mask_tready),
    .mask_tdata   (mask_tdata),
    .wload_tvalid (wload_tvalid),
    .wload_tlast  (wload_tlast),
    .wload_tready (wload_tready),
    .wload_tdata  (wload_tdata),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en_pin),
    .scan_mode    (scan_mode_pin),
    .scan_in      (scan_in_pin),
    .scan_out     (scan_out)
  );

  apb_master u_apb (
    .pclk    (pclk),
    .presetn (presetn_pin),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  axis_source u_feat (
    .clk    (clk),
    .tvalid (feat_tvalid),
    .tready (feat_tready),
    .tdata  (feat_tdata),
    .tlast  (feat_tlast)
  );

  axis_source u_wload (
    .clk    (clk),
    .tvalid (wload_tvalid),
    .tready (wload_tready),
    .tdata  (wload_tdata),
    .tlast  (wload_tlast)
  );

  mask_sink u_mask (
    .clk    (clk),
    .rst_n  (rst_n_pin),
    .tvalid (mask_tvalid),
    .tready (mask_tready),
    .tdata  (mask_tdata),
    .tlast  (mask_tlast)
  );

  initial begin
    int seed;
    string name;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.952;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    seed = 0;
    foreach (name[index]) seed += name[index] * (index + 1);
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    pclk_phase = 1.7320508 + 0.6180339 * (seed % 13);
    clocks_running = 1;
    fork
      forever begin
        #(clk_period / 2.0) clk = ~clk;
      end
      begin
        #(pclk_phase);
        forever begin
          #(pclk_period / 2.0) pclk = ~pclk;
        end
      end
    join_none
  end

  always @(posedge clk) cycle++;

  // BOOKKEEPING
  int errors = 0;
  int checks = 0;
  int monitor_checks = 0;
  string test_name;

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL cycle %0d time %0t: %s", cycle, $realtime, text);
  endfunction

  function automatic void check(input bit condition, input string text);
    checks++;
    if (!condition) fail(text);
  endfunction

  function automatic void note(input string text);
    $display("[%0t] %s", $realtime, text);
  endfunction

  // RESET MONITORS
  // Every ready and valid output is low from the third clk edge after rst_n falls, the first
  // edge at which the logic behind it is in reset, until the pin rises. presetn reaches the
  // core through a sync_cell and one register, so its ports close from the fourth edge.
  // feat_tready and wload_tready then stay low for at least 10 ns after either release,
  // because the resend needs the pclk side to see the release first.
  int      core_reset_edges = 0;
  int      apb_reset_edges_clk = 0;
  int      apb_reset_edges = 0;
  realtime core_release_time = -1000.0;
  realtime apb_release_time = -1000.0;
  realtime first_accept_after_release = 0;
  bit      accept_seen_after_release = 0;

  always @(posedge rst_n_pin) begin
    core_release_time = $realtime;
    accept_seen_after_release = 0;
  end
  always @(posedge presetn_pin) begin
    apb_release_time = $realtime;
    accept_seen_after_release = 0;
  end

  always @(posedge clk) begin
    bit feat_accept;
    bit wload_accept;
    bit mask_accept;
    feat_accept = (feat_tvalid === 1'b1) && (feat_tready === 1'b1);
    wload_accept = (wload_tvalid === 1'b1) && (wload_tready === 1'b1);
    mask_accept = (mask_tvalid === 1'b1) && (mask_tready === 1'b1);
    core_reset_edges = (rst_n_pin === 1'b0) ? core_reset_edges + 1 : 0;
    apb_reset_edges_clk = (presetn_pin === 1'b0) ? apb_reset_edges_clk + 1 : 0;

    if (core_reset_edges >= 3) begin
      monitor_checks++;
      if (feat_tready !== 1'b0 || wload_tready !== 1'b0 || mask_tvalid !== 1'b0)
        fail($sformatf("port open during rst_n: feat_tready %b wload_tready %b mask_tvalid %b",
                       feat_tready, wload_tready, mask_tvalid));
    end
    if (apb_reset_edges_clk >= 4 || (presetn_pin === 1'b1 && $realtime - apb_release_time < 10.0) ||
        (rst_n_pin === 1'b1 && $realtime - core_release_time < 10.0)) begin
      monitor_checks++;
      if (feat_accept || wload_accept)
        fail($sformatf("beat accepted while the control values cannot have been resent: feat %b wload %b",
                       feat_accept, wload_accept));
    end
    if (rst_n_pin === 1'b1 && (feat_accept || wload_accept) && !accept_seen_after_release) begin
      accept_seen_after_release = 1;
      first_accept_after_release = $realtime;
    end
  end

  always @(posedge pclk) begin
    apb_reset_edges = (presetn_pin === 1'b0) ? apb_reset_edges + 1 : 0;
    if (apb_reset_edges >= 3) begin
      monitor_checks++;
      if (apb_pready !== 1'b0) fail("apb_pready high during presetn");
    end
  end

  // WAIT STATES
  // While set, every completed transfer is held to its bound in the access timing table. A
  // transfer answered with pslverr is local, whatever its offset. The register side leaves its
  // reset up to 3 pclk edges after presetn rises, so a transfer whose setup phase is on edge k
  // of those may take 3 - k more wait states.
  bit waits_checked = 0;
  int local_waits_least = 1000;
  int local_waits_most = 0;
  int local_accesses = 0;
  int crossing_waits_least = 1000;
  int crossing_waits_most = 0;
  int crossing_accesses = 0;

  function automatic bit crossing_access(input bit write, input logic [11:0] address);
    logic [11:0] offset;
    offset = {address[11:2], 2'b00};
    if (write) return offset == CTRL_ADDR || offset == COMMAND_ADDR || offset == WLOAD_ADDR_ADDR;
    return offset == STATUS_ADDR || offset == FRAME_COUNT_ADDR || offset == WLOAD_WORDS_ADDR ||
           offset == FRAME_CYCLES_ADDR;
  endfunction

  always @(u_apb.transfer_done) begin
    int waits;
    int setup_edge;
    int extra;
    waits = u_apb.wait_states;
    setup_edge = $rtoi((u_apb.setup_time - apb_release_time) / pclk_period) + 1;
    extra = (setup_edge >= 1 && setup_edge < 3) ? 3 - setup_edge : 0;
    if (waits_checked && u_apb.last_completed) begin
      checks++;
      if (!u_apb.last_slverr && crossing_access(u_apb.last_write, u_apb.last_address)) begin
        crossing_accesses++;
        if (waits < crossing_waits_least) crossing_waits_least = waits;
        if (waits > crossing_waits_most) crossing_waits_most = waits;
        if (waits < 1 || waits > 8 + extra)
          fail($sformatf("%s of 0x%03h took %0d wait states, 1 to %0d allowed", u_apb.last_write ? "write" : "read",
                         u_apb.last_address, waits, 8 + extra));
      end else begin
        local_accesses++;
        if (waits < local_waits_least) local_waits_least = waits;
        if (waits > local_waits_most) local_waits_most = waits;
        if (waits < 1 || waits > 1 + extra)
          fail($sformatf("%s of 0x%03h took %0d wait states, %s expected", u_apb.last_write ? "write" : "read",
                         u_apb.last_address, waits, extra == 0 ? "1" : $sformatf("1 to %0d", 1 + extra)));
      end
    end
  end

  // VECTORS
  function automatic int count_lines(input string path);
    int handle;
    int lines;
    string text;
    handle = $fopen(path, "r");
    if (handle == 0) return -1;
    lines = 0;
    while ($fgets(text, handle) != 0) begin
      if (text.len() > 1 && text.substr(0, 1) != "//") lines++;
    end
    $fclose(handle);
    return lines;
  endfunction

  task automatic load_case(input int index, input string root);
    string base;
    int frames;
    base = {root, "/", case_names[index], "/"};
    frame_word[0] = 0;
    if (count_lines({base, "frames.hex"}) == 1) $readmemh({base, "frames.hex"}, frame_word);
    frames = frame_word[0];
    if (frames < 1 || frames > MAX_FRAMES) begin
      fail({"cannot read the frame count in ", base, "frames.hex"});
      case_frames[index] = 0;
      return;
    end
    if (count_lines({base, "zero_before.hex"}) != frames) fail({"wrong line count in ", base, "zero_before.hex"});
    if (count_lines({base, "image.hex"}) != IMAGE_PAIRS) fail({"wrong line count in ", base, "image.hex"});
    if (count_lines({base, "features.hex"}) != 8 * frames) fail({"wrong line count in ", base, "features.hex"});
    if (count_lines({base, "masks.hex"}) != 16 * frames) fail({"wrong line count in ", base, "masks.hex"});
    $readmemh({base, "image.hex"}, image_mem, index * IMAGE_PAIRS, index * IMAGE_PAIRS + IMAGE_PAIRS - 1);
    $readmemh({base, "features.hex"}, feature_mem, index * MAX_FRAMES * 8, index * MAX_FRAMES * 8 + 8 * frames - 1);
    $readmemh({base, "masks.hex"}, mask_mem, index * MAX_FRAMES * 16, index * MAX_FRAMES * 16 + 16 * frames - 1);
    $readmemh({base, "zero_before.hex"}, zero_mem, index * MAX_FRAMES, index * MAX_FRAMES + frames - 1);
    case_frames[index] = frames;
    if (zero_mem[index * MAX_FRAMES] != 1) fail({base, "zero_before.hex does not start from a zero state"});
  endtask

  function automatic logic [127:0] image_beat(input int index, input int pair, input int beat);
    return image_mem[index * IMAGE_PAIRS + pair][128 * beat +: 128];
  endfunction

  function automatic logic [127:0] feature_beat(input int index, input int frame, input int beat);
    return feature_mem[(index * MAX_FRAMES + frame) * 8 + beat];
  endfunction

  function automatic logic [127:0] mask_beat(input int index, input int frame, input int beat);
    return mask_mem[(index * MAX_FRAMES + frame) * 16 + beat];
  endfunction

  function automatic logic [127:0] garbage_beat(input int index, input int pair, input int beat);
    return ~image_beat(index, pair, beat) ^ {4{32'h5A5A_0F0F + pair}};
  endfunction

  // Plays frames first..last back to back, zeroing the state where the case says so.
  int play_requests = 0;
  int play_served = 0;
  int play_index = 0;
  int play_first = 0;
  int play_last = 0;
  bit play_use_reset = 0;

  // Idle stretches and frame times of the idle run
  int last_idle = 0;
  int idle_stretches = 0;
  longint idle_total = 0;
  int idle_least = 0;
  int idle_most = 0;
  int frames_timed = 0;
  int interval_most = 0;
  int last_interval = 0;

  class steps;

    // REGISTER ACCESS
    static task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr);
      bit completed;
      u_apb.transfer(write, address, wdata, rdata, slverr, completed);
      if (!completed) fail($sformatf("APB %s of 0x%03h did not complete", write ? "write" : "read", address));
    endtask

    static task automatic apb_request(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                               input logic [31:0] mask, input logic [31:0] value, input bit slverr, input bit poll,
                               input string what);
      u_apb.request_write = write;
      u_apb.request_address = address;
      u_apb.request_wdata = wdata;
      u_apb.request_mask = mask;
      u_apb.request_value = value;
      u_apb.request_slverr = slverr;
      u_apb.request_poll = poll;
      u_apb.request_what = what;
      u_apb.requests++;
      wait (u_apb.served == u_apb.requests);
    endtask

    static task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
      apb_request(1, address, value, 0, 0, 0, 0, "register write");
    endtask

    static task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
      apb_request(0, address, 0, 0, 0, 0, 0, "register read");
      value = u_apb.result;
    endtask

    static task automatic expect_reg(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                              input string what);
      apb_request(0, address, 0, mask, value, 0, 0, what);
    endtask

    static task automatic read_status(output logic [31:0] value);
      reg_read(STATUS_ADDR, value);
    endtask

    static task automatic expect_errors(input logic [3:0] value, input string what);
      #100;
      apb_request(0, ERRORS_ADDR, 0, 32'hFFFF_FFFF, {28'd0, value}, 0, 0, what);
      reg_write(ERRORS_ADDR, 32'hF);
    endtask

    static task automatic wait_status_bits(input logic [31:0] mask, input logic [31:0] value, input string what);
      apb_request(0, STATUS_ADDR, 0, mask, value, 0, 1, what);
    endtask

    // Polls STATUS until the core is out of reset and the control values were applied. Until
    // then no feature or weight beat may have been taken.
    static task automatic wait_config(input string what);
      wait_status_bits(1 << ST_CORE_RESET | 1 << ST_CONFIG_PENDING, 0, what);
      check(!accept_seen_after_release || first_accept_after_release >= u_apb.unmatched_setup_time,
            {what, ": a beat was taken before a STATUS read that still showed the reset or pending control values"});
    endtask

    // STREAM HELPERS
    static task automatic wait_cycles(input int count);
      repeat (count) @(posedge clk);
    endtask

    static task automatic offer_frame(input int index, input int frame, input bit expect_mask = 1);
      for (int beat = 0; beat < 8; beat++) u_feat.push(feature_beat(index, frame, beat), beat == 7);
      if (expect_mask) begin
        for (int beat = 0; beat < 16; beat++) u_mask.expect_beat(mask_beat(index, frame, beat), frame, beat);
      end
    endtask

    static task automatic wait_masks(input string what, input int limit_cycles = 4000);
      u_mask.drain_limit = limit_cycles;
      u_mask.drain_what = what;
      u_mask.drain_requests++;
      wait (u_mask.drain_served == u_mask.drain_requests);
    endtask

    static task automatic wait_source_empty(input int which, input string what, input int limit_cycles = 20000);
      if (which == 0) begin
        u_feat.drain_limit = limit_cycles;
        u_feat.drain_what = what;
        u_feat.drain_requests++;
        wait (u_feat.drain_served == u_feat.drain_requests);
      end else begin
        u_wload.drain_limit = limit_cycles;
        u_wload.drain_what = what;
        u_wload.drain_requests++;
        wait (u_wload.drain_served == u_wload.drain_requests);
      end
    endtask

    static task automatic push_pairs(input int index, input int first_pair, input int count, input bit garbage = 0,
                              input bit end_packet = 1);
      for (int pair = first_pair; pair < first_pair + count; pair++) begin
        for (int beat = 0; beat < 4; beat++) begin
          u_wload.push(garbage ? garbage_beat(index, pair, beat) : image_beat(index, pair, beat),
                       end_packet && pair == first_pair + count - 1 && beat == 3);
        end
      end
    endtask

    // Arms a load at first_pair and streams the image's word pairs.
    static task automatic load_pairs(input int index, input int first_pair, input int count);
      reg_write(WLOAD_ADDR_ADDR, first_pair);
      push_pairs(index, first_pair, count);
      wait_source_empty(1, "weight load", 8 * count + 2000);
      expect_reg(WLOAD_WORDS_ADDR, 32'hFFF, count, "words after load");
    endtask

    static task automatic play_frames(input int index, input int first, input int last, input bit use_reset = 0);
      play_index = index;
      play_first = first;
      play_last = last;
      play_use_reset = use_reset;
      play_requests++;
      wait (play_served == play_requests);
    endtask

    // RESETS
    static task automatic random_phase();
      @(posedge clk);
      #(clk_period * $urandom_range(50, 950) / 1000.0);
    endtask

    static task automatic core_reset_pulse();
      random_phase();
      rst_n = 0;
      u_mask.discard = 1;
      u_mask.flush();
      #(RESET_NS);
      rst_n = 1;
      u_mask.discard = 0;
    endtask

    static task automatic apb_reset_pulse();
      #($urandom_range(0, 9973) / 1000.0);
      presetn = 0;
      #(RESET_NS);
      presetn = 1;
    endtask

    static task automatic both_reset_pulse(input realtime skew = 0.0);
      random_phase();
      rst_n = 0;
      u_mask.discard = 1;
      u_mask.flush();
      #(skew);
      presetn = 0;
      #(RESET_NS - skew);
      rst_n = 1;
      #(skew);
      presetn = 1;
      u_mask.discard = 0;
    endtask

    static task automatic bring_up();
      logic [31:0] data;
      rst_n = 0;
      presetn = 0;
      #(RESET_NS);
      rst_n = 1;
      presetn = 1;
      u_mask.discard = 0;
      wait_config("power-on");
      expect_reg(ID_ADDR, 32'hFFFF_FFFF, ID_VALUE, "ID after reset");
    endtask

    static task automatic start_case(input int index);
      bring_up();
      load_pairs(index, 0, IMAGE_PAIRS);
      expect_errors(0, "after image load");
      reg_write(CTRL_ADDR, 1);
    endtask

    // TEST: WORKLOAD
    static task automatic test_workload();
      int frames;
      int figure;
      logic [31:0] data;
      frames = case_frames[WORKLOAD];
      start_case(WORKLOAD);
      u_mask.measuring = 1;
      play_frames(WORKLOAD, 0, frames - 1);
      u_mask.measuring = 0;
      figure = $rtoi(u_mask.max_interval / clk_period + 0.5);
      $display("FIGURE frame_cycles %0d", figure);
      check(u_mask.intervals == frames - 1, $sformatf("%0d frame intervals measured, %0d expected", u_mask.intervals, frames - 1));
      check(figure <= FRAME_LIMIT, $sformatf("frame_cycles %0d exceeds %0d", figure, FRAME_LIMIT));
      expect_reg(FRAME_COUNT_ADDR, 32'hFFFF_FFFF, frames, "frames completed");
      reg_read(FRAME_CYCLES_ADDR, data);
      check(data >= 1536 && data <= figure, $sformatf("FRAME_CYCLES %0d outside 1536..%0d", data, figure));
      expect_reg(STATUS_ADDR, 32'h7FFF, (frames > 64 ? 64 : frames) << 8 | 1, "status after workload");
      expect_errors(0, "after workload");
    endtask

    // TEST: LARGE BIAS
    static task automatic test_large_bias();
      int frames;
      frames = case_frames[LARGE_BIAS];
      start_case(LARGE_BIAS);
      play_frames(LARGE_BIAS, 0, frames - 1);
      expect_reg(FRAME_COUNT_ADDR, 32'hFFFF_FFFF, frames, "frames completed");
      expect_errors(0, "after large-bias frames");
    endtask

    // TEST: RING AFTER RESET
    // The case zeroes the state in mid-sequence; here rst_n does it, so the ring holds stale
    // keys and values that the frames after the reset must not use.
    static task automatic test_ring_reset();
      int frames;
      int last_zero;
      frames = case_frames[CLEAR_CASE];
      start_case(CLEAR_CASE);
      play_frames(CLEAR_CASE, 0, frames - 1, 1);
      last_zero = 0;
      for (int frame = 0; frame < frames; frame++) if (zero_mem[CLEAR_CASE * MAX_FRAMES + frame] == 1) last_zero = frame;
      check(last_zero > 0, "the clear case has no zeroing after frame 0");
      expect_reg(FRAME_COUNT_ADDR, 32'hFFFF_FFFF, frames - last_zero, "frames since reset");
      expect_reg(STATUS_ADDR, 32'h7FFF, ((frames - last_zero > 64) ? 64 : frames - last_zero) << 8 | 1, "status at end");
      expect_errors(0, "after ring test");
    endtask

    // TEST: IDLE AND WAKE
    // The streams and APB stay quiet for a stretch before every event, with both clocks running.
    // The readies and mask_tvalid must hold the levels that the state calls for throughout.
    static task automatic idle(input int cycles, input bit feat_ready, input bit mask_valid, input string what);
      longint feat_taken;
      longint wload_taken;
      longint mask_taken;
      int faults;
      string first_fault;
      check(u_feat.queued() == 0 && u_wload.queued() == 0 && apb_psel === 1'b0,
            {what, ": traffic at the start of the idle stretch"});
      feat_taken = u_feat.accepted;
      wload_taken = u_wload.accepted;
      mask_taken = u_mask.beats;
      faults = 0;
      first_fault = "";
      repeat (cycles) begin
        @(posedge clk);
        monitor_checks++;
        if (feat_tready !== feat_ready || wload_tready !== 1'b1 || mask_tvalid !== mask_valid ||
            apb_psel !== 1'b0) begin
          if (faults == 0)
            first_fault = $sformatf("cycle %0d: feat_tready %b wload_tready %b mask_tvalid %b psel %b", cycle,
                                    feat_tready, wload_tready, mask_tvalid, apb_psel);
          faults++;
        end
      end
      check(faults == 0, $sformatf("%s: %0d idle cycles left the expected levels, first at %s", what, faults,
                                   first_fault));
      check(u_feat.accepted == feat_taken && u_wload.accepted == wload_taken && u_mask.beats == mask_taken,
            {what, ": a beat moved while idle"});
      last_idle = cycles;
      if (idle_stretches == 0 || cycles < idle_least) idle_least = cycles;
      if (cycles > idle_most) idle_most = cycles;
      idle_stretches++;
      idle_total += cycles;
    endtask

    static function automatic void wake(input string what, input string result);
      $display("WAKE %s: %0d idle cycles, %s", what, last_idle, result);
    endfunction

    static function automatic string waits();
      return $sformatf("%0d wait states", u_apb.wait_states);
    endfunction

    static function automatic void record_interval(input int interval, input string from, input string what);
      frames_timed++;
      last_interval = interval;
      if (interval > interval_most) interval_most = interval;
      check(interval <= FRAME_LIMIT, $sformatf("%s: last mask beat %0d cycles after %s, at most %0d allowed", what,
                                               interval, from, FRAME_LIMIT));
      $display("FRAME %s: last mask beat %0d cycles after %s", what, interval, from);
    endfunction

    static task automatic timed_frame(input int frame, input string what);
      realtime feature_end;
      offer_frame(WORKLOAD, frame);
      wait_source_empty(0, what);
      feature_end = u_feat.last_accept_time;
      wait_masks(what);
      record_interval($rtoi((u_mask.last_frame_time - feature_end) / clk_period + 0.5), "the last feature beat", what);
    endtask

    // Streams a packet and requires every beat to be taken in consecutive cycles.
    static task automatic full_rate_packet(input int first_pair, input int count, input bit garbage, input string what);
      int span;
      u_wload.mark();
      push_pairs(WORKLOAD, first_pair, count, garbage);
      wait_source_empty(1, what, 4 * count + 200);
      span = $rtoi((u_wload.last_accept_time - u_wload.first_accept_time) / clk_period + 0.5);
      check(span == 4 * count - 1, $sformatf("%s: %0d beats took %0d cycles", what, 4 * count, span + 1));
    endtask

    // Reads ERRORS until the bits show, which must happen by the twelfth pclk cycle after the
    // event, and returns the pclk cycles from the event to the sampling edge of that read.
    static task automatic wait_error_bits(input logic [3:0] bits, input realtime event_time, input string what,
                                          output int latency);
      logic [31:0] data;
      latency = -1;
      forever begin
        reg_read(ERRORS_ADDR, data);
        if (data === {28'd0, bits}) begin
          latency = $rtoi($ceil((u_apb.setup_time + pclk_period - event_time) / pclk_period));
          break;
        end
        if (data !== 0 || u_apb.setup_time + pclk_period > event_time + 12 * pclk_period + 5 * clk_period) begin
          fail($sformatf("%s: ERRORS reads %h %0.1f ns after the event, %h expected", what, data,
                         u_apb.setup_time - event_time, bits));
          break;
        end
      end
    endtask

    static task automatic error_event(input logic [3:0] bits, input realtime event_time, input string what);
      int latency;
      string cleared;
      wait_error_bits(bits, event_time, what, latency);
      reg_write(ERRORS_ADDR, bits);
      cleared = waits();
      expect_reg(ERRORS_ADDR, 32'hFFFF_FFFF, 0, {what, ": ERRORS read right after the clear"});
      wake(what, $sformatf("ERRORS %h read by pclk cycle %0d after the event, cleared with %s, read back %h",
                           bits, latency, cleared, u_apb.result));
    endtask

    static task automatic test_idle_wake();
      logic [31:0] data;
      realtime feature_end;
      realtime release_time;
      longint beats;
      int interval;
      waits_checked = 1;

      // configuration and a first frame
      start_case(WORKLOAD);
      timed_frame(0, "first frame");

      // feature frame
      idle(10000, 1, 0, "before a frame");
      timed_frame(1, "frame after idle");
      wake("feature frame", $sformatf("last mask beat %0d cycles after the last feature beat", last_interval));

      // CTRL write
      idle(6000, 1, 0, "before a CTRL write");
      reg_write(CTRL_ADDR, 0);
      wake("CTRL write", waits());
      expect_reg(STATUS_ADDR, 32'h7FFF, 2 << 8, "STATUS right after ENABLE was cleared");
      check(feat_tready === 1'b0, "feat_tready high after ENABLE was cleared");
      expect_reg(CTRL_ADDR, 32'hFFFF_FFFF, 0, "CTRL after the write");

      // weight load: spoiled pairs, then the image's own, which the next frame uses
      idle(6000, 0, 0, "before a weight load");
      reg_write(WLOAD_ADDR_ADDR, 640);
      wake("weight load", {"WLOAD_ADDR write with ", waits()});
      expect_reg(STATUS_ADDR, 32'h7FFF, 2 << 8 | 1 << ST_LOAD_ARMED, "armed after idle");
      full_rate_packet(640, 16, 1, "spoiling packet");
      expect_reg(WLOAD_WORDS_ADDR, 32'hFFFF_FFFF, 16, "words of the spoiling packet");
      expect_reg(STATUS_ADDR, 32'h7FFF, 2 << 8, "arming cleared by the spoiling packet");
      reg_write(WLOAD_ADDR_ADDR, 640);
      full_rate_packet(640, 16, 0, "restoring packet");
      expect_reg(WLOAD_WORDS_ADDR, 32'hFFFF_FFFF, 16, "words of the restoring packet");
      expect_reg(STATUS_ADDR, 32'h7FFF, 2 << 8, "arming cleared by the restoring packet");
      expect_errors(0, "loads after idle");
      reg_write(CTRL_ADDR, 1);
      expect_reg(STATUS_ADDR, 32'h7FFF, 1 | 2 << 8, "enabled after the loads");
      timed_frame(2, "frame on the restored pairs");

      // COMMAND.CLEAR_STATE
      idle(6000, 1, 0, "before CLEAR_STATE");
      reg_write(COMMAND_ADDR, 1);
      wake("CLEAR_STATE write", waits());
      expect_reg(STATUS_ADDR, 32'h7FFF, 1, "STATUS right after CLEAR_STATE");
      timed_frame(0, "first frame after the clear");

      // WLOAD_ADDR write while enabled: it arms a load
      idle(6000, 1, 0, "before a WLOAD_ADDR write");
      reg_write(WLOAD_ADDR_ADDR, 640);
      wake("WLOAD_ADDR write", waits());
      expect_reg(STATUS_ADDR, 32'h7FFF, 1 | 1 << ST_LOAD_ARMED | 1 << 8, "armed while enabled");
      expect_reg(WLOAD_ADDR_ADDR, 32'hFFFF_FFFF, 640, "WLOAD_ADDR after the write");

      // status reads
      idle(4000, 1, 0, "before a STATUS read");
      expect_reg(STATUS_ADDR, 32'hFFFF_FFFF, 1 | 1 << ST_LOAD_ARMED | 1 << 8, "STATUS after idle");
      wake("STATUS read", $sformatf("%s, %h", waits(), u_apb.result));
      idle(4000, 1, 0, "before a FRAME_COUNT read");
      expect_reg(FRAME_COUNT_ADDR, 32'hFFFF_FFFF, 4, "FRAME_COUNT after idle");
      wake("FRAME_COUNT read", $sformatf("%s, %0d", waits(), u_apb.result));
      idle(4000, 1, 0, "before a WLOAD_WORDS read");
      expect_reg(WLOAD_WORDS_ADDR, 32'hFFFF_FFFF, 16, "WLOAD_WORDS after idle");
      wake("WLOAD_WORDS read", $sformatf("%s, %0d", waits(), u_apb.result));
      idle(4000, 1, 0, "before a FRAME_CYCLES read");
      reg_read(FRAME_CYCLES_ADDR, data);
      wake("FRAME_CYCLES read", $sformatf("%s, %0d", waits(), data));
      check(data >= 1536 && data + 15 <= last_interval,
            $sformatf("FRAME_CYCLES %0d outside 1536 to %0d, the last frame's interval less 15", data, last_interval));

      // ERRORS from a feature frame with tlast on beat 2; the frame after it is unchanged
      idle(6000, 1, 0, "before a short feature frame");
      for (int beat = 0; beat < 3; beat++) u_feat.push(feature_beat(WORKLOAD, 1, beat), beat == 2);
      wait_source_empty(0, "short feature frame");
      error_event(ERR_FEAT_FRAME, u_feat.last_accept_time, "short feature frame");
      expect_reg(STATUS_ADDR, 32'h7FFF, 1 | 1 << ST_LOAD_ARMED | 1 << 8, "no frame from the short one");
      timed_frame(1, "frame after the short one");

      // ERRORS from a packet offered while enabled, decided at its first beat; the packet keeps
      // the arming and writes nothing
      idle(6000, 1, 0, "before a dropped packet");
      full_rate_packet(640, 16, 1, "packet while enabled");
      error_event(ERR_WLOAD_DROPPED, u_wload.first_accept_time, "dropped packet");
      expect_reg(STATUS_ADDR, 32'h7FFF, 1 | 1 << ST_LOAD_ARMED | 2 << 8, "arming kept by the dropped packet");
      expect_reg(WLOAD_WORDS_ADDR, 32'hFFFF_FFFF, 16, "words after the dropped packet");
      timed_frame(2, "frame after the dropped packet");

      // rst_n for the minimum length; the resend restores ENABLE without arming
      idle(10000, 1, 0, "before rst_n");
      core_reset_pulse();
      wait_config("rst_n after idle");
      wake("rst_n", $sformatf("%0d ns low, control values resent by %0.1f ns after the release", RESET_NS,
                              u_apb.done_time - core_release_time));
      expect_reg(STATUS_ADDR, 32'hFFFF_FFFF, 1, "STATUS after rst_n");
      expect_reg(FRAME_COUNT_ADDR, 32'hFFFF_FFFF, 0, "FRAME_COUNT after rst_n");
      expect_reg(WLOAD_WORDS_ADDR, 32'hFFFF_FFFF, 0, "WLOAD_WORDS after rst_n");
      expect_reg(FRAME_CYCLES_ADDR, 32'hFFFF_FFFF, 0, "FRAME_CYCLES after rst_n");
      expect_reg(CTRL_ADDR, 32'hFFFF_FFFF, 1, "CTRL kept by rst_n");
      expect_reg(WLOAD_ADDR_ADDR, 32'hFFFF_FFFF, 640, "WLOAD_ADDR kept by rst_n");
      expect_reg(ERRORS_ADDR, 32'hFFFF_FFFF, 0, "ERRORS after rst_n");
      check(feat_tready === 1'b1 && wload_tready === 1'b1 && mask_tvalid === 1'b0,
            $sformatf("ports after rst_n: feat_tready %b wload_tready %b mask_tvalid %b", feat_tready, wload_tready,
                      mask_tvalid));
      timed_frame(0, "first frame after rst_n");

      // presetn for the minimum length; the core keeps its state, ENABLE returns by a write
      idle(10000, 1, 0, "before presetn");
      apb_reset_pulse();
      reg_read(ID_ADDR, data);
      check(data === ID_VALUE, $sformatf("ID read in the first cycle after presetn returns DEVICE %h REVISION %h",
                                         data[31:8], data[7:0]));
      $display("ID read with its setup phase %0.1f ns after presetn rose: %s", u_apb.setup_time - apb_release_time,
               waits());
      expect_reg(CTRL_ADDR, 32'hFFFF_FFFF, 0, "CTRL after presetn");
      expect_reg(WLOAD_ADDR_ADDR, 32'hFFFF_FFFF, 0, "WLOAD_ADDR after presetn");
      expect_reg(ERRORS_ADDR, 32'hFFFF_FFFF, 0, "ERRORS after presetn");
      wait_config("presetn after idle");
      wake("presetn", $sformatf("%0d ns low, control values resent by %0.1f ns after the release", RESET_NS,
                                u_apb.done_time - apb_release_time));
      expect_reg(STATUS_ADDR, 32'hFFFF_FFFF, 1 << 8, "STATUS after presetn");
      expect_reg(FRAME_COUNT_ADDR, 32'hFFFF_FFFF, 1, "FRAME_COUNT kept by presetn");
      reg_read(FRAME_CYCLES_ADDR, data);
      check(data >= 1536 && data + 15 <= last_interval, $sformatf("FRAME_CYCLES %0d after presetn", data));
      check(feat_tready === 1'b0, "feat_tready high after presetn with ENABLE 0");
      reg_write(CTRL_ADDR, 1);
      timed_frame(1, "frame after presetn");

      // a frame offered while the last mask is unread waits before its output projection
      u_mask.ready_percent = 0;
      offer_frame(WORKLOAD, 2);
      wait_source_empty(0, "frame with its mask held");
      feature_end = u_feat.last_accept_time;
      wait_status_bits(32'hFF, 1 | 1 << ST_MASK_PENDING, "mask of frame 2 staged");
      interval = $rtoi((u_mask.valid_rise_time - feature_end) / clk_period + 0.5);
      check(interval + 15 <= FRAME_LIMIT, $sformatf("mask_tvalid %0d cycles after the last feature beat", interval));
      $display("FRAME frame with its mask held: mask_tvalid %0d cycles after the last feature beat", interval);
      idle(10000, 1, 1, "with a mask unread");
      beats = u_mask.beats;
      offer_frame(WORKLOAD, 3);
      wait_source_empty(0, "frame offered with a mask unread", 100);
      wake("frame with a mask unread", "all 8 feature beats taken");
      wait_cycles(2500);
      check(u_mask.beats == beats, "mask beat taken with mask_tready low");
      expect_reg(STATUS_ADDR, 32'hFF, 1 | 1 << ST_FRAME_BUSY | 1 << ST_MASK_PENDING,
                 "frame 3 waiting for the staging register");
      expect_reg(FRAME_COUNT_ADDR, 32'hFFFF_FFFF, 3, "FRAME_COUNT with frame 3 waiting");
      u_mask.ready_percent = 100;
      release_time = $realtime;
      wait_masks("frames 2 and 3 after the release");
      record_interval($rtoi((u_mask.last_frame_time - release_time) / clk_period + 0.5), "the release of mask_tready",
                      "frame offered with a mask unread");
      expect_reg(FRAME_COUNT_ADDR, 32'hFFFF_FFFF, 4, "FRAME_COUNT at the end");
      expect_reg(STATUS_ADDR, 32'hFFFF_FFFF, 1 | 4 << 8, "STATUS at the end");
      expect_errors(0, "end of idle and wake test");

      $display("IDLE %0d stretches of %0d to %0d cycles, %0d cycles in all", idle_stretches, idle_least, idle_most,
               idle_total);
      $display("WAIT STATES %0d local accesses %0d to %0d, %0d crossing accesses %0d to %0d", local_accesses,
               local_waits_least, local_waits_most, crossing_accesses, crossing_waits_least, crossing_waits_most);
      $display("FRAME INTERVALS %0d frames, longest %0d cycles", frames_timed, interval_most);
      check(idle_stretches == 14 && frames_timed == 9, $sformatf("%0d idle stretches and %0d timed frames",
                                                                  idle_stretches, frames_timed));
    endtask

    // TEST: ENABLE AND CLEAR
    static task automatic test_enable_clear();
      int frames;
      int base;
      longint taken;
      logic [31:0] status;
      frames = case_frames[CLEAR_CASE];
      start_case(CLEAR_CASE);

      // ENABLE cleared during a frame
      base = u_mask.frames;
      offer_frame(CLEAR_CASE, 0);
      offer_frame(CLEAR_CASE, 1);
      offer_frame(CLEAR_CASE, 2);
      wait_source_empty(0, "frames 0 to 2");
      reg_write(CTRL_ADDR, 0);
      read_status(status);
      check(status[ST_ENABLED] === 1'b0 && status[ST_FRAME_BUSY] === 1'b1,
            $sformatf("status %h right after disabling during frame 1", status));
      wait_frame_count(base + 2, 6000, "frames 0 and 1 after disabling");
      wait_cycles(2500);
      check(u_mask.frames == base + 2, "a frame started while disabled");
      expect_reg(STATUS_ADDR, 32'h7FFF, 2 << 8, "status while disabled with a frame buffered");
      reg_write(CTRL_ADDR, 1);
      offer_frame(CLEAR_CASE, 3);
      wait_source_empty(0, "frame 3");
      wait_masks("frames 2 and 3 after enabling");

      // ENABLE cleared with half a frame received; a load and a clear still proceed
      for (int beat = 0; beat < 4; beat++) u_feat.push(feature_beat(CLEAR_CASE, 0, beat), 0);
      wait_source_empty(0, "first half frame");
      reg_write(CTRL_ADDR, 0);
      taken = u_feat.accepted;
      for (int beat = 4; beat < 8; beat++) u_feat.push(feature_beat(CLEAR_CASE, 0, beat), beat == 7);
      wait_cycles(400);
      check(u_feat.accepted == taken, "feature beat taken while disabled");
      expect_reg(STATUS_ADDR, 32'h7FFF, 4 << 8, "status with half a frame buffered");
      load_pairs(CLEAR_CASE, 1100, 8);
      expect_reg(STATUS_ADDR, 32'h7FFF, 4 << 8, "status after a load while disabled");
      reg_write(COMMAND_ADDR, 1);
      wait_status_bits(32'h7F10, 0, "clear while disabled");
      check(u_feat.accepted == taken, "feature beat taken while disabled, after load and clear");
      for (int beat = 0; beat < 16; beat++) u_mask.expect_beat(mask_beat(CLEAR_CASE, 0, beat), 0, beat);
      reg_write(CTRL_ADDR, 1);

      // two calls separated by a clear, then 64 frames and more after it
      play_frames(CLEAR_CASE, 1, frames - 1);
      expect_reg(FRAME_COUNT_ADDR, 32'hFFFF_FFFF, frames + 4, "frames completed");
      expect_errors(0, "after enable and clear test");
    endtask

    static task automatic wait_frame_count(input int target, input int limit_cycles, input string what);
      longint start;
      start = cycle;
      while (u_mask.frames < target) begin
        @(posedge clk);
        if (cycle - start > limit_cycles) begin
          fail($sformatf("%s: %0d frames seen, %0d expected", what, u_mask.frames, target));
          break;
        end
      end
    endtask


    // TEST: STREAM ERRORS
    static task automatic test_stream_errors();
      int good;
      longint beats;
      logic [31:0] status;
      logic [31:0] data;
      start_case(WORKLOAD);
      good = 0;

      // tlast on each early beat
      for (int last = 0; last < 7; last++) begin
        for (int beat = 0; beat <= last; beat++) u_feat.push(feature_beat(WORKLOAD, good, beat), beat == last);
        wait_source_empty(0, "short frame");
        expect_errors(ERR_FEAT_FRAME, $sformatf("tlast on beat %0d", last));
        if (last % 2 == 0) begin
          offer_frame(WORKLOAD, good);
          good++;
        end
      end

      // beat 7 without tlast: beats are dropped through the next tlast
      for (int beat = 0; beat < 8; beat++) u_feat.push(feature_beat(WORKLOAD, good, beat), 0);
      for (int beat = 0; beat < 3; beat++) u_feat.push(feature_beat(WORKLOAD, good + 1, beat), beat == 2);
      wait_source_empty(0, "frame without tlast");
      expect_errors(ERR_FEAT_FRAME, "beat 7 without tlast");
      offer_frame(WORKLOAD, good);
      good++;

      // The discarded part has the length and tlast of a whole frame, so a buffer that
      // stopped discarding would start a frame on it and send an extra mask.
      for (int beat = 0; beat < 8; beat++) u_feat.push(feature_beat(WORKLOAD, good, beat), 0);
      for (int beat = 0; beat < 8; beat++) u_feat.push(feature_beat(WORKLOAD, good + 1, beat), beat == 7);
      wait_source_empty(0, "frame without tlast, then a whole frame");
      expect_errors(ERR_FEAT_FRAME, "beat 7 without tlast before a whole frame");
      wait_masks("good frames before the discarded one");
      wait_cycles(200);
      expect_reg(STATUS_ADDR, 32'h7FFF, 1 | good << 8, "no frame from the discarded beats");
      offer_frame(WORKLOAD, good);
      good++;
      wait_source_empty(0, "good frames");
      wait_masks("good frames between errors");
      expect_reg(FRAME_COUNT_ADDR, 32'hFFFF_FFFF, good, "only good frames complete");
      expect_errors(0, "after good frames");

      // mask backpressure: staging full, then random ready
      u_mask.ready_percent = 0;
      for (int frame = good; frame < good + 4; frame++) offer_frame(WORKLOAD, frame);
      beats = u_mask.beats;
      wait_cycles(4300);
      check(u_mask.beats == beats, "mask beat taken with tready low");
      read_status(status);
      check(status[ST_MASK_PENDING] === 1'b1, $sformatf("MASK_PENDING clear with an unsent mask, status %h", status));
      u_mask.ready_percent = 30;
      u_feat.gap_percent = 40;
      wait_source_empty(0, "frames under backpressure");
      wait_masks("frames under backpressure", 6000);
      u_mask.ready_percent = 100;
      u_feat.gap_percent = 0;
      good += 4;
      expect_reg(FRAME_COUNT_ADDR, 32'hFFFF_FFFF, good, "frames after backpressure");
      expect_reg(STATUS_ADDR, 32'hFF, 1, "status after backpressure");
      expect_errors(0, "after backpressure");

      // a frame held before its output projection until FRAME_CYCLES saturates
      u_mask.ready_percent = 0;
      offer_frame(WORKLOAD, good);
      offer_frame(WORKLOAD, good + 1);
      wait_source_empty(0, "two frames for the long stall");
      wait_status_bits(1 << ST_FRAME_BUSY | 1 << ST_MASK_PENDING, 1 << ST_FRAME_BUSY | 1 << ST_MASK_PENDING,
                       "second frame waiting for the staging register");
      reg_read(FRAME_CYCLES_ADDR, data);
      check(data >= 1536 && data <= FRAME_LIMIT, $sformatf("FRAME_CYCLES %0d before the long stall", data));
      wait_cycles(66000);
      expect_reg(STATUS_ADDR, 32'hFF, 1 | 1 << ST_FRAME_BUSY | 1 << ST_MASK_PENDING, "frame still held");
      expect_reg(FRAME_COUNT_ADDR, 32'hFFFF_FFFF, good + 1, "one frame completed before the long stall");
      u_mask.ready_percent = 100;
      wait_masks("frames around the long stall");
      good += 2;
      expect_reg(FRAME_CYCLES_ADDR, 32'hFFFF_FFFF, 32'hFFFF, "FRAME_CYCLES saturated");
      expect_reg(FRAME_COUNT_ADDR, 32'hFFFF_FFFF, good, "frames after the long stall");
      offer_frame(WORKLOAD, good);
      wait_masks("frame after the long stall");
      good++;
      reg_read(FRAME_CYCLES_ADDR, data);
      check(data >= 1536 && data <= FRAME_LIMIT, $sformatf("FRAME_CYCLES %0d after the long stall", data));
      expect_errors(0, "after the long stall");
    endtask

    // TEST: SCAN MODE
    // Both reset pins act directly in scan_mode, so the stream readies fall at the first clk
    // edge after rst_n, where the synchronizer would take two or three. The shift itself is not
    // compared, because the chains exist only after stitching. It runs with both resets held,
    // which keeps every port closed, and the block must then come back from a functional reset
    // with a fresh image.
    static task automatic test_scan();
      realtime functional_period;
      int base;
      start_case(WORKLOAD);
      play_frames(WORKLOAD, 0, 1);
      wait_cycles(50);
      check(feat_tready === 1'b1 && wload_tready === 1'b1, "stream readies low before scan_mode");

      // resets bypass their synchronizers
      @(negedge clk);
      scan_mode = 1;
      #(clk_period / 8.0);
      rst_n = 0;
      presetn = 0;
      u_mask.discard = 1;
      @(posedge clk);
      #(clk_period / 8.0);
      check(feat_tready === 1'b0 && wload_tready === 1'b0 && mask_tvalid === 1'b0,
            $sformatf("rst_n in scan_mode left a port open after the first clk edge: %b %b %b",
                      feat_tready, wload_tready, mask_tvalid));

      // shift and capture at the 10 ns shift clock
      functional_period = clk_period;
      @(negedge clk);
      clk_period = 10.0;
      for (int pattern = 0; pattern < 6; pattern++) begin
        @(negedge clk);
        scan_en = 1;
        for (int shift = 0; shift < 40; shift++) begin
          scan_in = 16'($urandom());
          @(negedge clk);
        end
        scan_en = 0;
        @(negedge clk);
        check(feat_tready === 1'b0 && wload_tready === 1'b0 && mask_tvalid === 1'b0 && apb_pready === 1'b0,
              $sformatf("a port opened during scan pattern %0d", pattern));
      end
      scan_in = '0;
      clk_period = functional_period;
      @(negedge clk);
      scan_mode = 0;

      // functional reset, then a fresh image and frames from a zero state
      #(RESET_NS);
      rst_n = 1;
      presetn = 1;
      u_mask.discard = 0;
      wait_config("after scan");
      expect_reg(CTRL_ADDR, 32'hFFFF_FFFF, 0, "CTRL after scan");
      expect_reg(WLOAD_ADDR_ADDR, 32'hFFFF_FFFF, 0, "WLOAD_ADDR after scan");
      expect_reg(ERRORS_ADDR, 32'hFFFF_FFFF, 0, "ERRORS after scan");
      expect_reg(STATUS_ADDR, 32'hFFFF, 0, "STATUS after scan");
      expect_reg(FRAME_COUNT_ADDR, 32'hFFFF_FFFF, 0, "FRAME_COUNT after scan");
      load_pairs(WORKLOAD, 0, IMAGE_PAIRS);
      expect_errors(0, "image load after scan");
      reg_write(CTRL_ADDR, 1);
      base = u_mask.frames;
      play_frames(WORKLOAD, 0, 3);
      check(u_mask.frames == base + 4, "frames after scan");
      expect_reg(FRAME_COUNT_ADDR, 32'hFFFF_FFFF, 4, "FRAME_COUNT after scan and four frames");
      expect_errors(0, "after the frames that follow scan");

      // presetn alone in scan_mode, with scan_en low: the register side runs on clk there, so
      // the pulse clears CTRL, WLOAD_ADDR and ERRORS as a functional presetn would. The core
      // keeps its frame count. scan_mode changes while both clocks are low.
      reg_write(WLOAD_ADDR_ADDR, 640);
      push_pairs(WORKLOAD, 0, 1, 1);
      wait_source_empty(1, "packet before presetn in scan_mode");
      #200;
      expect_reg(ERRORS_ADDR, 32'hFFFF_FFFF, ERR_WLOAD_DROPPED, "ERRORS before presetn in scan_mode");
      expect_reg(CTRL_ADDR, 32'hFFFF_FFFF, 1, "CTRL before presetn in scan_mode");
      @(negedge pclk);
      @(negedge clk);
      scan_mode = 1;
      #(clk_period / 8.0);
      presetn = 0;
      #(RESET_NS);
      presetn = 1;
      wait_cycles(4);
      @(negedge pclk);
      @(negedge clk);
      scan_mode = 0;
      wait_config("after presetn in scan_mode");
      expect_reg(CTRL_ADDR, 32'hFFFF_FFFF, 0, "CTRL after presetn in scan_mode");
      expect_reg(WLOAD_ADDR_ADDR, 32'hFFFF_FFFF, 0, "WLOAD_ADDR after presetn in scan_mode");
      expect_reg(ERRORS_ADDR, 32'hFFFF_FFFF, 0, "ERRORS after presetn in scan_mode");
      expect_reg(STATUS_ADDR, 32'hFF, 0, "STATUS after presetn in scan_mode");
      expect_reg(FRAME_COUNT_ADDR, 32'hFFFF_FFFF, 4, "FRAME_COUNT kept by presetn in scan_mode");
      reg_write(CTRL_ADDR, 1);
      play_frames(WORKLOAD, 4, 4);
      expect_errors(0, "end of scan test");
    endtask

    // TEST: REGISTER MAP
    static task automatic expect_slverr(input bit write, input logic [11:0] address, input string what);
      apb_request(write, address, 32'hFFFF_FFFF, write ? 32'h0 : 32'hFFFF_FFFF, 0, 1, 0, what);
    endtask

    static task automatic test_apb();
      logic [31:0] data;
      logic [31:0] status;
      bit slverr;
      int unknown_zone;
      int set_zone;
      int clear_zone;
      logic [11:0] unmapped [8] = '{12'h024, 12'h028, 12'h02C, 12'h040, 12'h0FC, 12'h100, 12'h800, 12'hFFC};
      logic [11:0] read_only [5] = '{ID_ADDR, STATUS_ADDR, FRAME_COUNT_ADDR, WLOAD_WORDS_ADDR, FRAME_CYCLES_ADDR};
      bring_up();

      // reset values
      expect_reg(CTRL_ADDR, 32'hFFFF_FFFF, 0, "CTRL reset value");
      expect_reg(COMMAND_ADDR, 32'hFFFF_FFFF, 0, "COMMAND reads 0");
      expect_reg(STATUS_ADDR, 32'hFFFF_FFFF, 0, "STATUS after reset");
      expect_reg(ERRORS_ADDR, 32'hFFFF_FFFF, 0, "ERRORS reset value");
      expect_reg(FRAME_COUNT_ADDR, 32'hFFFF_FFFF, 0, "FRAME_COUNT reset value");
      expect_reg(WLOAD_ADDR_ADDR, 32'hFFFF_FFFF, 0, "WLOAD_ADDR reset value");
      expect_reg(WLOAD_WORDS_ADDR, 32'hFFFF_FFFF, 0, "WLOAD_WORDS reset value");
      expect_reg(FRAME_CYCLES_ADDR, 32'hFFFF_FFFF, 0, "FRAME_CYCLES reset value");
      expect_reg(ID_ADDR | 12'h3, 32'hFFFF_FFFF, ID_VALUE, "ID with paddr[1:0] set");

      // unmapped offsets and read-only registers
      foreach (unmapped[index]) begin
        expect_slverr(0, unmapped[index], "unmapped");
        expect_slverr(1, unmapped[index], "unmapped");
      end
      foreach (read_only[index]) expect_slverr(1, read_only[index], "read-only");
      expect_reg(ID_ADDR, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
      expect_reg(STATUS_ADDR, 32'hFFFF_FFFF, 0, "STATUS after a write");
      expect_reg(FRAME_COUNT_ADDR, 32'hFFFF_FFFF, 0, "FRAME_COUNT after a write");
      expect_reg(WLOAD_WORDS_ADDR, 32'hFFFF_FFFF, 0, "WLOAD_WORDS after a write");
      expect_reg(FRAME_CYCLES_ADDR, 32'hFFFF_FFFF, 0, "FRAME_CYCLES after a write");

      // writes seen by the next read
      for (int round = 0; round < 3; round++) begin
        reg_write(CTRL_ADDR, 32'hFFFF_FFFF);
        expect_reg(STATUS_ADDR, 32'h1, 1, "STATUS.ENABLED right after CTRL = 1");
        expect_reg(CTRL_ADDR, 32'hFFFF_FFFF, 1, "CTRL width");
        reg_write(CTRL_ADDR, 32'hFFFF_FFFE);
        expect_reg(STATUS_ADDR, 32'h1, 0, "STATUS.ENABLED right after CTRL = 0");
      end
      reg_write(WLOAD_ADDR_ADDR, 32'hFFFF_FFFF);
      expect_reg(STATUS_ADDR, 32'hFFFF_FFFF, 1 << ST_LOAD_ARMED, "STATUS.LOAD_ARMED right after WLOAD_ADDR");
      expect_reg(WLOAD_ADDR_ADDR, 32'hFFFF_FFFF, 32'h7FF, "WLOAD_ADDR width");

      // image, then frames for the counters
      load_pairs(WORKLOAD, 0, IMAGE_PAIRS);
      expect_reg(STATUS_ADDR, 32'hFFFF_FFFF, 0, "STATUS after load");
      expect_errors(0, "after load");
      reg_write(CTRL_ADDR, 1);
      offer_frame(WORKLOAD, 0);
      wait_status_bits(1 << ST_FRAME_BUSY, 1 << ST_FRAME_BUSY, "FRAME_BUSY during frame 0");
      wait_masks("frame 0");
      reg_read(FRAME_CYCLES_ADDR, data);
      check(data >= 1536 && data <= FRAME_LIMIT, $sformatf("FRAME_CYCLES %0d", data));
      expect_reg(FRAME_COUNT_ADDR, 32'hFFFF_FFFF, 1, "FRAME_COUNT after frame 0");

      // MASK_PENDING while the mask waits
      u_mask.ready_percent = 0;
      offer_frame(WORKLOAD, 1);
      wait_status_bits(32'hFFFF, 1 << ST_MASK_PENDING | 1 << ST_ENABLED | 2 << 8, "mask of frame 1 held");
      u_mask.ready_percent = 100;
      wait_masks("frame 1");
      expect_reg(STATUS_ADDR, 32'hFFFF_FFFF, 1 | 2 << 8, "STATUS after frame 1");

      // CLEAR_PENDING while a frame runs
      offer_frame(WORKLOAD, 2);
      wait_status_bits(1 << ST_FRAME_BUSY, 1 << ST_FRAME_BUSY, "FRAME_BUSY during frame 2");
      reg_write(COMMAND_ADDR, 1);
      expect_reg(STATUS_ADDR, 1 << ST_CLEAR_PENDING, 1 << ST_CLEAR_PENDING, "CLEAR_PENDING right after COMMAND");
      wait_masks("frame 2 with a clear pending");
      wait_status_bits(32'hFFFF, 1, "clear done after frame 2");
      offer_frame(WORKLOAD, 0);
      wait_masks("frame 0 after clear");
      expect_reg(FRAME_COUNT_ADDR, 32'hFFFF_FFFF, 4, "FRAME_COUNT after four frames");

      // ERRORS: clear, then read in the next transfer
      u_feat.push(feature_beat(WORKLOAD, 1, 0), 1);
      push_pairs(WORKLOAD, 0, 1, 1);
      wait_source_empty(1, "dropped packet");
      #200;
      expect_reg(ERRORS_ADDR, 32'hFFFF_FFFF, ERR_FEAT_FRAME | ERR_WLOAD_DROPPED, "two flags set");
      reg_write(ERRORS_ADDR, ERR_WLOAD_DROPPED);
      expect_reg(ERRORS_ADDR, 32'hFFFF_FFFF, ERR_FEAT_FRAME, "one flag cleared");
      reg_write(ERRORS_ADDR, 0);
      expect_reg(ERRORS_ADDR, 32'hFFFF_FFFF, ERR_FEAT_FRAME, "write of zero clears nothing");
      reg_write(ERRORS_ADDR, ERR_FEAT_FRAME);
      expect_reg(ERRORS_ADDR, 32'hFFFF_FFFF, 0, "read right after the clear");
      #300;
      expect_reg(ERRORS_ADDR, 32'hFFFF_FFFF, 0, "no flag returns after the clear");

      // clear against set: one dropped beat swept across the clearing write
      unknown_zone = 0;
      set_zone = 0;
      clear_zone = 0;
      for (int step = 0; step < 24; step++) begin
        realtime offset;
        realtime event_time;
        realtime clear_start;
        realtime clear_end;
        offset = -90.0 + step * 6.3;
        reg_write(ERRORS_ADDR, 32'hF);
        fork
          begin
            #(100.0 + offset);
            u_wload.push(image_beat(WORKLOAD, 0, 0), 1);
          end
          begin
            #100.0;
            reg_write(ERRORS_ADDR, ERR_WLOAD_DROPPED);
            clear_start = u_apb.setup_time;
            clear_end = u_apb.done_time;
          end
        join
        wait_source_empty(1, "race beat");
        event_time = u_wload.last_accept_time;
        #200;
        reg_read(ERRORS_ADDR, data);
        if (event_time > clear_end) begin
          set_zone++;
          check(data === ERR_WLOAD_DROPPED, $sformatf("event %0.1f ns after the clear is lost: ERRORS %h",
                                                    event_time - clear_end, data));
        end else if (event_time < clear_start - 80.0) begin
          clear_zone++;
          check(data === 0, $sformatf("event %0.1f ns before the clear survives it: ERRORS %h",
                                     clear_start - event_time, data));
        end else begin
          unknown_zone++;
          check(data === 0 || data === ERR_WLOAD_DROPPED, $sformatf("ERRORS %h in the race window", data));
        end
      end
      check(set_zone > 0 && clear_zone > 0, $sformatf("race sweep left a side untested: %0d set, %0d clear",
                                                      set_zone, clear_zone));
      note($sformatf("clear race: %0d after, %0d before, %0d inside the window", set_zone, clear_zone, unknown_zone));
      expect_errors(ERR_WLOAD_DROPPED, "after the race sweep");
      expect_errors(0, "end of register test");
    endtask

    // TEST: WEIGHT LOAD
    static task automatic test_wload();
      logic [31:0] status;
      logic [31:0] data;
      longint start;
      realtime load_end;
      int frame;
      bring_up();
      frame = 0;

      // unarmed packet
      push_pairs(WORKLOAD, 0, 2, 1);
      wait_source_empty(1, "unarmed packet");
      expect_errors(ERR_WLOAD_DROPPED, "packet without arming");
      expect_reg(WLOAD_WORDS_ADDR, 32'hFFF, 0, "words after unarmed packet");

      // full image at full rate, ENABLE written in mid-load
      reg_write(WLOAD_ADDR_ADDR, 0);
      expect_reg(STATUS_ADDR, 32'hFFFF, 1 << ST_LOAD_ARMED, "armed");
      start = cycle;
      push_pairs(WORKLOAD, 0, IMAGE_PAIRS);
      while (u_wload.accepted < 1600) @(posedge clk);
      expect_reg(STATUS_ADDR, 32'hFF, 1 << ST_LOAD_OPEN | 1 << ST_LOAD_ARMED, "load open");
      reg_write(CTRL_ADDR, 1);
      expect_reg(STATUS_ADDR, 32'hFF, 1 << ST_ENABLED | 1 << ST_LOAD_OPEN | 1 << ST_LOAD_ARMED, "enabled in mid-load");
      u_feat.mark();
      offer_frame(WORKLOAD, frame);
      frame++;
      wait_source_empty(1, "image load", 12000);
      load_end = u_wload.last_accept_time;
      check(cycle - start < IMAGE_PAIRS * 4 + 200, $sformatf("image load took %0d cycles", cycle - start));
      wait_source_empty(0, "frame offered in mid-load");
      check(u_feat.first_accept_time > load_end, "feature beat taken while the load was open");
      wait_masks("frame after the load");
      expect_reg(WLOAD_WORDS_ADDR, 32'hFFF, IMAGE_PAIRS, "words after image load");
      expect_reg(STATUS_ADDR, 32'hFFFF, 1 | 1 << 8, "status after the load and frame 0");
      expect_errors(0, "image load");

      // enabled and armed: dropped, still armed
      reg_write(WLOAD_ADDR_ADDR, 1000);
      push_pairs(WORKLOAD, 1000, 4, 1);
      wait_source_empty(1, "packet while enabled");
      expect_errors(ERR_WLOAD_DROPPED, "packet while enabled");
      expect_reg(STATUS_ADDR, 32'hFF, 1 | 1 << ST_LOAD_ARMED, "arming kept by a dropped packet");
      expect_reg(WLOAD_WORDS_ADDR, 32'hFFF, IMAGE_PAIRS, "words after a dropped packet");
      offer_frame(WORKLOAD, frame);
      frame++;
      wait_masks("frame after a dropped packet");

      // the kept arming loads once, then a packet is dropped again
      reg_write(CTRL_ADDR, 0);
      push_pairs(WORKLOAD, 1000, 4);
      wait_source_empty(1, "armed packet");
      expect_reg(WLOAD_WORDS_ADDR, 32'hFFF, 4, "words of a 4-pair load");
      expect_reg(STATUS_ADDR, 32'hFF, 0, "arming cleared at tlast");
      push_pairs(WORKLOAD, 1000, 4, 1);
      wait_source_empty(1, "second packet");
      expect_errors(ERR_WLOAD_DROPPED, "second packet without arming");
      expect_reg(WLOAD_WORDS_ADDR, 32'hFFF, 4, "words after the second packet");

      // partial word pair
      reg_write(WLOAD_ADDR_ADDR, 100);
      push_pairs(WORKLOAD, 100, 2, 0, 0);
      u_wload.push(garbage_beat(WORKLOAD, 102, 0), 0);
      u_wload.push(garbage_beat(WORKLOAD, 102, 1), 1);
      wait_source_empty(1, "partial packet");
      expect_errors(ERR_WLOAD_PARTIAL, "partial word pair");
      expect_reg(WLOAD_WORDS_ADDR, 32'hFFF, 2, "words of a partial packet");
      reg_write(CTRL_ADDR, 1);
      offer_frame(WORKLOAD, frame);
      frame++;
      wait_masks("frame after a partial packet");
      reg_write(CTRL_ADDR, 0);
      load_pairs(WORKLOAD, 104, 2);
      expect_errors(0, "aligned load after a partial one");

      // range
      reg_write(WLOAD_ADDR_ADDR, 1534);
      push_pairs(WORKLOAD, 1534, 2, 0, 0);
      push_pairs(WORKLOAD, 1477, 1, 1);
      wait_source_empty(1, "packet across the top");
      expect_errors(ERR_WLOAD_RANGE, "pair above 1535");
      expect_reg(WLOAD_WORDS_ADDR, 32'hFFF, 2, "words below the top");
      reg_write(WLOAD_ADDR_ADDR, 1700);
      push_pairs(WORKLOAD, 0, 2, 1);
      wait_source_empty(1, "packet above the top");
      expect_errors(ERR_WLOAD_RANGE, "packet above 1535");
      expect_reg(WLOAD_WORDS_ADDR, 32'hFFF, 0, "words above the top");

      // range and partial two cycles apart
      reg_write(WLOAD_ADDR_ADDR, 1535);
      push_pairs(WORKLOAD, 1535, 1, 0, 0);
      for (int beat = 0; beat < 6; beat++) u_wload.push(garbage_beat(WORKLOAD, 5, beat % 4), beat == 5);
      wait_source_empty(1, "range then partial");
      expect_errors(ERR_WLOAD_RANGE | ERR_WLOAD_PARTIAL, "range and partial together");
      expect_reg(WLOAD_WORDS_ADDR, 32'hFFF, 1, "words of range and partial");

      // four dropped packets in four cycles
      reg_write(CTRL_ADDR, 1);
      expect_errors(0, "before the burst");
      start = u_wload.accepted;
      for (int beat = 0; beat < 4; beat++) u_wload.push(garbage_beat(WORKLOAD, 7, beat), 1);
      wait_source_empty(1, "burst of dropped packets");
      check(u_wload.accepted == start + 4, "burst not taken");
      expect_errors(ERR_WLOAD_DROPPED, "four drops in one pclk period");
      offer_frame(WORKLOAD, frame);
      frame++;
      wait_masks("frame after the error tests");

      // a load waits for the frame in progress
      offer_frame(WORKLOAD, frame);
      frame++;
      wait_status_bits(1 << ST_FRAME_BUSY, 1 << ST_FRAME_BUSY, "frame running");
      reg_write(CTRL_ADDR, 0);
      reg_write(WLOAD_ADDR_ADDR, 700);
      start = u_wload.accepted;
      push_pairs(WORKLOAD, 700, 4);
      wait_cycles(300);
      check(u_wload.accepted == start, "load opened during a frame");
      wait_masks("frame during a waiting load");
      wait_source_empty(1, "load after the frame");
      expect_reg(WLOAD_WORDS_ADDR, 32'hFFF, 4, "words of the waiting load");
      expect_errors(0, "waiting load");

      // WLOAD_ADDR written while a load is open: the load keeps its address and no further
      // load is armed. The pairs at 640 are spoiled first, so the frame below shows where the
      // packet went, and a write at 0 would spoil the input projection.
      reg_write(WLOAD_ADDR_ADDR, 640);
      push_pairs(WORKLOAD, 640, 16, 1);
      wait_source_empty(1, "garbage at 640");
      reg_write(WLOAD_ADDR_ADDR, 640);
      start = u_wload.accepted;
      u_wload.gap_percent = 90;
      push_pairs(WORKLOAD, 640, 16);
      while (u_wload.accepted < start + 4) @(posedge clk);
      reg_write(WLOAD_ADDR_ADDR, 0);
      expect_reg(STATUS_ADDR, 32'hFF, 1 << ST_LOAD_OPEN | 1 << ST_LOAD_ARMED, "WLOAD_ADDR written during the load");
      check(u_wload.queued() > 8, "the load ended before the WLOAD_ADDR write was checked");
      wait_source_empty(1, "load with a WLOAD_ADDR write inside");
      u_wload.gap_percent = 0;
      expect_reg(STATUS_ADDR, 32'hFF, 0, "no load armed after the tlast");
      expect_reg(WLOAD_WORDS_ADDR, 32'hFFF, 16, "words of the load with a WLOAD_ADDR write inside");
      expect_reg(WLOAD_ADDR_ADDR, 32'hFFFF_FFFF, 0, "WLOAD_ADDR holds the value written during the load");
      expect_errors(0, "load with a WLOAD_ADDR write inside");
      push_pairs(WORKLOAD, 0, 4, 1);
      wait_source_empty(1, "packet after the load");
      expect_errors(ERR_WLOAD_DROPPED, "packet after a load that met a WLOAD_ADDR write");
      expect_reg(WLOAD_WORDS_ADDR, 32'hFFF, 16, "words after the dropped packet");
      reg_write(CTRL_ADDR, 1);
      offer_frame(WORKLOAD, frame);
      frame++;
      wait_masks("frame after the load with a WLOAD_ADDR write inside");
      reg_write(CTRL_ADDR, 0);

      // rst_n in mid-packet: the rest is dropped, never written
      reg_write(WLOAD_ADDR_ADDR, 600);
      interrupted_load(600, 40);
      reg_write(CTRL_ADDR, 1);
      play_frames(WORKLOAD, 0, 1);
      expect_errors(0, "end of load test");
    endtask

    // Loads pairs first_pair.. and asserts rst_n halfway; the rest of the packet is garbage,
    // so a write of it at any weight address changes the next frames.
    static task automatic interrupted_load(input int first_pair, input int count);
      longint start;
      int remaining;
      start = u_wload.accepted;
      push_pairs(WORKLOAD, first_pair, count);
      while (u_wload.accepted < start + 2 * count) @(posedge clk);
      fork
        core_reset_pulse();
        begin
          @(negedge rst_n);
          #(clk_period * 5);
          u_wload.drop_queued();
          remaining = start + 4 * count - u_wload.accepted - (wload_tvalid ? 1 : 0);
          for (int beat = 0; beat < remaining; beat++)
            u_wload.push(garbage_beat(WORKLOAD, first_pair + beat / 4, beat % 4), beat == remaining - 1);
        end
      join
      wait_config("after rst_n in mid-load");
      wait_source_empty(1, "rest of the interrupted packet");
      expect_errors(ERR_WLOAD_DROPPED, "rest of an interrupted packet");
      expect_reg(WLOAD_WORDS_ADDR, 32'hFFF, 0, "words after rst_n");
      expect_reg(WLOAD_ADDR_ADDR, 32'hFFFF_FFFF, first_pair, "WLOAD_ADDR kept by rst_n");
      expect_reg(STATUS_ADDR, 32'hFFFF, 0, "not armed after rst_n and resend");
    endtask

    // TEST: RESETS
    static task automatic expect_after_core_reset(input bit enabled, input string what);
      wait_config(what);
      expect_reg(STATUS_ADDR, 32'hFFFF, enabled, {what, ": status"});
      expect_reg(FRAME_COUNT_ADDR, 32'hFFFF_FFFF, 0, {what, ": frame count"});
      expect_reg(WLOAD_WORDS_ADDR, 32'hFFF, 0, {what, ": load words"});
    endtask

    // presetn alone with frames running, after the given number of core-bound writes
    static task automatic apb_reset_during_frames(input int writes);
      int base;
      logic [31:0] data;
      core_reset_pulse();
      wait_config("before presetn");
      for (int write = 0; write < writes; write++) reg_write(write == 1 ? WLOAD_ADDR_ADDR : CTRL_ADDR, write == 1 ? 1408 : 1);
      push_pairs(WORKLOAD, 0, 1, 1);
      wait_source_empty(1, "packet before presetn");
      base = u_mask.frames;
      for (int frame = 0; frame < 4; frame++) offer_frame(WORKLOAD, frame);
      wait_frame_count(base + 1, 4000, "frame 0 before presetn");
      wait_cycles(400);
      apb_reset_pulse();
      reg_read(ID_ADDR, data);
      check(data === ID_VALUE, $sformatf("ID read in the first cycle after presetn returns DEVICE %h REVISION %h",
                                         data[31:8], data[7:0]));
      $display("ID read with its setup phase %0.1f ns after presetn rose: %s", u_apb.setup_time - apb_release_time,
               waits());
      expect_reg(CTRL_ADDR, 32'hFFFF_FFFF, 0, "CTRL after presetn");
      expect_reg(WLOAD_ADDR_ADDR, 32'hFFFF_FFFF, 0, "WLOAD_ADDR after presetn");
      expect_reg(ERRORS_ADDR, 32'hFFFF_FFFF, 0, "ERRORS after presetn");
      wait_config("after presetn");
      wait_frame_count(base + 2, 4000, "frame in progress at presetn");
      expect_reg(STATUS_ADDR, 32'hFF, 0, "status after presetn");
      wait_cycles(2500);
      check(u_mask.frames == base + 2, $sformatf("a frame started after presetn (%0d writes)", writes));
      reg_write(CTRL_ADDR, 1);
      wait_source_empty(0, "frames after presetn");
      wait_masks("frames 2 and 3 after presetn");
    endtask

    // Resets of each kind swept across one register transfer at a time.
    static task automatic sweep_transfer_resets();
      realtime duration;
      realtime longest;
      logic [31:0] data;
      logic [31:0] value;
      logic [31:0] ctrl_value;
      logic [31:0] waddr_value;
      logic [11:0] address [4] = '{CTRL_ADDR, WLOAD_ADDR_ADDR, COMMAND_ADDR, STATUS_ADDR};
      bit slverr;
      bit completed;
      int iterations;

      // undisturbed length of each kind of transfer
      longest = 0;
      foreach (address[kind]) begin
        duration = $realtime;
        apb_access(kind != 3, address[kind], kind == 1 ? 32'd5 : 32'd0, data, slverr);
        duration = $realtime - duration;
        if (duration > longest) longest = duration;
      end
      note($sformatf("longest register transfer %0.1f ns", longest));
      reg_write(CTRL_ADDR, 0);
      ctrl_value = 0;
      waddr_value = 5;
      iterations = 0;

      for (int kind = 0; kind < 3; kind++) begin
        for (int step = 0; step * 3.37 <= longest + 12.0; step++) begin
          int transfer;
          realtime offset;
          transfer = (step + kind) % 4;
          offset = step * 3.37;
          value = transfer == 0 ? {31'd0, ~ctrl_value[0]} : transfer == 1 ? $urandom_range(0, 1407) : 1;
          fork
            u_apb.transfer(transfer != 3, address[transfer], value, data, slverr, completed);
            begin
              #(offset);
              if (kind == 0) begin
                rst_n = 0;
                #(RESET_NS);
                rst_n = 1;
              end else if (kind == 1) begin
                presetn = 0;
                #(RESET_NS);
                presetn = 1;
              end else begin
                rst_n = 0;
                presetn = 0;
                #(RESET_NS);
                rst_n = 1;
                presetn = 1;
              end
            end
          join
          if (kind == 0) begin
            check(completed, $sformatf("transfer to 0x%03h lost under rst_n at %0.1f ns", address[transfer], offset));
            if (transfer == 0) ctrl_value = value;
            if (transfer == 1) waddr_value = value;
          end else begin
            ctrl_value = 0;
            waddr_value = 0;
          end
          wait_config($sformatf("sweep kind %0d offset %0.1f", kind, offset));
          expect_reg(CTRL_ADDR, 32'hFFFF_FFFF, ctrl_value, $sformatf("sweep kind %0d offset %0.1f", kind, offset));
          expect_reg(WLOAD_ADDR_ADDR, 32'hFFFF_FFFF, waddr_value, $sformatf("sweep kind %0d offset %0.1f", kind, offset));
          expect_reg(STATUS_ADDR, 32'hFFFF, ctrl_value, $sformatf("status, sweep kind %0d offset %0.1f", kind, offset));
          iterations++;
        end
      end
      check(iterations >= 30, $sformatf("only %0d sweep points", iterations));
      expect_errors(0, "after the reset sweep");
    endtask

    // A WLOAD_ADDR write whose setup phase is on the 1st to 5th pclk edge after a reset pin
    // rises, so one of them meets the first cycle after the reset. The write waits for the
    // resend and arms a load. After rst_n the register side may still see the core in reset
    // for the first 3 edges, and then the write only updates the pclk copy.
    static task automatic first_cycle_writes();
      logic [31:0] data;
      logic [31:0] status;
      logic [31:0] value;
      bit slverr;
      bit completed;
      reg_write(CTRL_ADDR, 0);
      for (int kind = 0; kind < 2; kind++) begin
        for (int edge_index = 1; edge_index <= 5; edge_index++) begin
          string what;
          string pin;
          pin = kind == 0 ? "rst_n" : "presetn";
          what = $sformatf("WLOAD_ADDR write on pclk edge %0d after %s", edge_index, pin);
          value = 200 + 16 * kind + edge_index;
          if (kind == 0) begin
            random_phase();
            rst_n = 0;
            u_mask.discard = 1;
            u_mask.flush();
            #(RESET_NS);
            rst_n = 1;
            u_mask.discard = 0;
          end else begin
            #($urandom_range(0, 9973) / 1000.0);
            presetn = 0;
            #(RESET_NS);
            presetn = 1;
          end
          repeat (edge_index - 1) @(posedge pclk);
          if (edge_index > 1) #1;
          u_apb.transfer(1, WLOAD_ADDR_ADDR, value, data, slverr, completed);
          check(completed && !slverr, {what, ": did not complete"});
          wait_config(what);
          expect_reg(WLOAD_ADDR_ADDR, 32'hFFFF_FFFF, value, what);
          read_status(status);
          check(status[7:0] === 8'(1 << ST_LOAD_ARMED) || (kind == 0 && edge_index <= 3 && status[7:0] === 8'd0),
                $sformatf("%s: status %h", what, status));
        end
      end
      expect_errors(0, "after the first-cycle writes");
    endtask

    static task automatic test_resets();
      int base;
      logic [31:0] data;
      longint taken;

      // power-on with both resets, image, three frames
      start_case(WORKLOAD);
      play_frames(WORKLOAD, 0, 2);

      // rst_n between frames, with the frame clock gate closed
      wait_cycles(200);
      core_reset_pulse();
      expect_reg(CTRL_ADDR, 32'hFFFF_FFFF, 1, "CTRL kept by rst_n");
      expect_after_core_reset(1, "rst_n between frames");
      play_frames(WORKLOAD, 0, 1);

      // rst_n alone where the reset case zeroes the state; ENABLE comes back with the resend
      wait_cycles(300);
      core_reset_pulse();
      wait_config("before the reset case");
      play_frames(RESET_CASE, 0, case_frames[RESET_CASE] - 1, 1);

      // rst_n in mid feature frame; the DSP sends the rest of its frame afterwards
      offer_frame(WORKLOAD, 2, 0);
      for (int beat = 0; beat < 4; beat++) u_feat.push(feature_beat(WORKLOAD, 3, beat), 0);
      while (u_feat.queued() > 2) @(posedge clk);
      fork
        core_reset_pulse();
        begin
          @(negedge rst_n);
          for (int beat = 4; beat < 8; beat++) u_feat.push(feature_beat(WORKLOAD, 3, beat), beat == 7);
        end
      join
      expect_after_core_reset(1, "rst_n in mid feature frame");
      wait_source_empty(0, "rest of the interrupted frame");
      expect_errors(ERR_FEAT_FRAME, "rest of an interrupted feature frame");
      play_frames(WORKLOAD, 0, 0);

      // rst_n in mid mask frame
      u_mask.ready_percent = 30;
      offer_frame(WORKLOAD, 1);
      wait_source_empty(0, "frame 1");
      base = u_mask.beats;
      while (u_mask.beats < base + 5) @(posedge clk);
      u_mask.ready_percent = 0;
      wait_cycles(3);
      core_reset_pulse();
      u_mask.ready_percent = 100;
      expect_after_core_reset(1, "rst_n in mid mask frame");
      base = u_mask.beats;
      wait_cycles(300);
      check(u_mask.beats == base, "mask beats sent after rst_n");
      play_frames(WORKLOAD, 0, 1);

      // rst_n in mid weight load
      reg_write(CTRL_ADDR, 0);
      reg_write(WLOAD_ADDR_ADDR, 1000);
      interrupted_load(1000, 40);
      reg_write(CTRL_ADDR, 1);
      play_frames(WORKLOAD, 0, 1);

      // rst_n with a load and a frame offered in the first cycle after it
      reg_write(CTRL_ADDR, 0);
      reg_write(WLOAD_ADDR_ADDR, 1408);
      fork
        core_reset_pulse();
        begin
          @(negedge rst_n);
          #(RESET_NS - 5.0);
          push_pairs(WORKLOAD, 1408, 8, 1);
          offer_frame(WORKLOAD, 0, 0);
        end
      join
      expect_after_core_reset(0, "rst_n with a load waiting");
      wait_source_empty(1, "load offered after rst_n");
      expect_errors(ERR_WLOAD_DROPPED, "load offered right after rst_n");
      expect_reg(WLOAD_WORDS_ADDR, 32'hFFF, 0, "nothing written after rst_n");
      load_pairs(WORKLOAD, 1408, 8);
      check(u_feat.queued() == 8, "feature beat taken while disabled");
      for (int beat = 0; beat < 16; beat++) u_mask.expect_beat(mask_beat(WORKLOAD, 0, beat), 0, beat);
      reg_write(CTRL_ADDR, 1);
      wait_source_empty(0, "frame offered after rst_n");
      wait_masks("frame offered after rst_n");

      // presetn alone after two and after three writes
      apb_reset_during_frames(2);
      apb_reset_during_frames(3);

      // presetn during an open load: the load runs to its tlast
      reg_write(CTRL_ADDR, 0);
      reg_write(WLOAD_ADDR_ADDR, 1200);
      push_pairs(WORKLOAD, 1200, 64, 1);
      wait_source_empty(1, "garbage at 1200");
      reg_write(WLOAD_ADDR_ADDR, 1200);
      taken = u_wload.accepted;
      push_pairs(WORKLOAD, 1200, 64);
      while (u_wload.accepted < taken + 100) @(posedge clk);
      apb_reset_pulse();
      wait_config("presetn in mid-load");
      wait_source_empty(1, "load across presetn");
      expect_reg(WLOAD_WORDS_ADDR, 32'hFFF, 64, "load continued across presetn");
      expect_reg(STATUS_ADDR, 32'hFF, 0, "arming cleared by presetn");
      expect_errors(0, "load across presetn");
      reg_write(CTRL_ADDR, 1);
      play_frames(WORKLOAD, 4, 5);

      // resets swept across register transfers
      sweep_transfer_resets();
      first_cycle_writes();
      core_reset_pulse();
      reg_write(CTRL_ADDR, 1);
      wait_config("after the sweep");
      play_frames(WORKLOAD, 0, 0);

      // both resets from a random state with traffic on every port
      u_mask.ready_percent = 50;
      u_feat.gap_percent = 20;
      for (int frame = 1; frame < 6; frame++) offer_frame(WORKLOAD, frame);
      push_pairs(WORKLOAD, 0, 3, 1);
      wait_cycles($urandom_range(1500, 6000));
      fork
        both_reset_pulse($urandom_range(0, 5000) / 1000.0);
        begin
          logic [31:0] ignored;
          bit slverr;
          bit completed;
          #($urandom_range(0, 50000) / 1000.0);
          u_apb.transfer(1, CTRL_ADDR, 1, ignored, slverr, completed);
        end
      join
      // The DSP and the DMA end what they were offering, so both become dropped packets.
      // A weight beat still offered is taken and dropped after the resend, so WLOAD_DROPPED may be set.
      u_feat.drop_queued();
      u_wload.drop_queued();
      for (int beat = 0; beat < 9; beat++) u_feat.push(feature_beat(WORKLOAD, 7, beat % 8), beat == 8);
      u_mask.ready_percent = 100;
      u_feat.gap_percent = 0;
      wait_config("both resets");
      expect_reg(ERRORS_ADDR, ~ERR_WLOAD_DROPPED, 0, "ERRORS after both resets");
      u_wload.push(garbage_beat(WORKLOAD, 9, 0), 1);
      expect_reg(CTRL_ADDR, 32'hFFFF_FFFF, 0, "CTRL after both resets");
      expect_reg(WLOAD_ADDR_ADDR, 32'hFFFF_FFFF, 0, "WLOAD_ADDR after both resets");
      expect_reg(STATUS_ADDR, 32'hFFFF, 0, "status after both resets");
      expect_reg(FRAME_COUNT_ADDR, 32'hFFFF_FFFF, 0, "frame count after both resets");
      reg_write(CTRL_ADDR, 1);
      wait_source_empty(0, "beats offered across both resets");
      wait_source_empty(1, "weight beat offered across both resets");
      expect_errors(ERR_FEAT_FRAME | ERR_WLOAD_DROPPED, "packets cut by both resets");
      play_frames(WORKLOAD, 0, 1);
      expect_errors(0, "end of reset test");
    endtask

  endclass

  always begin
    wait (play_requests != play_served);
    for (int frame = play_first; frame <= play_last; frame++) begin
      if (frame > play_first && zero_mem[play_index * MAX_FRAMES + frame] == 1) begin
        if (play_use_reset) begin
          steps::wait_source_empty(0, "frames before reset", 2000 * (frame - play_first + 2));
          steps::wait_masks($sformatf("frames before frame %0d", frame), 4000);
          steps::core_reset_pulse();
          steps::wait_config("zeroing reset");
          steps::offer_frame(play_index, frame);
        end else begin
          // The clear is issued once this frame is buffered, so the previous frame is in progress.
          steps::offer_frame(play_index, frame);
          steps::wait_source_empty(0, "frame before clear", 2000 * (frame - play_first + 2));
          steps::reg_write(COMMAND_ADDR, 1);
        end
      end else begin
        steps::offer_frame(play_index, frame);
      end
    end
    steps::wait_source_empty(0, "frames", 2000 * (play_last - play_first + 2));
    steps::wait_masks($sformatf("frames %0d to %0d", play_first, play_last), 4000);
    play_served++;
  end

  // MAIN
  int min_compared = 0;
  int min_checks = 0;
  realtime watchdog_ns = 0;
  string case_root;

  bit started = 0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    for (int index = 0; index < CASES; index++) load_case(index, case_root);
    case (test_name)
      "workload": begin
        min_checks = 1000;
        min_compared = 16 * case_frames[WORKLOAD];
        watchdog_ns = 2200.0 * case_frames[WORKLOAD] + 50000.0;
      end
      "resets": begin
        min_checks = 1000;
        min_compared = 700;
        watchdog_ns = 200000.0;
      end
      "apb": begin
        min_checks = 300;
        min_compared = 64;
        watchdog_ns = 60000.0;
      end
      "wload": begin
        min_checks = 150;
        min_compared = 128;
        watchdog_ns = 90000.0;
      end
      "stream_errors": begin
        min_checks = 200;
        min_compared = 208;
        watchdog_ns = 200000.0;
      end
      "enable_clear": begin
        min_checks = 1000;
        min_compared = 16 * (case_frames[CLEAR_CASE] + 4);
        watchdog_ns = 2400.0 * case_frames[CLEAR_CASE] + 70000.0;
      end
      "large_bias": begin
        min_checks = 100;
        min_compared = 16 * case_frames[LARGE_BIAS];
        watchdog_ns = 2200.0 * case_frames[LARGE_BIAS] + 50000.0;
      end
      "scan": begin
        min_checks = 60;
        min_compared = 96;
        watchdog_ns = 60000.0;
      end
      "idle_wake": begin
        min_checks = 300;
        min_compared = 16 * 10;
        watchdog_ns = 250000.0;
      end
      "ring_reset": begin
        min_checks = 1000;
        min_compared = 16 * case_frames[CLEAR_CASE];
        watchdog_ns = 2400.0 * case_frames[CLEAR_CASE] + 60000.0;
      end
      default: begin
        fail({"unknown test ", test_name});
        finish_run();
      end
    endcase
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none
    #0.1;
    started = 1;
  end

  initial begin
    wait (started);
    if (test_name == "workload") begin
      steps::test_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "resets") begin
      steps::test_resets();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "apb") begin
      steps::test_apb();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "wload") begin
      steps::test_wload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "stream_errors") begin
      steps::test_stream_errors();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "enable_clear") begin
      steps::test_enable_clear();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "large_bias") begin
      steps::test_large_bias();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "scan") begin
      steps::test_scan();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "ring_reset") begin
      steps::test_ring_reset();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "idle_wake") begin
      steps::test_idle_wake();
      finish_run();
    end
  end

  task automatic finish_run();
    int total_errors;
    int total_checks;
    total_errors = errors + u_mask.errors + u_apb.errors + u_feat.errors + u_wload.errors;
    total_checks = checks + u_mask.checks + u_apb.checks;
    $display("bench %s: %0d checks, %0d mask beats compared, %0d monitor checks, %0d errors",
             test_name, total_checks, u_mask.compared, monitor_checks, total_errors);
    if (total_checks < min_checks || u_mask.compared < min_compared) begin
      $display("BENCH FAIL only %0d checks ran and %0d mask beats were compared, at least %0d and %0d expected",
               total_checks, u_mask.compared, min_checks, min_compared);
      total_errors++;
    end
    if (total_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s", test_name);
      $error("bench %s failed", test_name);
    end
    $finish;
  endtask

endmodule
