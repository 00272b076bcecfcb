// Piecewise-linear sigmoid or tanh of an INT8 value, sixteen input steps a segment.
module gate_function #(
  parameter bit TANH = 1'b0,
  localparam int OUTPUT_WIDTH = TANH ? 8 : 7  // sigmoid output is 0 to 127
) (
  input  logic [7:0]              x,
  output logic [OUTPUT_WIDTH-1:0] y
);

  logic       negative;
  logic [7:0] magnitude;
  logic [3:0] segment;
  logic [3:0] fraction;
  logic [7:0] base;
  logic [5:0] slope;
  logic [5:0] step;
  logic [7:0] value;
  logic [6:0] limited;

  assign negative = x[7];
  assign magnitude = negative ? 8'(-x) : x;
  assign segment = magnitude[7:4];
  assign fraction = magnitude[3:0];

  // SEGMENT TABLES
  // Slopes are the differences of neighbouring breakpoints, and the last one is 0 because
  // only an input of -128 reaches segment 8 and its fraction is then 0.
  always_comb begin
    if (TANH) begin
      case (segment)
        4'd0:    begin base = 8'd0;   slope = 6'd59; end
        4'd1:    begin base = 8'd59;  slope = 6'd38; end
        4'd2:    begin base = 8'd97;  slope = 6'd19; end
        4'd3:    begin base = 8'd116; slope = 6'd7;  end
        4'd4:    begin base = 8'd123; slope = 6'd3;  end
        4'd5:    begin base = 8'd126; slope = 6'd1;  end
        4'd6:    begin base = 8'd127; slope = 6'd1;  end
        default: begin base = 8'd128; slope = 6'd0;  end
      endcase
    end else begin
      case (segment)
        4'd0:    begin base = 8'd64;  slope = 6'd30; end
        4'd1:    begin base = 8'd94;  slope = 6'd19; end
        4'd2:    begin base = 8'd113; slope = 6'd9;  end
        4'd3:    begin base = 8'd122; slope = 6'd4;  end
        4'd4:    begin base = 8'd126; slope = 6'd1;  end
        4'd5:    begin base = 8'd127; slope = 6'd1;  end
        default: begin base = 8'd128; slope = 6'd0;  end
      endcase
    end
  end

  // INTERPOLATION
  assign step = 6'(({4'd0, slope} * {6'd0, fraction} + 10'd8) >> 4);
  assign value = base + {2'd0, step};

  // SIGN AND CLAMP
  assign limited = (value == 8'd128) ? 7'd127 : value[6:0];

  if (TANH) begin : g_tanh
    assign y = negative ? 8'(-{1'b0, limited}) : {1'b0, limited};
  end else begin : g_sigmoid
    assign y = negative ? 7'(8'd128 - value) : limited;
  end

endmodule
