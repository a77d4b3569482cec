module vfu_fma_add (
  input  logic        product_sign,
  input  logic [25:0] product,
  input  logic        product_sticky,
  input  logic [8:0]  product_exponent,
  input  logic        product_infinity,
  input  logic        product_nan,
  input  logic        addend_sign,
  input  logic [7:0]  addend_exponent,
  input  logic        addend_hidden,
  input  logic [22:0] addend_fraction,
  input  logic        addend_infinity,
  input  logic        addend_nan,
  output logic [28:0] sum,
  output logic        near,
  output logic [4:0]  count,
  output logic [8:0]  exponent,
  output logic        subtract,
  output logic        sign,
  output logic        infinity,
  output logic        nan,
  output logic        cancelled
);

  logic [27:0] product_vector;
  logic [27:0] addend_vector;
  logic [9:0]  ahead;
  logic [9:0]  behind;
  logic        product_big;
  logic [1:0]  low_difference;
  logic        product_ahead;
  logic        addend_ahead;
  logic [8:0]  near_exponent;
  logic [28:0] far_sum;
  logic [27:0] limit;
  logic [27:0] difference;
  logic        negative;
  logic        equal;
  logic        near_sign;
  logic        far_sign;
  logic        zero;

  // window bit 27 is the operand's nominal exponent, bit 0 a sticky place
  assign product_vector = {product, product_sticky, 1'b0};
  assign addend_vector = {addend_hidden, addend_fraction, 4'd0};

  // exponent difference
  assign ahead = {1'b0, product_exponent} - {2'd0, addend_exponent};
  assign behind = {2'd0, addend_exponent} - {1'b0, product_exponent};
  assign product_big = ~ahead[9];
  assign exponent = product_big ? product_exponent : {1'b0, addend_exponent};
  assign subtract = product_sign ^ addend_sign;
  assign near = subtract & ((ahead == 10'd0) | (ahead == 10'd1) | (behind == 10'd1));

  // far path
  vfu_fma_far u_far (
    .product          (product_vector),
    .addend           (addend_vector),
    .product_distance (behind),
    .addend_distance  (ahead),
    .product_big      (product_big),
    .subtract         (subtract),
    .sum              (far_sum)
  );

  // near path, aligned from the low exponent bits, which decide whenever the difference is -1, 0 or 1
  assign low_difference = product_exponent[1:0] - addend_exponent[1:0];
  assign product_ahead = low_difference == 2'd1;
  assign addend_ahead = low_difference == 2'd3;
  assign near_exponent = addend_ahead ? {1'b0, addend_exponent} : product_exponent;
  assign limit = 28'h8000000 >> (near_exponent - 9'd1);

  vfu_fma_near u_near (
    .product       (product_vector),
    .addend        (addend_vector),
    .product_ahead (product_ahead),
    .addend_ahead  (addend_ahead),
    .limit         (limit),
    .difference    (difference),
    .negative      (negative),
    .equal         (equal),
    .count         (count)
  );

  assign sum = near ? {1'b0, difference} : far_sum;

  // sign and special values
  assign near_sign = (negative ^ addend_ahead) ? addend_sign : product_sign;
  assign far_sign = product_big ? product_sign : addend_sign;
  assign zero = near ? equal : ~|{product_vector, addend_vector};
  // an exact cancellation, whose zero takes exponent 1 like every other zero
  assign cancelled = near & equal;
  assign nan = product_nan | addend_nan | (product_infinity & addend_infinity & subtract);
  assign infinity = product_infinity | addend_infinity;

  always_comb begin
    sign = near ? near_sign : far_sign;
    if (zero) begin
      sign = product_sign & ~subtract;
    end
    if (infinity) begin
      sign = product_infinity ? product_sign : addend_sign;
    end
  end

endmodule
