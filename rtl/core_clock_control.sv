// Root clock gate controller, which stops the core clock while no wake source is seen.
module core_clock_control
  import penticton_pkg::*;
(
  input  logic clk,
  input  logic link_reset,          // either synchronized reset, in clk
  input  logic feature_held,        // beat held or frame ready in feature_in
  input  logic frame_can_start,
  input  logic load_busy,           // load open or word pair waiting for its write
  input  logic control_wake,        // control toggle not yet acknowledged by the core
  input  logic error_wake,          // error word waiting for its acknowledge
  input  logic core_busy,           // registered in the core
  output logic core_clock_on,
  output logic core_clock_was_on
);

  localparam int IDLE_BITS = $clog2(CORE_IDLE_CYCLES);
  localparam int RESET_BITS = $clog2(CORE_RESET_CYCLES + 1);

  logic [RESET_BITS-1:0] reset_count;
  logic [IDLE_BITS-1:0]  idle_count;
  logic                  wake;

  // WAKE SOURCES
  // Stored feature beats wake the core only while a frame can start, so that beats held with
  // ENABLE cleared or with a load open never keep the clock running.
  assign wake = reset_count != '0 || (feature_held && frame_can_start) || load_busy || control_wake
             || error_wake || core_busy;

  // ROOT ENABLE
  always_ff @(posedge clk) begin
    if (link_reset) begin
      reset_count <= RESET_BITS'(CORE_RESET_CYCLES);
      idle_count <= '0;
      core_clock_on <= 1'b1;
    end else begin
      if (reset_count != '0) begin
        reset_count <= reset_count - 1'b1;
      end
      if (wake) begin
        idle_count <= '0;
        core_clock_on <= 1'b1;
      end else if (core_clock_on) begin
        idle_count <= idle_count + 1'b1;
        if (idle_count == IDLE_BITS'(CORE_IDLE_CYCLES - 1)) begin
          core_clock_on <= 1'b0;
        end
      end
    end
  end

  // A core register holds its value while the clock is stopped, so a pulse made by the core is
  // taken only in the cycle after a core clock edge.
  always_ff @(posedge clk) begin
    core_clock_was_on <= core_clock_on;
  end

endmodule
