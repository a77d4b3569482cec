module vfu_fma_product (
  input  logic        sign_a,
  input  logic [7:0]  significand_a,
  input  logic [8:0]  exponent_a,
  input  logic        zero_a,
  input  logic        infinity_a,
  input  logic        nan_a,
  input  logic        sign_b,
  input  logic [7:0]  significand_b,
  input  logic [8:0]  exponent_b,
  input  logic        zero_b,
  input  logic        infinity_b,
  input  logic        nan_b,
  output logic        sign,
  output logic [25:0] significand,
  output logic        sticky,
  output logic [8:0]  exponent,
  output logic        infinity,
  output logic        nan
);

  logic [15:0]        product;
  logic [15:0]        normal;
  logic signed [10:0] base;
  logic [8:0]         base_plus;
  logic               tiny;
  logic [10:0]        depth;
  logic [4:0]         shift;
  logic [56:0]        shifted;
  logic               zero;

  assign sign = sign_a ^ sign_b;
  assign zero = zero_a | zero_b;
  assign nan = nan_a | nan_b | (infinity_a & zero_b) | (zero_a & infinity_b);
  assign infinity = infinity_a | infinity_b;

  assign product = significand_a * significand_b;
  assign normal = product[15] ? product : {product[14:0], 1'b0};

  // exponent for a product whose top bit is clear, biased by 127
  assign base = $signed({2'd0, exponent_a}) + $signed({2'd0, exponent_b}) - 11'sd139;
  assign base_plus = base[8:0] + 9'd1;
  assign tiny = base <= 0;

  // a product below the fp32 normal range is put on the subnormal grid here, so that in the
  // loop the operand with the larger exponent is also the larger one, as it is for the addend
  assign depth = -base;
  assign shift = (|depth[10:5]) ? 5'd31 : depth[4:0];
  assign shifted = {product, 41'd0} >> shift;

  always_comb begin
    significand = {normal, 10'd0};
    sticky = 1'b0;
    exponent = product[15] ? base_plus : base[8:0];
    if (tiny) begin
      significand = shifted[56:31];
      sticky = |shifted[30:0];
      exponent = 9'd1;
    end
    if (zero) begin
      significand = 26'd0;
      sticky = 1'b0;
      exponent = 9'd1;
    end
  end

endmodule
