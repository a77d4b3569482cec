module vfu_fma_near (
  input  logic [27:0] product,
  input  logic [27:0] addend,
  input  logic        product_ahead,
  input  logic        addend_ahead,
  input  logic [27:0] limit,
  output logic [27:0] difference,
  output logic        negative,
  output logic        equal,
  output logic [4:0]  count
);

  logic [27:0] minuend;
  logic [27:0] subtrahend;
  logic [27:0] forward;
  logic [27:0] backward;
  logic        no_borrow;

  // one-bit alignment, the earlier exponent on top
  always_comb begin
    minuend = product;
    subtrahend = product_ahead ? {1'b0, addend[27:1]} : addend;
    if (addend_ahead) begin
      minuend = addend;
      subtrahend = {1'b0, product[27:1]};
    end
  end

  // both orders at once, so the magnitude needs no complement
  vfu_fma_adder #(
    .WIDTH (28)
  ) u_forward (
    .a         (minuend),
    .b         (~subtrahend),
    .carry_in  (1'b1),
    .sum       (forward),
    .carry_out (no_borrow)
  );

  vfu_fma_adder #(
    .WIDTH (28)
  ) u_backward (
    .a         (subtrahend),
    .b         (~minuend),
    .carry_in  (1'b1),
    .sum       (backward),
    .carry_out ()
  );

  assign negative = ~no_borrow;
  assign difference = negative ? backward : forward;
  assign equal = minuend == subtrahend;

  vfu_fma_lza u_lza (
    .minuend    (minuend),
    .subtrahend (subtrahend),
    .limit      (limit),
    .count      (count)
  );

endmodule
