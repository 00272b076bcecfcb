// Key and value ring of 64 slots, with its slot pointer and count of valid slots.
module kv_store (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
  input  logic          clear_state,
  input  logic          frame_end,
  input  logic          read_en,
  input  logic          read_value,             // 0: key, 1: value
  input  logic [5:0]    read_slot,
  input  logic          key_write,
  input  logic          value_write,
  input  logic [511:0]  key_word,
  input  logic [511:0]  value_word,
  output logic [511:0]  read_ring,
  output logic [6:0]    ring_count
);

  // Key macros sit beside value macros, low halves in the north row and high halves in the south.
  (* keep *) logic [5:0] north_addr;
  (* keep *) logic [5:0] south_addr;
  (* keep *) logic [1:0] north_enable;          // key, value
  (* keep *) logic [1:0] south_enable;
  logic                  write;
  logic [1:0]            north_select;
  logic [1:0]            south_select;
  logic [1:0]            next_enable;
  logic [5:0]            next_addr;
  logic [5:0]            slot_pointer;

  logic [255:0] low_data [2];
  logic [255:0] high_data [2];

  // SLOT POINTER AND COUNT
  always_ff @(posedge clk) begin
    if (reset || clear_state) begin
      slot_pointer <= '0;
      ring_count <= '0;
    end else begin
      if (frame_end) begin
        slot_pointer <= slot_pointer + 6'd1;
      end
      if (key_write && ring_count != 7'd64) begin
        ring_count <= ring_count + 7'd1;
      end
    end
  end

  // ACCESS REGISTERS
  always_comb begin
    if (key_write || value_write) begin
      next_enable = {value_write, key_write};
      next_addr = slot_pointer;
    end else begin
      next_enable = {read_en && read_value, read_en && !read_value};
      next_addr = read_slot;
    end
  end

  always_ff @(posedge clk) begin
    north_addr <= next_addr;
    south_addr <= next_addr;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      north_enable <= '0;
      south_enable <= '0;
      write <= 1'b0;
      north_select <= '0;
      south_select <= '0;
    end else begin
      north_enable <= next_enable;
      south_enable <= next_enable;
      write <= key_write || value_write;
      north_select <= write ? 2'b00 : north_enable;
      south_select <= write ? 2'b00 : south_enable;
    end
  end

  // MACROS
  for (genvar kind = 0; kind < 2; kind++) begin : g_kind
    logic low_clk;
    logic high_clk;

    clock_gate u_low_gate (
      .clk        (clk),
      .enable     (north_enable[kind] | reset),
      .test_enable(scan_en),
      .gated_clk  (low_clk)
    );

    clock_gate u_high_gate (
      .clk        (clk),
      .enable     (south_enable[kind] | reset),
      .test_enable(scan_en),
      .gated_clk  (high_clk)
    );

    sram_ring u_low (
      .clk  (low_clk),
      .ce   (north_enable[kind]),
      .we   (write),
      .addr (north_addr),
      .wdata(kind == 0 ? key_word[255:0] : value_word[255:0]),
      .rdata(low_data[kind])
    );

    sram_ring u_high (
      .clk  (high_clk),
      .ce   (south_enable[kind]),
      .we   (write),
      .addr (south_addr),
      .wdata(kind == 0 ? key_word[511:256] : value_word[511:256]),
      .rdata(high_data[kind])
    );
  end

  // READ MERGE
  assign read_ring = {(high_data[0] & {256{south_select[0]}}) | (high_data[1] & {256{south_select[1]}}),
                      (low_data[0] & {256{north_select[0]}}) | (low_data[1] & {256{north_select[1]}})};

endmodule
