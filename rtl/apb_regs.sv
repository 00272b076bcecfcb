// APB register file in the APB clock domain.
module apb_regs (
  input  logic        pclk,
  input  logic        apb_reset,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // handshakes to the core
  input  logic        core_alive,
  output logic        write_start,
  output logic [1:0]  write_kind,
  output logic        write_flag,
  output logic [10:0] write_addr,
  output logic        ctrl_enable,
  output logic [10:0] wload_addr,
  input  logic        write_done,
  output logic        status_start,
  input  logic        status_done,
  input  logic [73:0] status_hold,
  input  logic        error_valid,
  input  logic [3:0]  error_word
);

  // word offsets
  localparam logic [9:0] REG_ID = 10'd0;
  localparam logic [9:0] REG_CTRL = 10'd1;
  localparam logic [9:0] REG_COMMAND = 10'd2;
  localparam logic [9:0] REG_STATUS = 10'd3;
  localparam logic [9:0] REG_ERRORS = 10'd4;
  localparam logic [9:0] REG_FRAME_COUNT = 10'd5;
  localparam logic [9:0] REG_WLOAD_ADDR = 10'd6;
  localparam logic [9:0] REG_WLOAD_WORDS = 10'd7;
  localparam logic [9:0] REG_FRAME_CYCLES = 10'd8;

  localparam logic [31:0] STATUS_CORE_RESET = 32'h0000_0040;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_WRITE,
    WAIT_STATUS
  } state_t;

  state_t      state;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic [3:0]  errors;
  logic [9:0]  word;
  logic        access;
  logic        core_bound;
  logic        snapshot;
  logic        local_read;
  logic        bad_access;
  logic        complete;
  logic [31:0] read_data;
  logic [31:0] status_data;
  logic        prdata_load;
  logic        prdata_clk;
  logic        wload_addr_clk;
  logic [7:0]  revision;

  // DECODE
  assign word = apb_paddr[11:2];
  assign access = apb_psel && apb_penable && !pready_q && state == IDLE;
  assign core_bound = apb_pwrite && (word == REG_CTRL || word == REG_COMMAND || word == REG_WLOAD_ADDR);
  assign snapshot = !apb_pwrite && (word == REG_STATUS || word == REG_FRAME_COUNT
                                    || word == REG_WLOAD_WORDS || word == REG_FRAME_CYCLES);
  assign local_read = !apb_pwrite && (word == REG_ID || word == REG_CTRL || word == REG_COMMAND
                                      || word == REG_ERRORS || word == REG_WLOAD_ADDR);
  assign bad_access = !core_bound && !snapshot && !local_read && !(apb_pwrite && word == REG_ERRORS);

  // While the core is in reset, core-bound writes and snapshot reads complete at once.
  assign write_start = access && core_bound && core_alive;
  assign status_start = access && snapshot && core_alive;

  assign write_kind = word == REG_CTRL ? 2'd0 : word == REG_COMMAND ? 2'd1 : 2'd2;
  assign write_flag = apb_pwdata[0];
  assign write_addr = apb_pwdata[10:0];

  // REVISION FIELD
  revision_ties #(
    .REVISION(penticton_pkg::METAL_REVISION)
  ) u_revision (
    .revision(revision)
  );

  // READ DATA
  always_comb begin
    case (word)
      REG_ID:         read_data = {penticton_pkg::DEVICE_ID, revision};
      REG_CTRL:       read_data = {31'd0, ctrl_enable};
      REG_ERRORS:     read_data = {28'd0, errors};
      REG_WLOAD_ADDR: read_data = {21'd0, wload_addr};
      default:        read_data = 32'd0;
    endcase
  end

  always_comb begin
    if (!core_alive) begin
      status_data = word == REG_STATUS ? STATUS_CORE_RESET : 32'd0;
    end else begin
      case (word)
        REG_STATUS:      status_data = {17'd0, status_hold[13:7], status_hold[6], 1'b0, status_hold[5:0]};
        REG_FRAME_COUNT: status_data = status_hold[45:14];
        REG_WLOAD_WORDS: status_data = {20'd0, status_hold[57:46]};
        default:         status_data = {16'd0, status_hold[73:58]};
      endcase
    end
  end

  // TRANSFER STATE
  always_comb begin
    case (state)
      WAIT_WRITE:  complete = write_done || !core_alive;
      WAIT_STATUS: complete = status_done || !core_alive;
      default:     complete = access && !write_start && !status_start;
    endcase
  end

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      state <= IDLE;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
    end else begin
      pready_q <= complete;
      pslverr_q <= complete && state == IDLE && bad_access;
      if (write_start) begin
        state <= WAIT_WRITE;
      end else if (status_start) begin
        state <= WAIT_STATUS;
      end else if (complete) begin
        state <= IDLE;
      end
    end
  end

  assign prdata_load = complete && !apb_pwrite;

  clock_gate u_prdata_gate (
    .clk        (pclk),
    .enable     (prdata_load | apb_reset),
    .test_enable(scan_en),
    .gated_clk  (prdata_clk)
  );

  // The snapshot is taken only once the acknowledge has been seen, so it is stable here.
  always_ff @(posedge prdata_clk) begin
    if (apb_reset) begin
      prdata_q <= 32'd0;
    end else if (state == IDLE) begin
      prdata_q <= snapshot ? status_data : read_data;
    end else begin
      prdata_q <= status_data;
    end
  end

  // REGISTERS
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      ctrl_enable <= 1'b0;
    end else if (access && apb_pwrite && word == REG_CTRL) begin
      ctrl_enable <= apb_pwdata[0];
    end
  end

  clock_gate u_wload_addr_gate (
    .clk        (pclk),
    .enable     ((access && apb_pwrite && word == REG_WLOAD_ADDR) | apb_reset),
    .test_enable(scan_en),
    .gated_clk  (wload_addr_clk)
  );

  always_ff @(posedge wload_addr_clk) begin
    if (apb_reset) begin
      wload_addr <= 11'd0;
    end else begin
      wload_addr <= apb_pwdata[10:0];
    end
  end

  // An event that meets a write-one-to-clear of the same bit leaves the bit set.
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      errors <= 4'd0;
    end else begin
      errors <= (errors & ~(access && apb_pwrite && word == REG_ERRORS ? apb_pwdata[3:0] : 4'd0))
                | (error_valid ? error_word : 4'd0);
    end
  end

  // PORTS
  assign apb_pready = pready_q && !apb_reset;
  assign apb_pslverr = pslverr_q && !apb_reset;
  assign apb_prdata = prdata_q;

endmodule
