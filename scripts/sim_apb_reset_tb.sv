`timescale 1ns/1ps
// The APB reset against a WLOAD_ADDR or CTRL write that is still crossing to the core.
module sim_apb_reset_tb;

  localparam realtime CLK_PERIOD = 0.952ns;
  localparam realtime PCLK_PERIOD = 10ns;
  localparam realtime PCLK_PHASE = 1.732ns;
  localparam realtime RESET_LENGTH = 60ns;
  localparam realtime OFFER_DELAY = 0.1ns;
  localparam realtime POINT_LIMIT = 20us;
  localparam realtime FRAME_LIMIT = 3us;

  localparam logic [11:0] CTRL_ADDR = 12'h004;
  localparam logic [11:0] STATUS_ADDR = 12'h00C;
  localparam logic [11:0] ERRORS_ADDR = 12'h010;
  localparam logic [11:0] FRAME_COUNT_ADDR = 12'h014;
  localparam logic [11:0] WLOAD_ADDR_ADDR = 12'h018;
  localparam logic [11:0] WLOAD_WORDS_ADDR = 12'h01C;

  localparam int ST_FRAME_BUSY = 1;
  localparam int ST_CONFIG_PENDING = 5;
  localparam int ST_CORE_RESET = 6;
  localparam int ST_MASK_PENDING = 7;
  localparam logic [3:0] ERR_WLOAD_DROPPED = 4'h2;

  localparam int IMAGE_PAIRS = 1536;
  localparam int FIRST_PAIR = 300;
  localparam int FIRST_PAIRS = 3;
  localparam int LOAD_PAIR = 767;       // 767 and 768 lie in different macro pairs
  localparam int LOAD_PAIRS = 2;
  localparam int IMAGE_PACKET = 255;
  localparam int FEATURE_BEATS = 8;
  localparam int MASK_BEATS = 16;

  // The core sees presetn at the third or fourth clk edge after the pin falls, so a first beat taken
  // more than 4 cycles after the fall meets a core that has seen the reset.
  localparam int LATE_CYCLES = 4;

  // An error bit is set within 12 pclk cycles of the event, and two more cover the read that follows.
  localparam int ERROR_WAIT_PCLKS = 14;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic         feat_tvalid = 1'b0;
  logic [127:0] feat_tdata = '0;
  logic         feat_tlast = 1'b0;
  wire          feat_tready;
  wire          mask_tvalid;
  wire          mask_tlast;
  wire  [127:0] mask_tdata;
  logic         mask_tready = 1'b1;
  logic         wload_tvalid = 1'b0;
  logic [127:0] wload_tdata = '0;
  logic         wload_tlast = 1'b0;
  wire          wload_tready;
  wire          apb_psel;
  wire          apb_penable;
  wire          apb_pwrite;
  wire  [11:0]  apb_paddr;
  wire  [31:0]  apb_pwdata;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  penticton dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .feat_tvalid (feat_tvalid),
    .feat_tlast  (feat_tlast),
    .feat_tready (feat_tready),
    .feat_tdata  (feat_tdata),
    .mask_tvalid (mask_tvalid),
    .mask_tlast  (mask_tlast),
    .mask_tready (mask_tready),
    .mask_tdata  (mask_tdata),
    .wload_tvalid(wload_tvalid),
    .wload_tlast (wload_tlast),
    .wload_tready(wload_tready),
    .wload_tdata (wload_tdata),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    ()
  );

  apb_master u_apb (
    .pclk   (pclk),
    .presetn(presetn),
    .psel   (apb_psel),
    .penable(apb_penable),
    .pwrite (apb_pwrite),
    .paddr  (apb_paddr),
    .pwdata (apb_pwdata),
    .prdata (apb_prdata),
    .pready (apb_pready),
    .pslverr(apb_pslverr)
  );

  // CLOCKS
  always #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_PERIOD / 2) pclk = !pclk;
  end

  // BOOKKEEPING
  int    errors = 0;
  string sweep = "setup";
  int    point = -1;

  function automatic void fail(input string text);
    errors++;
    if (errors > 400) return;
    if (point < 0) $display("APB RESET FAIL %s: %s", sweep, text);
    else $display("APB RESET FAIL %s q %0d: %s", sweep, point, text);
  endfunction

  // WEIGHT MACROS
  // Word pair a is word a mod 256 of pair a / 256, whose low macro holds bytes 0 to 31.
  `define WEIGHT_MACRO(pair, half) dut.u_datapath.u_weight_store.g_pair[pair].half.u_macro.memory

  function automatic logic [511:0] macro_pair(input int address);
    int row;
    row = address % 256;
    case (address / 256)
      0: return {`WEIGHT_MACRO(0, u_high)[row], `WEIGHT_MACRO(0, u_low)[row]};
      1: return {`WEIGHT_MACRO(1, u_high)[row], `WEIGHT_MACRO(1, u_low)[row]};
      2: return {`WEIGHT_MACRO(2, u_high)[row], `WEIGHT_MACRO(2, u_low)[row]};
      3: return {`WEIGHT_MACRO(3, u_high)[row], `WEIGHT_MACRO(3, u_low)[row]};
      4: return {`WEIGHT_MACRO(4, u_high)[row], `WEIGHT_MACRO(4, u_low)[row]};
      default: return {`WEIGHT_MACRO(5, u_high)[row], `WEIGHT_MACRO(5, u_low)[row]};
    endcase
  endfunction

  logic [511:0] saved [IMAGE_PAIRS];

  task automatic snapshot();
    for (int address = 0; address < IMAGE_PAIRS; address++) saved[address] = macro_pair(address);
  endtask

  // Counts the word pairs that differ from the snapshot, leaving out those that the load may write.
  function automatic int changed_pairs(input int skip_first, input int skip_count, output int first_changed);
    int count;
    count = 0;
    first_changed = -1;
    for (int address = 0; address < IMAGE_PAIRS; address++) begin
      if (address >= skip_first && address < skip_first + skip_count) continue;
      if (macro_pair(address) !== saved[address]) begin
        if (count == 0) first_changed = address;
        count++;
      end
    end
    return count;
  endfunction

  function automatic string pair_state(input int address, input logic [511:0] loaded_value);
    if (macro_pair(address) === loaded_value) return "loaded";
    if (macro_pair(address) === saved[address]) return "kept";
    return "changed";
  endfunction

  // STREAM CONTENTS
  // Every beat differs from those of other packets, frames and points.
  function automatic logic [127:0] beat_data(input int packet, input int pair, input int beat);
    logic [31:0] seed;
    seed = 32'h9E37_79B9 * (packet * 8192 + pair * 4 + beat + 1);
    return {seed ^ 32'hA5A5_0F0F, seed + 32'h1234_5678, {16'hBEA7, 8'(packet), 4'(pair), 4'(beat)}, seed};
  endfunction

  function automatic logic [511:0] pair_data(input int packet, input int pair);
    logic [511:0] value;
    for (int beat = 0; beat < 4; beat++) value[128*beat +: 128] = beat_data(packet, pair, beat);
    return value;
  endfunction

  function automatic logic [127:0] feature_data(input int frame, input int beat);
    return {16{8'(frame * 8 + beat + 3)}};
  endfunction

  // APB ACCESS
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    bit slverr;
    bit completed;
    u_apb.transfer(write, address, wdata, rdata, slverr, completed);
    if (!completed || slverr) begin
      fail($sformatf("%s of 0x%03h: completed %b pslverr %b", write ? "write" : "read", address, completed, slverr));
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    apb_access(1, address, value, ignored);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    apb_access(0, address, 0, value);
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    check_value(data, mask, value, what);
  endtask

  function automatic void check_value(input logic [31:0] data, input logic [31:0] mask, input logic [31:0] value,
                                      input string what);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s reads %h, expected %h under mask %h", what, data, value, mask));
    end
  endfunction

  // Polls STATUS until the core is out of reset and the resend has been applied.
  task automatic wait_resend(input string what);
    logic [31:0] status;
    for (int attempt = 0; attempt < 40; attempt++) begin
      reg_read(STATUS_ADDR, status);
      if (status[ST_CORE_RESET] === 1'b0 && status[ST_CONFIG_PENDING] === 1'b0) return;
    end
    fail($sformatf("%s: STATUS still %h after 40 reads", what, status));
  endtask

  // WEIGHT STREAM
  // Beats change OFFER_DELAY after a clk edge and are taken at the edge where wload_tready is high.
  realtime offer_time;
  realtime first_take_time;
  int      beats_taken;
  event    offered;

  task automatic send_packet(input int packet, input int pairs, input int limit_cycles);
    int total;
    int waited;
    total = 4 * pairs;
    beats_taken = 0;
    waited = 0;
    first_take_time = -1.0;
    wload_tdata = beat_data(packet, 0, 0);
    wload_tlast = total == 1;
    wload_tvalid = 1'b1;
    offer_time = $realtime;
    -> offered;
    while (beats_taken < total && waited < limit_cycles) begin
      @(posedge clk);
      waited++;
      if (wload_tready === 1'b1) begin
        if (beats_taken == 0) first_take_time = $realtime;
        beats_taken++;
      end
      #(OFFER_DELAY);
      if (beats_taken < total) begin
        wload_tdata = beat_data(packet, beats_taken / 4, beats_taken % 4);
        wload_tlast = beats_taken == total - 1;
      end
    end
    wload_tvalid = 1'b0;
    wload_tlast = 1'b0;
    wload_tdata = '0;
    if (beats_taken < total) begin
      fail($sformatf("packet %0d: %0d of %0d beats taken in %0d cycles", packet, beats_taken, total, limit_cycles));
    end
  endtask

  // FEATURE STREAM AND MASKS
  int      feature_frame = 0;
  int      features_taken = 0;
  realtime feature_last_take_time = 0;
  int      mask_beats = 0;
  int      mask_lasts = 0;
  int      mask_misplaced_lasts = 0;

  task automatic offer_frame(input int frame);
    feature_frame = frame;
    features_taken = 0;
    feat_tdata = feature_data(frame, 0);
    feat_tlast = 1'b0;
    feat_tvalid = 1'b1;
  endtask

  always @(posedge clk) begin
    if (feat_tvalid === 1'b1 && feat_tready === 1'b1) begin
      features_taken++;
      feature_last_take_time = $realtime;
      #(OFFER_DELAY);
      if (features_taken < FEATURE_BEATS) begin
        feat_tdata = feature_data(feature_frame, features_taken);
        feat_tlast = features_taken == FEATURE_BEATS - 1;
      end else begin
        feat_tvalid = 1'b0;
        feat_tlast = 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (mask_tvalid === 1'b1 && mask_tready === 1'b1) begin
      mask_beats++;
      if (mask_tlast === 1'b1) begin
        mask_lasts++;
        if (mask_beats % MASK_BEATS != 0) mask_misplaced_lasts++;
      end
    end
  end

  // PORT MONITORS
  // apb_pready and apb_pslverr are low from the first cycle of the synchronized reset. Both ready
  // outputs are low from the edge after the late bound until the resend, which needs pclk to see the
  // release first.
  int      apb_reset_edges = 0;
  int      apb_reset_clk_edges = 0;
  realtime apb_release_time = -1000.0;

  always @(posedge presetn) apb_release_time = $realtime;

  always @(posedge pclk) begin
    apb_reset_edges = presetn === 1'b0 ? apb_reset_edges + 1 : 0;
    if (apb_reset_edges >= 3 && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)) begin
      fail($sformatf("apb_pready %b apb_pslverr %b during presetn", apb_pready, apb_pslverr));
    end
  end

  always @(posedge clk) begin
    apb_reset_clk_edges = presetn === 1'b0 ? apb_reset_clk_edges + 1 : 0;
    if ((apb_reset_clk_edges > LATE_CYCLES || (presetn === 1'b1 && $realtime - apb_release_time < PCLK_PERIOD))
        && (wload_tready !== 1'b0 || feat_tready !== 1'b0)) begin
      fail($sformatf("wload_tready %b feat_tready %b before the resend after presetn", wload_tready, feat_tready));
    end
  end

  // KNOWN STATE
  // Both resets, the resend, and the first load of FIRST_PAIRS word pairs at FIRST_PAIR.
  task automatic restore();
    @(posedge clk);
    #(CLK_PERIOD * 0.37);
    rst_n = 1'b0;
    presetn = 1'b0;
    feat_tvalid = 1'b0;
    feat_tlast = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    presetn = 1'b1;
    mask_beats = 0;
    mask_lasts = 0;
    mask_misplaced_lasts = 0;
    wait_resend("after both resets");
    expect_reg(ERRORS_ADDR, 32'hF, 0, "ERRORS after both resets");

    reg_write(WLOAD_ADDR_ADDR, FIRST_PAIR);
    @(posedge clk);
    #(OFFER_DELAY);
    send_packet(0, FIRST_PAIRS, 200);
    repeat (10) @(posedge clk);
    expect_reg(WLOAD_WORDS_ADDR, 32'hFFF, FIRST_PAIRS, "WLOAD_WORDS after the first load");
    expect_reg(STATUS_ADDR, 32'hFF, 0, "STATUS after the first load");
    expect_reg(ERRORS_ADDR, 32'hF, 0, "ERRORS after the first load");
    for (int pair = 0; pair < FIRST_PAIRS; pair++) begin
      if (macro_pair(FIRST_PAIR + pair) !== pair_data(0, pair)) begin
        fail($sformatf("first load: word pair %0d does not hold the packet's word pair %0d", FIRST_PAIR + pair, pair));
      end
    end
  endtask

  // The clocks drift 0.48 ns against each other in each pclk cycle, so a wait of a few cycles
  // spreads the phase of clk at the setup edge over the sweep.
  task automatic spread_phase(input int q);
    repeat ((q * 37) % 119) @(posedge pclk);
    #1ns;
  endtask

  // WLOAD_ADDR POINT
  // The packet is offered q clk edges after the setup edge of the write, and presetn falls
  // fall_delay after the offer.
  int loaded = 0;
  int dropped = 0;
  int load_points = 0;

  task automatic run_load_point(input int q);
    realtime     fall_delay;
    realtime     setup_time;
    realtime     fall_time;
    realtime     done_time;
    bit          write_completed;
    bit          slverr;
    logic [31:0] rdata;
    logic [31:0] ctrl;
    logic [31:0] wload_addr;
    logic [31:0] status;
    logic [31:0] frame_count;
    logic [31:0] error_bits;
    logic [31:0] words;
    logic [31:0] words_after;
    int          changed;
    int          first_changed;
    bit          is_loaded;
    bit          is_dropped;
    bit          must_drop;
    bit          must_load;
    string       rule;
    int          packet;

    point = q;
    packet = q + 1;
    fall_delay = 0.5ns * (q % 13);
    restore();
    snapshot();

    spread_phase(q);
    fork
      begin
        u_apb.transfer(1, WLOAD_ADDR_ADDR, LOAD_PAIR, rdata, slverr, write_completed);
        done_time = u_apb.done_time;
      end
      begin
        @(posedge pclk);
        setup_time = $realtime;
        @(posedge clk);
        repeat (q) @(posedge clk);
        #(OFFER_DELAY);
        send_packet(packet, LOAD_PAIRS, 2000);
      end
      begin
        @(offered);
        #(fall_delay);
        presetn = 1'b0;
        fall_time = $realtime;
        #(RESET_LENGTH);
        presetn = 1'b1;
      end
    join

    // AFTER THE RESEND
    wait_resend("after presetn");
    reg_read(CTRL_ADDR, ctrl);
    reg_read(WLOAD_ADDR_ADDR, wload_addr);
    reg_read(STATUS_ADDR, status);
    reg_read(FRAME_COUNT_ADDR, frame_count);
    reg_read(ERRORS_ADDR, error_bits);
    reg_read(WLOAD_WORDS_ADDR, words);
    changed = changed_pairs(LOAD_PAIR, LOAD_PAIRS, first_changed);
    is_loaded = words == LOAD_PAIRS && macro_pair(LOAD_PAIR) === pair_data(packet, 0)
                && macro_pair(LOAD_PAIR + 1) === pair_data(packet, 1);
    is_dropped = words == FIRST_PAIRS && macro_pair(LOAD_PAIR) === saved[LOAD_PAIR]
                 && macro_pair(LOAD_PAIR + 1) === saved[LOAD_PAIR + 1];

    // The write reaches the core no earlier than its access phase, one pclk cycle after the setup edge.
    // A write that completed has been applied, so a beat taken after it and before the core can have
    // seen presetn opens the load.
    must_drop = 0;
    must_load = 0;
    rule = "either";
    if (first_take_time <= setup_time + PCLK_PERIOD) begin
      must_drop = 1;
      rule = "dropped, taken before the write's access phase";
    end else if (first_take_time > fall_time + LATE_CYCLES * CLK_PERIOD) begin
      must_drop = 1;
      rule = "dropped, taken after the core has seen presetn";
    end else if (write_completed && first_take_time > done_time && first_take_time <= fall_time + CLK_PERIOD) begin
      must_load = 1;
      rule = "loaded, taken after the write completed";
    end

    $display("APB RESET wload q %0d: offer %.3f ns after setup, first beat taken %.3f ns and presetn %.3f ns after the offer, write %s, WLOAD_WORDS %0d, %s (allowed %s)",
             q, offer_time - setup_time, first_take_time - offer_time, fall_time - offer_time,
             write_completed ? "completed" : "abandoned", words, is_loaded ? "loaded" : is_dropped ? "dropped" : "neither",
             rule);

    // Error events from before the reset are lost, and the packet's own drop is one of them.
    check_value(ctrl, 32'hFFFF_FFFF, 0, "CTRL after presetn");
    check_value(wload_addr, 32'hFFFF_FFFF, 0, "WLOAD_ADDR after presetn");
    check_value(status, 32'hFF, 0, "STATUS after presetn and the packet");
    check_value(frame_count, 32'hFFFF_FFFF, 0, "FRAME_COUNT after presetn");
    check_value(error_bits, 32'hF, 0, "ERRORS after presetn");
    if (changed != 0) begin
      fail($sformatf("%0d word pairs outside %0d and %0d changed, the first at %0d", changed, LOAD_PAIR,
                     LOAD_PAIR + 1, first_changed));
    end
    if (!is_loaded && !is_dropped) begin
      fail($sformatf("neither loaded nor dropped: WLOAD_WORDS %0d, pair %0d %s, pair %0d %s", words, LOAD_PAIR,
                     pair_state(LOAD_PAIR, pair_data(packet, 0)), LOAD_PAIR + 1,
                     pair_state(LOAD_PAIR + 1, pair_data(packet, 1))));
    end else if (must_drop && !is_dropped) begin
      fail($sformatf("loaded, but the outcome must be %s", rule));
    end else if (must_load && !is_loaded) begin
      fail($sformatf("dropped, but the outcome must be %s", rule));
    end
    if (is_loaded) loaded++;
    if (is_dropped) dropped++;
    load_points++;

    // PROBE
    // Nothing is armed after the resend, so a packet now is dropped and flagged, and writes nothing.
    snapshot();
    @(posedge clk);
    #(OFFER_DELAY);
    send_packet(packet + 100, 1, 200);
    if (first_take_time <= fall_time + LATE_CYCLES * CLK_PERIOD) fail("probe taken before the late bound");
    repeat (ERROR_WAIT_PCLKS) @(posedge pclk);
    #1ns;
    reg_read(WLOAD_WORDS_ADDR, words_after);
    changed = changed_pairs(0, 0, first_changed);
    if (words_after !== words || changed != 0) begin
      fail($sformatf("probe after the resend was loaded: WLOAD_WORDS %0d, %0d word pairs changed, the first at %0d",
                     words_after, changed, first_changed));
    end
    expect_reg(ERRORS_ADDR, 32'hF, ERR_WLOAD_DROPPED, "ERRORS after the probe");
    expect_reg(STATUS_ADDR, 32'hFF, 0, "STATUS after the probe");
  endtask

  // CTRL POINT
  // A whole feature frame waits at the port, blocked by ENABLE = 0, while CTRL.ENABLE = 1 is written.
  // presetn falls where the packet of the other sweep would be offered, plus the same fall_delay.
  int started = 0;
  int idle = 0;
  int enable_points = 0;

  task automatic run_enable_point(input int q);
    realtime     fall_delay;
    realtime     setup_time;
    realtime     fall_time;
    realtime     resend_time;
    bit          write_completed;
    bit          slverr;
    logic [31:0] rdata;
    logic [31:0] ctrl;
    logic [31:0] status;
    logic [31:0] frame_count;
    logic [31:0] error_bits;
    logic [31:0] words;
    int          taken;
    bit          is_started;
    bit          is_idle;

    point = q;
    fall_delay = 0.5ns * (q % 13);
    restore();
    offer_frame(q + 1);

    spread_phase(q);
    fork
      u_apb.transfer(1, CTRL_ADDR, 1, rdata, slverr, write_completed);
      begin
        @(posedge pclk);
        setup_time = $realtime;
        @(posedge clk);
        repeat (q) @(posedge clk);
        #(OFFER_DELAY + fall_delay);
        presetn = 1'b0;
        fall_time = $realtime;
        #(RESET_LENGTH);
        presetn = 1'b1;
      end
    join

    // AFTER THE RESEND
    // A frame that started runs on and sends its mask, and ENABLE = 0 holds the rest of the frame.
    wait_resend("after presetn");
    resend_time = $realtime;
    taken = features_taken;
    do begin
      reg_read(STATUS_ADDR, status);
    end while ((status[ST_FRAME_BUSY] !== 1'b0 || status[ST_MASK_PENDING] !== 1'b0)
               && $realtime - resend_time < FRAME_LIMIT);
    repeat (200) @(posedge clk);
    reg_read(CTRL_ADDR, ctrl);
    reg_read(STATUS_ADDR, status);
    reg_read(FRAME_COUNT_ADDR, frame_count);
    reg_read(ERRORS_ADDR, error_bits);
    reg_read(WLOAD_WORDS_ADDR, words);
    is_started = frame_count == 1 && taken == FEATURE_BEATS && mask_beats == MASK_BEATS && mask_lasts == 1
                 && mask_misplaced_lasts == 0;
    is_idle = frame_count == 0 && mask_beats == 0;

    $display("APB RESET enable q %0d: presetn %.3f ns after setup, write %s, %0d feature beats taken, the last %.3f ns after presetn, FRAME_COUNT %0d, %0d mask beats, %s",
             q, fall_time - setup_time, write_completed ? "completed" : "abandoned", taken,
             taken == 0 ? 0.0 : feature_last_take_time - fall_time, frame_count, mask_beats,
             is_started ? "started" : is_idle ? "idle" : "neither");

    check_value(ctrl, 32'hFFFF_FFFF, 0, "CTRL after presetn");
    check_value(status, 32'hFF, 0, "STATUS after presetn and the frame");
    check_value(error_bits, 32'hF, 0, "ERRORS after presetn");
    check_value(words, 32'hFFF, FIRST_PAIRS, "WLOAD_WORDS after presetn");
    if (taken > 0 && feature_last_take_time > fall_time + LATE_CYCLES * CLK_PERIOD) begin
      fail($sformatf("a feature beat was taken %.3f ns after presetn fell, once the core had seen it",
                     feature_last_take_time - fall_time));
    end
    if (features_taken != taken) begin
      fail($sformatf("%0d feature beats taken after the resend with ENABLE = 0", features_taken - taken));
    end
    if (!is_started && !is_idle) begin
      fail($sformatf("neither started nor idle: FRAME_COUNT %0d, %0d feature beats, %0d mask beats with %0d tlast",
                     frame_count, taken, mask_beats, mask_lasts));
    end
    if (is_started) started++;
    if (is_idle) idle++;
    enable_points++;
  endtask

  // SWEEP
  initial begin
    int first;
    int last;
    string cases;
    if (!$value$plusargs("first=%d", first)) first = 0;
    if (!$value$plusargs("last=%d", last)) last = 63;
    if (!$value$plusargs("case=%s", cases)) cases = "both";
    if (first < 0 || last > 63 || first > last || !(cases inside {"both", "wload", "enable"})) begin
      $display("APB RESET FAIL: q range %0d to %0d or case %s not known", first, last, cases);
      $fatal(1, "bad plusargs");
    end

    // A whole image of distinct word pairs first, so that a stray write of any value shows.
    restore();
    reg_write(WLOAD_ADDR_ADDR, 0);
    @(posedge clk);
    #(OFFER_DELAY);
    send_packet(IMAGE_PACKET, IMAGE_PAIRS, 4 * IMAGE_PAIRS + 200);
    repeat (10) @(posedge clk);
    expect_reg(WLOAD_WORDS_ADDR, 32'hFFF, IMAGE_PAIRS, "WLOAD_WORDS after the whole image");
    for (int address = 0; address < IMAGE_PAIRS; address++) begin
      if (macro_pair(address) !== pair_data(IMAGE_PACKET, address)) begin
        fail($sformatf("whole image: word pair %0d does not hold the packet's word pair", address));
      end
    end

    if (cases != "enable") begin
      sweep = "wload";
      for (int q = first; q <= last; q++) run_load_point(q);
      point = -1;
      if (loaded == 0 || dropped == 0) fail("the sweep did not reach both outcomes");
      $display("APB RESET loaded %0d dropped %0d of %0d", loaded, dropped, load_points);
    end
    if (cases != "wload") begin
      sweep = "enable";
      for (int q = first; q <= last; q++) run_enable_point(q);
      point = -1;
      if (started == 0 || idle == 0) fail("the sweep did not reach both outcomes");
      $display("APB RESET ENABLE started %0d idle %0d of %0d", started, idle, enable_points);
    end

    if (errors == 0) begin
      $display("APB RESET PASS");
      $finish;
    end
    $display("APB RESET FAIL: %0d errors", errors);
    $fatal(1, "sweep failed");
  end

  // WATCHDOG
  initial begin
    #(POINT_LIMIT * 128);
    fail("the sweep did not finish in time");
    $display("APB RESET FAIL: %0d errors", errors);
    $fatal(1, "sweep did not finish in time");
  end

endmodule
