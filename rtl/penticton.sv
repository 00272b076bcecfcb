// Speech enhancement mask estimator, top level.
module penticton #(
  parameter int LANES = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         feat_tvalid,
  input  logic         feat_tlast,
  output logic         feat_tready,
  input  logic [127:0] feat_tdata,
  output logic         mask_tvalid,
  output logic         mask_tlast,
  input  logic         mask_tready,
  output logic [127:0] mask_tdata,
  input  logic         wload_tvalid,
  input  logic         wload_tlast,
  output logic         wload_tready,
  input  logic [127:0] wload_tdata,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // CLOCKS AND RESETS
  logic pclk_int;
  logic core_reset;
  logic apb_reset;
  logic core_alive_apb;
  logic apb_alive_core;

  test_clock_mux u_test_clock_mux (
    .clk      (clk),
    .pclk     (pclk),
    .scan_mode(scan_mode),
    .pclk_int (pclk_int)
  );

  reset_sync u_core_reset_sync (
    .clk      (clk),
    .reset_n  (rst_n),
    .scan_mode(scan_mode),
    .reset    (core_reset)
  );

  reset_sync u_apb_reset_sync (
    .clk      (pclk_int),
    .reset_n  (presetn),
    .scan_mode(scan_mode),
    .reset    (apb_reset)
  );

  // Each reset pin is carried to the other domain, where it clears that end of every handshake.
  sync_cell u_core_alive_sync (
    .clk(pclk_int),
    .d  (rst_n),
    .q  (core_alive_apb)
  );

  sync_cell u_apb_alive_sync (
    .clk(clk),
    .d  (presetn),
    .q  (apb_alive_core)
  );

  // ROOT CLOCK GATE
  // The core runs on core_clk, which stops while no wake source is seen. The reset synchronizers,
  // the clk side of register_sync, both stream inputs and the controller stay on clk.
  logic core_clk;
  logic core_clock_on;
  logic core_clock_was_on;
  logic link_reset;
  logic feat_held;
  logic frame_can_start;
  logic control_toggle;
  logic clear_toggle;
  logic control_seen;
  logic error_waiting;
  logic core_busy;

  // REGISTER INTERFACE
  logic        write_start;
  logic [1:0]  write_kind;
  logic        write_flag;
  logic [10:0] write_addr;
  logic        write_done;
  logic        apb_enable;
  logic [10:0] apb_wload_addr;
  logic        status_start;
  logic        status_done;
  logic [73:0] status_hold;
  logic        error_valid;
  logic [3:0]  error_word;

  apb_regs u_apb_regs (
    .pclk        (pclk_int),
    .apb_reset   (apb_reset),
    .scan_en     (scan_en),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .core_alive  (core_alive_apb),
    .write_start (write_start),
    .write_kind  (write_kind),
    .write_flag  (write_flag),
    .write_addr  (write_addr),
    .ctrl_enable (apb_enable),
    .wload_addr  (apb_wload_addr),
    .write_done  (write_done),
    .status_start(status_start),
    .status_done (status_done),
    .status_hold (status_hold),
    .error_valid (error_valid),
    .error_word  (error_word)
  );

  logic        ctrl_enable;
  logic [10:0] ctrl_wload_addr;
  logic        ctrl_wload_arm;
  logic        config_pending;
  logic        frame_busy;
  logic        clear_pending;
  logic [6:0]  ring_count;
  logic        load_open;
  logic        load_armed;
  logic        mask_busy;
  logic [31:0] frame_count;
  logic [11:0] wload_words;
  logic [15:0] frame_cycles;
  logic        err_feat_frame;
  logic        err_wload_dropped;
  logic        err_wload_partial;
  logic        err_wload_range;

  register_sync u_register_sync (
    .pclk             (pclk_int),
    .apb_reset        (apb_reset),
    .core_alive_apb   (core_alive_apb),
    .write_start      (write_start),
    .write_kind       (write_kind),
    .write_flag       (write_flag),
    .write_addr       (write_addr),
    .apb_enable       (apb_enable),
    .apb_wload_addr   (apb_wload_addr),
    .write_done       (write_done),
    .status_start     (status_start),
    .status_done      (status_done),
    .status_hold      (status_hold),
    .error_valid      (error_valid),
    .error_word       (error_word),
    .clk              (clk),
    .core_reset       (core_reset),
    .apb_alive_core   (apb_alive_core),
    .scan_en          (scan_en),
    .ctrl_enable      (ctrl_enable),
    .ctrl_wload_addr  (ctrl_wload_addr),
    .ctrl_wload_arm   (ctrl_wload_arm),
    .config_pending   (config_pending),
    .control_toggle   (control_toggle),
    .clear_toggle     (clear_toggle),
    .error_waiting    (error_waiting),
    .frame_busy       (frame_busy),
    .clear_pending    (clear_pending),
    .ring_count       (ring_count),
    .load_open        (load_open),
    .load_armed       (load_armed),
    .mask_pending     (mask_busy),
    .frame_count      (frame_count),
    .wload_words      (wload_words),
    .frame_cycles     (frame_cycles),
    .err_feat_frame   (err_feat_frame),
    .err_wload_dropped(err_wload_dropped),
    .err_wload_partial(err_wload_partial),
    .err_wload_range  (err_wload_range)
  );

  // STREAMS
  logic          feat_accept;
  logic          feat_release;
  logic          feat_frame_ready;
  logic [1023:0] feat_bands;
  logic          mask_wr_en;
  logic [7:0]    mask_wr_index;
  logic [63:0]   mask_wr_data;
  logic          mask_commit;
  logic          wl_wr_en;
  logic [10:0]   wl_wr_addr;
  logic [511:0]  wl_wr_data;

  feature_in u_feature_in (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .feat_tvalid     (feat_tvalid),
    .feat_tlast      (feat_tlast),
    .feat_tdata      (feat_tdata),
    .feat_tready     (feat_tready),
    .feat_accept     (feat_accept),
    .feat_release    (feat_release),
    .core_clock_was_on(core_clock_was_on),
    .feat_frame_ready(feat_frame_ready),
    .feat_held       (feat_held),
    .feat_bands      (feat_bands),
    .err_feat_frame  (err_feat_frame)
  );

  mask_out u_mask_out (
    .clk          (core_clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .mask_wr_en   (mask_wr_en),
    .mask_wr_index(mask_wr_index),
    .mask_wr_data (mask_wr_data),
    .mask_commit  (mask_commit),
    .mask_busy    (mask_busy),
    .mask_tvalid  (mask_tvalid),
    .mask_tlast   (mask_tlast),
    .mask_tdata   (mask_tdata),
    .mask_tready  (mask_tready)
  );

  weight_load u_weight_load (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .wload_tvalid     (wload_tvalid),
    .wload_tlast      (wload_tlast),
    .wload_tdata      (wload_tdata),
    .wload_tready     (wload_tready),
    .ctrl_enable      (ctrl_enable),
    .config_pending   (config_pending),
    .ctrl_wload_addr  (ctrl_wload_addr),
    .ctrl_wload_arm   (ctrl_wload_arm),
    .frame_busy       (frame_busy),
    .load_open        (load_open),
    .load_armed       (load_armed),
    .wload_words      (wload_words),
    .wl_wr_en         (wl_wr_en),
    .wl_wr_addr       (wl_wr_addr),
    .wl_wr_data       (wl_wr_data),
    .err_wload_dropped(err_wload_dropped),
    .err_wload_partial(err_wload_partial),
    .err_wload_range  (err_wload_range)
  );

  // ROOT GATE CONTROL
  assign link_reset = core_reset | !apb_alive_core;
  assign frame_can_start = ctrl_enable && !config_pending && !load_open;

  core_clock_control u_core_clock_control (
    .clk              (clk),
    .link_reset       (link_reset),
    .feature_held     (feat_held),
    .frame_can_start  (frame_can_start),
    .load_busy        (load_open | wl_wr_en),
    .control_wake     (control_toggle != control_seen),
    .error_wake       (error_waiting),
    .core_busy        (core_busy),
    .core_clock_on    (core_clock_on),
    .core_clock_was_on(core_clock_was_on)
  );

  clock_gate u_core_gate (
    .clk        (clk),
    .enable     (core_clock_on),
    .test_enable(scan_en),
    .gated_clk  (core_clk)
  );

  // CORE
  datapath u_datapath (
    .clk             (core_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .ctrl_enable     (ctrl_enable),
    .config_pending  (config_pending),
    .control_toggle  (control_toggle),
    .clear_toggle    (clear_toggle),
    .control_seen    (control_seen),
    .core_busy       (core_busy),
    .load_open       (load_open),
    .wl_wr_en        (wl_wr_en),
    .wl_wr_addr      (wl_wr_addr),
    .wl_wr_data      (wl_wr_data),
    .feat_frame_ready(feat_frame_ready),
    .feat_bands      (feat_bands),
    .feat_release    (feat_release),
    .feat_accept     (feat_accept),
    .mask_wr_en      (mask_wr_en),
    .mask_wr_index   (mask_wr_index),
    .mask_wr_data    (mask_wr_data),
    .mask_commit     (mask_commit),
    .mask_busy       (mask_busy),
    .frame_busy      (frame_busy),
    .clear_pending   (clear_pending),
    .ring_count      (ring_count),
    .frame_count     (frame_count),
    .frame_cycles    (frame_cycles)
  );

  // SCAN
  // The chains are stitched after placement, which connects scan_in and drives scan_out.
  assign scan_out = 16'd0;

endmodule
