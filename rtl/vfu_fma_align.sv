module vfu_fma_align (
  input  logic [27:0] value,
  input  logic [9:0]  distance,
  output logic [26:0] aligned,
  output logic        sticky
);

  logic [5:0][27:0] stage;
  logic [5:0]       lost;
  logic             beyond;

  // low distance bits first, since they leave the exponent subtractor first
  assign stage[0] = value;
  assign lost[0] = 1'b0;

  for (genvar k = 0; k < 5; k++) begin : g_stage
    assign stage[k + 1] = distance[k] ? {{(1 << k){1'b0}}, stage[k][27:(1 << k)]} : stage[k];
    assign lost[k + 1] = lost[k] | (distance[k] & (|stage[k][(1 << k) - 1:0]));
  end

  // a distance of 32 or more leaves only the sticky bit
  assign beyond = |distance[9:5];
  assign aligned = beyond ? 27'd0 : stage[5][27:1];
  assign sticky = beyond ? |value : lost[5] | stage[5][0];

endmodule
