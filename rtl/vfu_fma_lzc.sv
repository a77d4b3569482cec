module vfu_fma_lzc (
  input  logic [27:0] value,
  output logic [4:0]  count
);

  logic [31:0]     padded;
  logic [7:0]      group_zero;
  logic [7:0][1:0] group_count;
  logic [2:0]      group;

  // an all-zero value counts 28
  assign padded = {value, 4'b1111};

  // four-bit groups
  for (genvar g = 0; g < 8; g++) begin : g_group
    assign group_zero[g] = ~|padded[4 * g +: 4];
    assign group_count[g][1] = ~|padded[4 * g + 2 +: 2];
    assign group_count[g][0] = ~padded[4 * g + 3] & (padded[4 * g + 2] | ~padded[4 * g + 1]);
  end

  // first non-zero group from the top
  always_comb begin
    group = 3'd0;
    for (int g = 0; g < 8; g++) begin
      if (!group_zero[g]) begin
        group = 3'(7 - g);
      end
    end
  end

  assign count = {group, group_count[3'd7 - group]};

endmodule
