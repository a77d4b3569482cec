module vfu_fma_decode (
  input  logic [15:0] element,
  input  logic [1:0]  format,
  output logic        sign,
  output logic [7:0]  significand,
  output logic [8:0]  exponent,
  output logic        zero,
  output logic        infinity,
  output logic        nan
);

  logic       e4m3;
  logic       e5m2;
  logic [7:0] field;
  logic [6:0] fraction;
  logic       field_top;
  logic       has_infinity;
  logic [8:0] offset;
  logic [7:0] raw;
  logic [2:0] leading;
  logic [8:0] field_floor;

  // format fields
  assign e4m3 = format == 2'd1;
  assign e5m2 = format == 2'd2;
  assign sign = (e4m3 | e5m2) ? element[7] : element[15];
  assign field = e4m3 ? {4'd0, element[6:3]} : e5m2 ? {3'd0, element[6:2]} : element[14:7];
  assign fraction = e4m3 ? {element[2:0], 4'd0} : e5m2 ? {element[1:0], 5'd0} : element[6:0];
  assign field_top = e4m3 ? &element[6:3] : e5m2 ? &element[6:2] : &element[14:7];
  assign has_infinity = ~e4m3;
  assign offset = e4m3 ? 9'd126 : e5m2 ? 9'd118 : 9'd6;

  // e4m3 keeps only s.1111.111 as nan and has no infinity
  assign nan = field_top & (has_infinity ? |fraction : &fraction[6:4]);
  assign infinity = field_top & has_infinity & ~|fraction;

  assign raw = {|field, fraction};
  assign zero = ~|raw;

  always_comb begin
    leading = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (raw[i]) begin
        leading = 3'(7 - i);
      end
    end
  end

  assign significand = raw << leading;

  // exponent of the leading bit, offset by 133
  assign field_floor = (|field) ? {1'b0, field} : 9'd1;
  assign exponent = field_floor + offset - {6'd0, leading};

endmodule
