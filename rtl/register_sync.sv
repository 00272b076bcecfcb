// Control, status and error handshakes between the APB clock and the core clock.
module register_sync (
  // APB side
  input  logic        pclk,
  input  logic        apb_reset,
  input  logic        core_alive_apb,       // rst_n seen in pclk
  input  logic        write_start,          // core-bound write enters its access phase
  input  logic [1:0]  write_kind,
  input  logic        write_flag,
  input  logic [10:0] write_addr,
  input  logic        apb_enable,           // CTRL.ENABLE and WLOAD_ADDR, carried by the resend
  input  logic [10:0] apb_wload_addr,
  output logic        write_done,
  input  logic        status_start,
  output logic        status_done,
  output logic [73:0] status_hold,
  output logic        error_valid,
  output logic [3:0]  error_word,

  // core side
  input  logic        clk,
  input  logic        core_reset,
  input  logic        apb_alive_core,       // presetn seen in clk
  input  logic        scan_en,
  output logic        ctrl_enable,
  output logic [10:0] ctrl_wload_addr,
  output logic        ctrl_wload_arm,
  output logic        config_pending,
  output logic        control_toggle,       // flips on each control value, taken by the core
  output logic        clear_toggle,         // flips on each CLEAR_STATE
  output logic        error_waiting,
  input  logic        frame_busy,
  input  logic        clear_pending,
  input  logic [6:0]  ring_count,
  input  logic        load_open,
  input  logic        load_armed,
  input  logic        mask_pending,
  input  logic [31:0] frame_count,
  input  logic [11:0] wload_words,
  input  logic [15:0] frame_cycles,
  input  logic        err_feat_frame,
  input  logic        err_wload_dropped,
  input  logic        err_wload_partial,
  input  logic        err_wload_range
);

  localparam logic [1:0] KIND_CTRL = 2'd0;
  localparam logic [1:0] KIND_COMMAND = 2'd1;
  localparam logic [1:0] KIND_WLOAD_ADDR = 2'd2;
  localparam logic [1:0] KIND_RESEND = 2'd3;

  // Each end of every handshake is cleared by its own reset and by the other domain's reset pin
  // seen through a synchronizer. The pin leads the other side's toggles by at least two of that
  // side's cycles, so a toggle cleared by a reset is never taken as a request.
  logic link_reset_apb;
  logic link_reset_core;

  assign link_reset_apb = apb_reset | !core_alive_apb;
  assign link_reset_core = core_reset | !apb_alive_core;

  // CONTROL CHANNEL, APB SIDE
  logic        control_req;
  logic        control_ack_seen;
  logic        control_in_flight;
  logic        control_is_resend;
  logic        resend_needed;
  logic        write_waiting;
  logic        control_send;
  logic        control_sent;
  logic        control_clk;
  logic [1:0]  control_kind;
  logic        control_flag;
  logic [10:0] control_addr;

  assign control_send = !link_reset_apb && !control_in_flight && (resend_needed || write_waiting);
  assign control_sent = control_in_flight && control_ack_seen == control_req;
  assign write_done = !link_reset_apb && control_sent && !control_is_resend;

  always_ff @(posedge pclk) begin
    if (link_reset_apb) begin
      control_req <= 1'b0;
      control_in_flight <= 1'b0;
      control_is_resend <= 1'b0;
      resend_needed <= 1'b1;
      write_waiting <= 1'b0;
    end else begin
      if (write_start) begin
        write_waiting <= 1'b1;
      end
      if (control_sent) begin
        control_in_flight <= 1'b0;
        if (control_is_resend) begin
          resend_needed <= 1'b0;
        end else begin
          write_waiting <= 1'b0;
        end
      end else if (control_send) begin
        control_req <= !control_req;
        control_in_flight <= 1'b1;
        control_is_resend <= resend_needed;
      end
    end
  end

  // The resend goes ahead of a waiting write, so the write's value is applied last.
  clock_gate u_control_gate (
    .clk        (pclk),
    .enable     (control_send | apb_reset),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (resend_needed) begin
      control_kind <= KIND_RESEND;
      control_flag <= apb_enable;
      control_addr <= apb_wload_addr;
    end else begin
      control_kind <= write_kind;
      control_flag <= write_flag;
      control_addr <= write_addr;
    end
  end

  // CONTROL CHANNEL, CORE SIDE
  logic        control_req_seen;
  logic        control_ack;
  logic        control_new;
  logic        wload_addr_clk;

  sync_cell u_control_req_sync (
    .clk(clk),
    .d  (control_req),
    .q  (control_req_seen)
  );

  sync_cell u_control_ack_sync (
    .clk(pclk),
    .d  (control_ack),
    .q  (control_ack_seen)
  );

  assign control_new = !link_reset_core && control_req_seen != control_ack;

  always_ff @(posedge clk) begin
    if (link_reset_core) begin
      control_ack <= 1'b0;
      ctrl_enable <= 1'b0;
      config_pending <= 1'b1;
      ctrl_wload_arm <= 1'b0;
    end else begin
      control_ack <= control_req_seen;
      ctrl_wload_arm <= control_new && control_kind == KIND_WLOAD_ADDR;
      if (control_new && (control_kind == KIND_CTRL || control_kind == KIND_RESEND)) begin
        ctrl_enable <= control_flag;
      end
      if (control_new && control_kind == KIND_RESEND) begin
        config_pending <= 1'b0;
      end
    end
  end

  // The core may be stopped when a value arrives, so it is told by toggles that it acknowledges
  // on its next clock edge. Only rst_n clears them, as it clears the core's copies: a toggle
  // cleared by presetn alone would read as a new CLEAR_STATE.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      control_toggle <= 1'b0;
      clear_toggle <= 1'b0;
    end else if (control_new) begin
      control_toggle <= !control_toggle;
      if (control_kind == KIND_COMMAND && control_flag) begin
        clear_toggle <= !clear_toggle;
      end
    end
  end

  clock_gate u_wload_addr_gate (
    .clk        (clk),
    .enable     ((control_new && control_kind[1]) | link_reset_core),
    .test_enable(scan_en),
    .gated_clk  (wload_addr_clk)
  );

  always_ff @(posedge wload_addr_clk) begin
    if (link_reset_core) begin
      ctrl_wload_addr <= '0;
    end else begin
      ctrl_wload_addr <= control_addr;
    end
  end

  // STATUS CHANNEL, APB SIDE
  logic status_req;
  logic status_ack_seen;
  logic status_in_flight;

  assign status_done = !link_reset_apb && status_in_flight && status_ack_seen == status_req;

  always_ff @(posedge pclk) begin
    if (link_reset_apb) begin
      status_req <= 1'b0;
      status_in_flight <= 1'b0;
    end else if (status_start) begin
      status_req <= !status_req;
      status_in_flight <= 1'b1;
    end else if (status_done) begin
      status_in_flight <= 1'b0;
    end
  end

  // STATUS CHANNEL, CORE SIDE
  logic status_req_seen;
  logic status_ack;
  logic status_capture;
  logic status_clk;

  sync_cell u_status_req_sync (
    .clk(clk),
    .d  (status_req),
    .q  (status_req_seen)
  );

  sync_cell u_status_ack_sync (
    .clk(pclk),
    .d  (status_ack),
    .q  (status_ack_seen)
  );

  assign status_capture = !link_reset_core && status_req_seen != status_ack;

  always_ff @(posedge clk) begin
    if (link_reset_core) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_req_seen;
    end
  end

  // The snapshot has no reset and its gate stays closed during rst_n, unlike every other gate.
  // A read that completes as rst_n is first sampled in pclk then still finds a stable snapshot.
  clock_gate u_status_gate (
    .clk        (clk),
    .enable     (status_capture),
    .test_enable(scan_en),
    .gated_clk  (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_hold <= {frame_cycles, wload_words, frame_count, ring_count, mask_pending,
                    config_pending, clear_pending, load_armed, load_open, frame_busy, ctrl_enable};
  end

  // ERROR CHANNEL, CORE SIDE
  logic [3:0] error_events;
  logic [3:0] error_pending;
  logic       error_req;
  logic       error_ack_seen;
  logic       error_move;

  assign error_events = {err_wload_range, err_wload_partial, err_wload_dropped, err_feat_frame};
  assign error_move = error_req == error_ack_seen && error_pending != 4'd0;

  always_ff @(posedge clk) begin
    if (link_reset_core) begin
      error_pending <= 4'd0;
      error_req <= 1'b0;
    end else if (error_move) begin
      error_pending <= error_events;
      error_req <= !error_req;
    end else begin
      error_pending <= error_pending | error_events;
    end
  end

  assign error_waiting = error_pending != 4'd0 || error_req != error_ack_seen;

  // The held word has no reset, so it stays stable until the APB side has taken it.
  always_ff @(posedge clk) begin
    if (error_move) begin
      error_word <= error_pending;
    end
  end

  // ERROR CHANNEL, APB SIDE
  logic error_req_seen;
  logic error_ack;

  sync_cell u_error_req_sync (
    .clk(pclk),
    .d  (error_req),
    .q  (error_req_seen)
  );

  sync_cell u_error_ack_sync (
    .clk(clk),
    .d  (error_ack),
    .q  (error_ack_seen)
  );

  assign error_valid = !link_reset_apb && error_req_seen != error_ack;

  always_ff @(posedge pclk) begin
    if (link_reset_apb) begin
      error_ack <= 1'b0;
    end else begin
      error_ack <= error_req_seen;
    end
  end

endmodule
