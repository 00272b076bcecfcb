// Layer outputs, gate inputs and hidden states, with the activation broadcast to the lanes.
module activation_store
  import penticton_pkg::*;
(
  input  logic                  clk,            // frame clock
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  clear_state,
  input  lane_control_t         control_m,
  input  logic [8*BANDS-1:0]    feat_bands,
  input  logic [6:0]            prob0,
  input  logic [6:0]            prob1,
  output logic [8*GROUPS-1:0]   broadcast,
  input  logic [8*GROUPS-1:0]   result,
  input  logic                  result_valid,
  input  dest_t                 result_dest,
  input  logic                  gate_target,    // 0: s1, 1: s2
  input  logic [8*GROUPS-1:0]   h_new,
  input  logic                  h_new_valid,
  output logic [8*GROUPS-1:0]   gate_reset,
  output logic [8*GROUPS-1:0]   gate_update,
  output logic [8*GROUPS-1:0]   gate_hidden,
  output logic [8*GROUPS-1:0]   gate_state,
  output logic [8*LANES-1:0]    key_word,
  output logic [8*LANES-1:0]    value_word
);

  // Every bank is GROUPS chains of ROWS bytes. Chain g holds elements 8g..8g+7 with element 8g
  // at position 0, shifts toward position 0 and takes new bytes at position ROWS-1.
  localparam int ROWS = LANES / GROUPS;

  logic [7:0] layer_head [GROUPS];
  logic [7:0] state1_head [GROUPS];
  logic [7:0] state2_head [GROUPS];
  logic [7:0] reset_gate [GROUPS][ROWS];
  logic [7:0] update_gate [GROUPS][ROWS];
  logic [7:0] hidden [GROUPS][ROWS];

  logic [2:0] element_group;
  logic       rotate;
  logic       gate_feed;
  logic       fill_layer;
  logic       fill_reset;
  logic       fill_update;
  logic       fill_hidden;
  logic       state1_gate;
  logic       state2_gate;
  logic [7:0] selected;
  logic       broadcast_enable;
  logic       broadcast_clk;
  logic       reset_clk;
  logic       update_clk;
  logic       hidden_clk;

  assign element_group = control_m.index[5:3];
  assign rotate = control_m.op == OP_COLUMN;
  assign gate_feed = result_valid && result_dest == DEST_GATE;
  assign fill_layer = result_valid && result_dest == DEST_LAYER;
  assign fill_reset = result_valid && result_dest == DEST_RESET;
  assign fill_update = result_valid && result_dest == DEST_UPDATE;
  assign fill_hidden = result_valid && result_dest == DEST_HIDDEN;
  assign state1_gate = !gate_target && (gate_feed || h_new_valid);
  assign state2_gate = gate_target && (gate_feed || h_new_valid);

  // LAYER OUTPUT (X, then ATT, then O)
  for (genvar group = 0; group < GROUPS; group++) begin : g_layer
    logic [7:0] layer [ROWS];
    logic       enable;
    logic       gated_clk;

    assign enable = fill_layer
                    || (rotate && control_m.source == SOURCE_LAYER && element_group == group);

    clock_gate u_gate (
      .clk        (clk),
      .enable     (enable | reset),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      for (int row = 0; row < ROWS - 1; row++) begin
        layer[row] <= layer[row+1];
      end
      layer[ROWS-1] <= fill_layer ? result[8*group +: 8] : layer[0];
    end

    assign layer_head[group] = layer[0];
  end

  // HIDDEN STATES
  for (genvar group = 0; group < GROUPS; group++) begin : g_state
    logic [7:0] state1 [ROWS];
    logic [7:0] state2 [ROWS];
    logic enable1;
    logic enable2;
    logic gated_clk1;
    logic gated_clk2;

    assign enable1 = state1_gate || clear_state
                     || (rotate && control_m.source == SOURCE_S1 && element_group == group);
    assign enable2 = state2_gate || clear_state
                     || (rotate && control_m.source == SOURCE_S2 && element_group == group);

    clock_gate u_gate1 (
      .clk        (clk),
      .enable     (enable1 | reset),
      .test_enable(scan_en),
      .gated_clk  (gated_clk1)
    );

    clock_gate u_gate2 (
      .clk        (clk),
      .enable     (enable2 | reset),
      .test_enable(scan_en),
      .gated_clk  (gated_clk2)
    );

    // During a gate step the chain shifts once per fed element and once per new element, so the
    // old state leaves at position 0 while the new state fills from the top.
    always_ff @(posedge gated_clk1) begin
      if (reset || clear_state) begin
        for (int row = 0; row < ROWS; row++) begin
          state1[row] <= '0;
        end
      end else begin
        for (int row = 0; row < ROWS - 1; row++) begin
          state1[row] <= state1[row+1];
        end
        state1[ROWS-1] <= h_new_valid && !gate_target ? h_new[8*group +: 8] : state1[0];
      end
    end

    always_ff @(posedge gated_clk2) begin
      if (reset || clear_state) begin
        for (int row = 0; row < ROWS; row++) begin
          state2[row] <= '0;
        end
      end else begin
        for (int row = 0; row < ROWS - 1; row++) begin
          state2[row] <= state2[row+1];
        end
        state2[ROWS-1] <= h_new_valid && gate_target ? h_new[8*group +: 8] : state2[0];
      end
    end

    assign state1_head[group] = state1[0];
    assign state2_head[group] = state2[0];
  end

  // GATE INPUTS
  clock_gate u_reset_gate (
    .clk        (clk),
    .enable     (fill_reset | gate_feed | reset),
    .test_enable(scan_en),
    .gated_clk  (reset_clk)
  );

  clock_gate u_update_gate (
    .clk        (clk),
    .enable     (fill_update | gate_feed | reset),
    .test_enable(scan_en),
    .gated_clk  (update_clk)
  );

  clock_gate u_hidden_gate (
    .clk        (clk),
    .enable     (fill_hidden | gate_feed | reset),
    .test_enable(scan_en),
    .gated_clk  (hidden_clk)
  );

  always_ff @(posedge reset_clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      for (int row = 0; row < ROWS - 1; row++) begin
        reset_gate[group][row] <= reset_gate[group][row+1];
      end
      reset_gate[group][ROWS-1] <= result[8*group +: 8];
    end
  end

  always_ff @(posedge update_clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      for (int row = 0; row < ROWS - 1; row++) begin
        update_gate[group][row] <= update_gate[group][row+1];
      end
      update_gate[group][ROWS-1] <= result[8*group +: 8];
    end
  end

  always_ff @(posedge hidden_clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      for (int row = 0; row < ROWS - 1; row++) begin
        hidden[group][row] <= hidden[group][row+1];
      end
      hidden[group][ROWS-1] <= result[8*group +: 8];
    end
  end

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      gate_reset[8*group +: 8] = reset_gate[group][0];
      gate_update[8*group +: 8] = update_gate[group][0];
      gate_hidden[8*group +: 8] = hidden[group][0];
      gate_state[8*group +: 8] = gate_target ? state2_head[group] : state1_head[group];
    end
  end

  // RING WORDS
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      for (int row = 0; row < ROWS; row++) begin
        key_word[8*(ROWS*group + row) +: 8] = reset_gate[group][row];
        value_word[8*(ROWS*group + row) +: 8] = update_gate[group][row];
      end
    end
  end

  // BROADCAST
  always_comb begin
    case (control_m.source)
      SOURCE_S1: selected = state1_head[element_group];
      SOURCE_S2: selected = state2_head[element_group];
      SOURCE_LAYER: selected = layer_head[element_group];
      default: selected = feat_bands[8*control_m.index +: 8];
    endcase
  end

  assign broadcast_enable = control_m.op == OP_COLUMN || control_m.op == OP_PV;

  clock_gate u_broadcast_gate (
    .clk        (clk),
    .enable     (broadcast_enable | reset),
    .test_enable(scan_en),
    .gated_clk  (broadcast_clk)
  );

  // One replica per group of eight lanes, kept apart through synthesis to bound the fan-out.
  for (genvar group = 0; group < GROUPS; group++) begin : g_replica
    (* keep *) logic [7:0] replica;

    always_ff @(posedge broadcast_clk) begin
      if (control_m.op == OP_PV) begin
        replica <= {1'b0, group < GROUPS / 2 ? prob0 : prob1};
      end else begin
        replica <= selected;
      end
    end

    assign broadcast[8*group +: 8] = replica;
  end

endmodule
