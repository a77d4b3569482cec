module vfu_fma_lza (
  input  logic [27:0] minuend,
  input  logic [27:0] subtrahend,
  input  logic [27:0] limit,
  output logic [4:0]  count
);

  logic [27:0] greater;
  logic [27:0] smaller;
  logic [27:0] equal_above;
  logic [27:0] greater_below;
  logic [27:0] smaller_below;
  logic [27:0] indicator;

  // digit classes, with an equal digit above the window and none below
  assign greater = minuend & ~subtrahend;
  assign smaller = ~minuend & subtrahend;
  assign equal_above = {1'b1, ~(minuend[27:1] ^ subtrahend[27:1])};
  assign greater_below = {greater[26:0], 1'b0};
  assign smaller_below = {smaller[26:0], 1'b0};

  // marks the leading digit for either sign of the difference, at most one place high
  assign indicator = (equal_above & ((greater & ~smaller_below) | (smaller & ~greater_below)))
                   | (~equal_above & ((smaller & ~smaller_below) | (greater & ~greater_below)));

  // the limit bit stops the count at the fp32 subnormal boundary
  vfu_fma_lzc u_count (
    .value (indicator | limit),
    .count (count)
  );

endmodule
