module vfu_fma_round (
  input  logic [28:0] sum,
  input  logic        near,
  input  logic [4:0]  count,
  input  logic [8:0]  exponent,
  input  logic        subtract,
  input  logic        sign,
  input  logic        infinity,
  input  logic        nan,
  input  logic        cancelled,
  output logic        result_sign,
  output logic [7:0]  result_exponent,
  output logic        result_hidden,
  output logic [22:0] result_fraction,
  output logic        result_infinity,
  output logic        result_nan,
  output logic [8:0]  predicted,
  output logic        correction
);

  logic [8:0]  exponent_up;
  logic [8:0]  exponent_down;
  logic [23:0] far_mantissa;
  logic        far_round;
  logic        far_sticky;
  logic [8:0]  far_exponent;
  logic [27:0] shifted;
  logic [8:0]  near_exponent;
  logic [8:0]  near_predicted;
  logic        near_correction;
  logic [27:0] normal;
  logic [23:0] mantissa;
  logic        round;
  logic        sticky;
  logic [8:0]  predicted_up;
  logic [8:0]  predicted_down;
  logic        increment;
  logic [24:0] rounded;
  logic        carry;
  logic [8:0]  rounded_exponent;
  logic        overflow;

  assign exponent_up = exponent + 9'd1;
  assign exponent_down = exponent - 9'd1;

  // far path, at most one place either way
  always_comb begin
    far_mantissa = sum[26:3];
    far_round = sum[2];
    far_sticky = |sum[1:0];
    far_exponent = exponent_down;
    if (sum[27] | ~subtract) begin
      far_mantissa = sum[27:4];
      far_round = sum[3];
      far_sticky = |sum[2:0];
      far_exponent = exponent;
    end
    if (sum[28]) begin
      far_mantissa = sum[28:5];
      far_round = sum[4];
      far_sticky = |sum[3:0];
      far_exponent = exponent_up;
    end
  end

  // near path, anticipated count then one more place when it was short
  assign shifted = sum[27:0] << count;
  // an exact cancellation gives a zero of exponent 1, not the anticipated one
  assign near_exponent = exponent - {4'd0, count};
  assign near_predicted = cancelled ? 9'd1 : near_exponent;
  assign near_correction = ~shifted[27] & ~cancelled & (near_exponent > 9'd1);
  assign normal = near_correction ? {shifted[26:0], 1'b0} : shifted;

  always_comb begin
    mantissa = far_mantissa;
    round = far_round;
    sticky = far_sticky;
    predicted = far_exponent;
    correction = 1'b0;
    if (near) begin
      mantissa = normal[27:4];
      round = normal[3];
      sticky = |normal[2:0];
      predicted = near_predicted;
      correction = near_correction;
    end
  end

  // nearest even
  assign increment = round & (sticky | mantissa[0]);
  assign rounded = {1'b0, mantissa} + {24'd0, increment};
  assign carry = rounded[24];

  // exponent and overflow for each late correction and carry, picked at the end
  assign predicted_up = predicted + 9'd1;
  assign predicted_down = predicted - 9'd1;

  always_comb begin
    case ({correction, carry})
      2'b01: begin
        rounded_exponent = predicted_up;
        overflow = predicted >= 9'd254;
      end
      2'b10: begin
        rounded_exponent = predicted_down;
        overflow = predicted >= 9'd256;
      end
      default: begin
        rounded_exponent = predicted;
        overflow = predicted >= 9'd255;
      end
    endcase
  end

  assign result_sign = sign;
  assign result_exponent = rounded_exponent[7:0];
  assign result_hidden = rounded[23] | carry;
  assign result_fraction = rounded[22:0];
  assign result_infinity = ~nan & (infinity | overflow);
  assign result_nan = nan;

endmodule
