module vfu_fma_far (
  input  logic [27:0] product,
  input  logic [27:0] addend,
  input  logic [9:0]  product_distance,
  input  logic [9:0]  addend_distance,
  input  logic        product_big,
  input  logic        subtract,
  output logic [28:0] sum
);

  logic [26:0] product_aligned;
  logic [26:0] addend_aligned;
  logic        product_sticky;
  logic        addend_sticky;
  logic [27:0] greater;
  logic [26:0] aligned;
  logic        sticky;
  logic [27:0] operand;
  logic [27:0] total;

  // both alignments at once, so that no swap waits for the exponent compare
  vfu_fma_align u_product_align (
    .value    (product),
    .distance (product_distance),
    .aligned  (product_aligned),
    .sticky   (product_sticky)
  );

  vfu_fma_align u_addend_align (
    .value    (addend),
    .distance (addend_distance),
    .aligned  (addend_aligned),
    .sticky   (addend_sticky)
  );

  assign greater = product_big ? product : addend;
  assign aligned = product_big ? addend_aligned : product_aligned;
  assign sticky = product_big ? addend_sticky : product_sticky;

  // the sticky place subtracts as a late carry in, so that the kept bits borrow one
  assign operand = subtract ? {1'b1, ~aligned} : {1'b0, aligned};

  vfu_fma_adder #(
    .WIDTH (28)
  ) u_adder (
    .a         ({1'b0, greater[27:1]}),
    .b         (operand),
    .carry_in  (subtract & ~sticky),
    .sum       (total),
    .carry_out ()
  );

  assign sum = {total, sticky};

endmodule
