// Shared sizes, latencies, pass table and control words of the mask estimator.
package penticton_pkg;

  // SIZES
  localparam int LANES = 64;
  localparam int GROUPS = 8;                    // requantizers and broadcast replicas
  localparam int BANDS = 128;
  localparam int PASSES = 17;

  // UNIT LATENCIES
  localparam int SCORE_LATENCY = 3;             // last score_valid to first prob_req
  localparam int PROB_LATENCY = 7;              // prob_req to prob_valid
  localparam int GATE_LATENCY = 4;              // gate_valid to gate_out_valid
  localparam int REQUANT_LATENCY = 5;           // row select to requantizer result

  // IDENTITY
  localparam logic [23:0] DEVICE_ID = 24'h4E5345;
  localparam logic [7:0] METAL_REVISION = 8'h31;  // set in metal by the revision tie pairs

  // ROOT CLOCK GATE
  localparam int CORE_IDLE_CYCLES = 8;          // cycles with no wake source before the core clock stops
  localparam int CORE_RESET_CYCLES = 16;        // core clock held on after either reset

  // IMAGE LAYOUT
  localparam logic [10:0] PARAM_BASE = 11'd1408;
  localparam logic [10:0] CONST_ROW = 11'd1476;
  localparam int PV_SHIFT_OFFSET = 14;

  // PASS NUMBERS
  localparam logic [4:0] PASS_IN = 5'd0;
  localparam logic [4:0] PASS_G1_R = 5'd1;
  localparam logic [4:0] PASS_G1_Z = 5'd2;
  localparam logic [4:0] PASS_G1_NH = 5'd3;
  localparam logic [4:0] PASS_G1_NX = 5'd4;
  localparam logic [4:0] PASS_K = 5'd5;
  localparam logic [4:0] PASS_V = 5'd6;
  localparam logic [4:0] PASS_Q = 5'd7;
  localparam logic [4:0] PASS_WO = 5'd8;
  localparam logic [4:0] PASS_G2_R = 5'd9;
  localparam logic [4:0] PASS_G2_Z = 5'd10;
  localparam logic [4:0] PASS_G2_NH = 5'd11;
  localparam logic [4:0] PASS_G2_NX = 5'd12;
  localparam logic [4:0] PASS_OUT0 = 5'd13;
  localparam logic [4:0] PASS_OUT3 = 5'd16;
  localparam logic [4:0] PASS_ATT = 5'd17;      // requantization of P x V, no weight pass

  // LANE OPERATIONS
  typedef enum logic [2:0] {
    OP_IDLE,
    OP_COLUMN,
    OP_PARAM,
    OP_CONST,
    OP_SCORE,
    OP_PV
  } lane_op_t;

  // BROADCAST SOURCES
  typedef enum logic [2:0] {
    SOURCE_FEATURE,
    SOURCE_S1,
    SOURCE_S2,
    SOURCE_LAYER,
    SOURCE_PROB
  } source_t;

  // REQUANTIZER DESTINATIONS
  typedef enum logic [2:0] {
    DEST_LAYER,                                 // X, ATT and O share one register
    DEST_RESET,                                 // r gate, then the key word
    DEST_UPDATE,                                // z gate, then the value word
    DEST_HIDDEN,                                // n_h
    DEST_GATE,                                  // n_x goes straight to the gate unit
    DEST_QUERY,
    DEST_MASK
  } dest_t;

  typedef struct packed {
    lane_op_t op;
    source_t source;
    logic [6:0] index;                          // band, element or ring slot
    logic [1:0] word;                           // parameter word
    logic first;
    logic last;
    logic live;                                 // ring slot holds a frame
  } lane_control_t;

  localparam lane_control_t CONTROL_IDLE = '{op: OP_IDLE, source: SOURCE_FEATURE, default: '0};

  // PASS TABLE
  function automatic logic [10:0] pass_base(input logic [4:0] pass);
    case (pass)
      5'd0: return 11'd0;
      5'd1: return 11'd128;
      5'd2: return 11'd256;
      5'd3: return 11'd384;
      5'd4: return 11'd448;
      5'd5: return 11'd512;
      5'd6: return 11'd576;
      5'd7: return 11'd640;
      5'd8: return 11'd704;
      5'd9: return 11'd768;
      5'd10: return 11'd896;
      5'd11: return 11'd1024;
      5'd12: return 11'd1088;
      5'd13: return 11'd1152;
      5'd14: return 11'd1216;
      5'd15: return 11'd1280;
      default: return 11'd1344;
    endcase
  endfunction

  function automatic logic wide_pass(input logic [4:0] pass);
    return pass == PASS_IN || pass == PASS_G1_R || pass == PASS_G1_Z
           || pass == PASS_G2_R || pass == PASS_G2_Z;
  endfunction

  function automatic source_t column_source(input logic [4:0] pass, input logic [6:0] column);
    case (pass)
      PASS_IN: return SOURCE_FEATURE;
      PASS_G1_R, PASS_G1_Z: return column[6] ? SOURCE_LAYER : SOURCE_S1;
      PASS_G1_NX, PASS_WO, PASS_G2_NX: return SOURCE_LAYER;
      PASS_G2_R, PASS_G2_Z: return column[6] ? SOURCE_LAYER : SOURCE_S2;
      PASS_G1_NH, PASS_K, PASS_V, PASS_Q: return SOURCE_S1;
      default: return SOURCE_S2;
    endcase
  endfunction

  function automatic dest_t pass_dest(input logic [4:0] pass);
    case (pass)
      PASS_G1_R, PASS_G2_R, PASS_K: return DEST_RESET;
      PASS_G1_Z, PASS_G2_Z, PASS_V: return DEST_UPDATE;
      PASS_G1_NH, PASS_G2_NH: return DEST_HIDDEN;
      PASS_G1_NX, PASS_G2_NX: return DEST_GATE;
      PASS_Q: return DEST_QUERY;
      PASS_IN, PASS_WO, PASS_ATT: return DEST_LAYER;
      default: return DEST_MASK;
    endcase
  endfunction

endpackage
