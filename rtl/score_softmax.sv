// Attention softmax for two heads: BF16 scores, running maximum, probabilities, sums and reciprocals.
module score_softmax (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        score_start,
  input  logic        score_valid,
  input  logic [5:0]  score_slot,
  input  logic        score_slot_valid,
  input  logic [20:0] score0,
  input  logic [20:0] score1,
  input  logic [15:0] scale,
  input  logic        prob_req,
  input  logic [5:0]  prob_slot,
  output logic        prob_valid,
  output logic [6:0]  prob0,
  output logic [6:0]  prob1,
  output logic        recip_valid,
  output logic [14:0] recip0,
  output logic [2:0]  recip_exp0,
  output logic [14:0] recip1,
  output logic [2:0]  recip_exp1
);

  localparam int SCORE_LATENCY = 3;
  localparam int PROB_LATENCY = 7;
  localparam int EXP_LATENCY = PROB_LATENCY - 1;
  localparam int HEADS = 2;
  localparam int SLOTS = 64;
  localparam int DIVIDE_STEPS = 15;

  logic [20:0] score [HEADS];

  assign score[0] = score0;
  assign score[1] = score1;

  // CONVERSION STAGE CONTROL
  logic [SCORE_LATENCY-2:0] valid_pipe;
  logic [SCORE_LATENCY-2:0] start_pipe;
  logic [5:0] slot_a;
  logic       slot_valid_a;
  logic [7:0] scale_exponent_a;
  logic       valid_b;
  logic       start_b;
  logic [5:0] slot_b;
  logic       slot_valid_b;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_pipe <= '0;
      start_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[SCORE_LATENCY-3:0], score_valid};
      start_pipe <= {start_pipe[SCORE_LATENCY-3:0], score_start};
    end
  end

  assign valid_b = valid_pipe[1];
  assign start_b = start_pipe[1];

  always_ff @(posedge clk) begin
    slot_a <= score_slot;
    slot_valid_a <= score_slot_valid;
    scale_exponent_a <= scale[14:7];
    slot_b <= slot_a;
    slot_valid_b <= slot_valid_a;
  end

  logic [15:0] scaled_b [HEADS];
  logic [15:0] maximum [HEADS];

  for (genvar head = 0; head < HEADS; head++) begin : g_convert

    // STAGE A EXACT PRODUCT
    // A negative score is multiplied as its ones' complement with one more significand added,
    // so the negation joins the partial products instead of preceding them.
    logic [19:0] inverted;
    logic [7:0]  significand;
    logic [27:0] product_a;
    logic        sign_a;
    logic        zero_a;

    assign inverted = score[head][19:0] ^ {20{score[head][20]}};
    assign significand = {1'b1, scale[6:0]};

    always_ff @(posedge clk) begin
      product_a <= inverted * significand + (score[head][20] ? {20'd0, significand} : 28'd0);
      sign_a <= score[head][20] ^ scale[15];
      zero_a <= (score[head] == 21'd0) || (scale[14:7] == 8'd0);
    end

    // STAGE B NORMALIZE AND ROUND TO BF16
    // The sticky bit comes from the trailing zero count, in parallel with the normalizing shift.
    logic [4:0]  leading_zeros;
    logic [4:0]  trailing_zeros;
    logic [7:0]  normalized;   // mantissa and guard bit
    logic        sticky;
    logic        round_up;
    logic [6:0]  rounded;
    logic        round_carry;
    logic [7:0]  biased_exponent;
    logic [15:0] scaled;

    always_comb begin
      leading_zeros = 5'd27;
      for (int bit_index = 0; bit_index < 28; bit_index++) begin
        if (product_a[bit_index]) begin
          leading_zeros = 5'(27 - bit_index);
        end
      end
    end

    always_comb begin
      trailing_zeros = 5'd27;
      for (int bit_index = 27; bit_index >= 0; bit_index--) begin
        if (product_a[bit_index]) begin
          trailing_zeros = 5'(bit_index);
        end
      end
    end

    assign normalized = 8'((product_a << leading_zeros) >> 19);
    assign sticky = ({1'b0, trailing_zeros} + {1'b0, leading_zeros}) < 6'd19;
    assign round_up = normalized[0] & (sticky | normalized[1]);
    assign {round_carry, rounded} = {1'b0, normalized[7:1]} + {7'd0, round_up};
    assign biased_exponent = scale_exponent_a + 8'd20 - {3'd0, leading_zeros} + {7'd0, round_carry};

    always_ff @(posedge clk) begin
      if (zero_a) begin
        scaled <= 16'd0;
      end else begin
        scaled <= {sign_a, biased_exponent, rounded};
      end
    end

    assign scaled_b[head] = scaled;

    // RUNNING MAXIMUM
    // The maximum is kept in an order-preserving key, so the compare and select loop is one
    // unsigned comparison. Key 0 lies below every finite value.
    logic [15:0] key;
    logic [15:0] key_b;
    logic        take;

    assign key_b = scaled[15] ? {1'b0, ~scaled[14:0]} : {1'b1, scaled[14:0]};
    assign take = valid_b & slot_valid_b;

    always_ff @(posedge clk) begin
      if (start_b) begin
        key <= take ? key_b : 16'd0;
      end else if (take && key_b > key) begin
        key <= key_b;
      end
    end

    assign maximum[head] = key[15] ? {1'b0, key[14:0]} : {1'b1, ~key[14:0]};

  end

  // SCORE BUFFER
  // One clock gate a slot. A new frame clears every slot's valid bit, so a slot that is not
  // written in this frame reads as invalid.
  logic [31:0]      buffer_scores [SLOTS];
  logic [SLOTS-1:0] buffer_valid;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        write;
    logic        slot_clock;
    logic        live;
    logic [31:0] scores;

    assign write = valid_b && (slot_b == 6'(slot));

    clock_gate u_slot_gate (
      .clk(clk),
      .enable(write | start_b | reset),
      .test_enable(scan_en),
      .gated_clk(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      if (reset) begin
        live <= 1'b0;
      end else begin
        live <= write & slot_valid_b;
      end
      scores <= {scaled_b[1], scaled_b[0]};
    end

    assign buffer_valid[slot] = live;
    assign buffer_scores[slot] = scores;
  end

  // PROBABILITY REQUEST
  logic        request_r;
  logic [31:0] scores_r;
  logic        valid_r;
  logic        odd_r;
  logic        first_r;
  logic        last_r;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_r <= 1'b0;
    end else begin
      request_r <= prob_req;
    end
  end

  always_ff @(posedge clk) begin
    scores_r <= buffer_scores[prob_slot];
    valid_r <= buffer_valid[prob_slot];
    odd_r <= prob_slot[0];
    first_r <= (prob_slot[5:1] == 5'd0);
    last_r <= (prob_slot == 6'd63);
  end

  // EXPONENTIAL AND PROBABILITY
  logic [15:0] exponential [HEADS];
  logic [6:0]  probability [HEADS];

  for (genvar head = 0; head < HEADS; head++) begin : g_exp
    bf16_exp u_exp (
      .clk(clk),
      .score(scores_r[16*head +: 16]),
      .maximum(maximum[head]),
      .active(valid_r),
      .exponential(exponential[head]),
      .probability(probability[head])
    );
  end

  logic [EXP_LATENCY-1:0] request_pipe;
  logic [EXP_LATENCY-1:0] odd_pipe;
  logic [EXP_LATENCY-1:0] first_pipe;
  logic [EXP_LATENCY-1:0] last_pipe;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_pipe <= '0;
    end else begin
      request_pipe <= {request_pipe[EXP_LATENCY-2:0], request_r};
    end
  end

  always_ff @(posedge clk) begin
    odd_pipe <= {odd_pipe[EXP_LATENCY-2:0], odd_r};
    first_pipe <= {first_pipe[EXP_LATENCY-2:0], first_r};
    last_pipe <= {last_pipe[EXP_LATENCY-2:0], last_r};
  end

  logic exponential_valid;
  logic exponential_odd;
  logic exponential_first;
  logic exponential_last;

  assign exponential_valid = request_pipe[EXP_LATENCY-1];
  assign exponential_odd = odd_pipe[EXP_LATENCY-1];
  assign exponential_first = first_pipe[EXP_LATENCY-1];
  assign exponential_last = last_pipe[EXP_LATENCY-1];

  assign prob_valid = exponential_valid;
  assign prob0 = probability[0];
  assign prob1 = probability[1];

  // SUM CONTROL
  // Even and odd slots keep their own partial sum, so a partial sum is read again two cycles
  // after it was issued, when the two-stage adder has written it back.
  logic add_valid_2;
  logic add_odd_2;
  logic add_last_2;
  logic final_issue;
  logic final_2;

  always_ff @(posedge clk) begin
    if (reset) begin
      add_valid_2 <= 1'b0;
      final_issue <= 1'b0;
      final_2 <= 1'b0;
    end else begin
      add_valid_2 <= exponential_valid;
      final_issue <= add_valid_2 & add_last_2;
      final_2 <= final_issue;
    end
  end

  always_ff @(posedge clk) begin
    add_odd_2 <= exponential_odd;
    add_last_2 <= exponential_last;
  end

  logic even_clock;
  logic odd_clock;

  clock_gate u_even_gate (
    .clk(clk),
    .enable((add_valid_2 & ~add_odd_2) | reset),
    .test_enable(scan_en),
    .gated_clk(even_clock)
  );

  clock_gate u_odd_gate (
    .clk(clk),
    .enable((add_valid_2 & add_odd_2) | reset),
    .test_enable(scan_en),
    .gated_clk(odd_clock)
  );

  // DIVIDER CONTROL
  logic       dividing;
  logic [3:0] divide_count;
  logic       divisor_clock;
  logic       divide_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      dividing <= 1'b0;
      divide_count <= 4'd0;
      recip_valid <= 1'b0;
    end else begin
      recip_valid <= dividing && (divide_count == 4'(DIVIDE_STEPS - 1));
      if (final_2) begin
        dividing <= 1'b1;
        divide_count <= 4'd0;
      end else if (dividing) begin
        dividing <= (divide_count != 4'(DIVIDE_STEPS - 1));
        divide_count <= divide_count + 4'd1;
      end
    end
  end

  clock_gate u_divisor_gate (
    .clk(clk),
    .enable(final_2 | reset),
    .test_enable(scan_en),
    .gated_clk(divisor_clock)
  );

  clock_gate u_divide_gate (
    .clk(clk),
    .enable(final_2 | dividing | reset),
    .test_enable(scan_en),
    .gated_clk(divide_clock)
  );

  logic [14:0] quotient [HEADS];
  logic [2:0]  sum_exponent [HEADS];

  for (genvar head = 0; head < HEADS; head++) begin : g_sum

    // FP32 PARTIAL SUMS
    logic [30:0] even_sum;
    logic [30:0] odd_sum;
    logic [30:0] addend_a;
    logic [30:0] addend_b;
    logic [30:0] adder_sum;

    always_comb begin
      if (final_issue) begin
        addend_a = even_sum;
        addend_b = odd_sum;
      end else begin
        addend_a = exponential_first ? 31'd0 : (exponential_odd ? odd_sum : even_sum);
        addend_b = {exponential[head][14:0], 16'd0};
      end
    end

    fp32_adder u_adder (
      .clk(clk),
      .a(addend_a),
      .b(addend_b),
      .sum(adder_sum)
    );

    always_ff @(posedge even_clock) begin
      even_sum <= adder_sum;
    end

    always_ff @(posedge odd_clock) begin
      odd_sum <= adder_sum;
    end

    // RECIPROCAL
    // Restoring division of 2^37 by the 24-bit significand, one quotient bit a cycle.
    logic [22:0] divisor;
    logic [2:0]  exponent;
    logic [24:0] remainder;
    logic [14:0] bits;
    logic [25:0] trial;

    always_ff @(posedge divisor_clock) begin
      divisor <= adder_sum[22:0];
      exponent <= 3'(adder_sum[30:23] - 8'd127);
    end

    assign trial = {1'b0, remainder} - {2'b01, divisor};

    always_ff @(posedge divide_clock) begin
      if (final_2) begin
        remainder <= 25'h0800000;
        bits <= 15'd0;
      end else if (trial[25]) begin
        remainder <= {remainder[23:0], 1'b0};
        bits <= {bits[13:0], 1'b0};
      end else begin
        remainder <= 25'({trial[24:0], 1'b0});
        bits <= {bits[13:0], 1'b1};
      end
    end

    assign quotient[head] = bits;
    assign sum_exponent[head] = exponent;

  end

  assign recip0 = quotient[0];
  assign recip_exp0 = sum_exponent[0];
  assign recip1 = quotient[1];
  assign recip_exp1 = sum_exponent[1];

endmodule
