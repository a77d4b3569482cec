module vfu_sr_position (
  input  logic [8:0] predicted,
  input  logic [8:0] exponent,
  input  logic [1:0] format,
  output logic       above,
  output logic [8:0] selected,
  output logic [5:0] placement,
  output logic       beyond
);

  logic [2:0] mantissa_width;
  logic [8:0] minimum;
  logic [9:0] position;

  // mantissa width and smallest normal exponent of the result format
  always_comb begin
    case (format)
      2'd2: begin
        mantissa_width = 3'd3;
        minimum = 9'd121;
      end
      2'd3: begin
        mantissa_width = 3'd2;
        minimum = 9'd113;
      end
      default: begin
        mantissa_width = 3'd7;
        minimum = 9'd1;
      end
    endcase
  end

  // rounding position in the sum window from the anticipated exponent, clamped to the lowest subnormal bit
  assign above = predicted > minimum;
  assign selected = above ? predicted : minimum;
  assign position = {1'b0, selected} - {7'd0, mantissa_width} - {1'b0, exponent} + 10'd27;
  assign beyond = ~position[9] & (position > 10'd45);

  // the random value's lowest bit lands 16 places below the position, and sum bit 0 is place 25 of the shifter
  assign placement = position[5:0] + 6'd9;

endmodule
