module vfu_sr_pack (
  input  logic [9:0]  window,
  input  logic        shift_correction,
  input  logic [8:0]  scale,
  input  logic [1:0]  format,
  input  logic        sign,
  input  logic        infinity,
  input  logic        nan,
  input  logic [7:0]  nearest_exponent,
  input  logic        nearest_hidden,
  input  logic [22:0] nearest_fraction,
  input  logic        nearest_infinity,
  output logic [31:0] result
);

  logic [8:0] magnitude;
  logic       carry;
  logic       normal;
  logic [6:0] fraction;
  logic [8:0] field;
  logic       overflow;

  // one-bit correction
  assign magnitude = shift_correction ? window[8:0] : window[9:1];

  always_comb begin
    case (format)
      2'd2: begin
        carry = magnitude[4];
        normal = magnitude[3];
        fraction = {4'd0, magnitude[2:0]};
        field = scale - 9'd120;
      end
      2'd3: begin
        carry = magnitude[3];
        normal = magnitude[2];
        fraction = {5'd0, magnitude[1:0]};
        field = scale - 9'd112;
      end
      default: begin
        carry = magnitude[8];
        normal = magnitude[7];
        fraction = magnitude[6:0];
        field = scale;
      end
    endcase
    if (carry) begin
      fraction = 7'd0;
      field = field + 9'd1;
    end
    if (!(carry | normal)) begin
      field = 9'd0;
    end
  end

  always_comb begin
    case (format)
      2'd2: overflow = (field > 9'd15) | ((field == 9'd15) & (fraction[2:0] == 3'd7));
      2'd3: overflow = field >= 9'd31;
      default: overflow = field >= 9'd255;
    endcase
  end

  // pack
  always_comb begin
    case (format)
      2'd1: begin
        result = {16'd0, sign, field[7:0], fraction};
        if (overflow | infinity) begin
          result = {16'd0, sign, 15'h7F80};
        end
        if (nan) begin
          result = 32'h00007FC0;
        end
      end
      2'd2: begin
        result = {24'd0, sign, field[3:0], fraction[2:0]};
        if (overflow) begin
          result = {24'd0, sign, 7'h7E};
        end
        if (nan | infinity) begin
          result = 32'h0000007F;
        end
      end
      2'd3: begin
        result = {24'd0, sign, field[4:0], fraction[1:0]};
        if (overflow | infinity) begin
          result = {24'd0, sign, 7'h7C};
        end
        if (nan) begin
          result = 32'h0000007E;
        end
      end
      default: begin
        result = {sign, nearest_hidden ? nearest_exponent : 8'd0, nearest_fraction};
        if (nearest_infinity) begin
          result = {sign, 8'hFF, 23'd0};
        end
        if (nan) begin
          result = 32'h7FC00000;
        end
      end
    endcase
  end

endmodule
