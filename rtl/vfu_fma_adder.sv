module vfu_fma_adder #(
  parameter int WIDTH = 28
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [LEVELS:0][WIDTH-1:0] generate_level;
  logic [LEVELS:0][WIDTH-1:0] propagate_level;
  logic [WIDTH-1:0]           carry;

  // sklansky prefix tree
  assign generate_level[0] = a & b;
  assign propagate_level[0] = a ^ b;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if ((i >> l) % 2 == 1) begin : g_merge
        localparam int J = ((i >> l) << l) - 1;
        assign generate_level[l + 1][i] = generate_level[l][i] | (propagate_level[l][i] & generate_level[l][J]);
        assign propagate_level[l + 1][i] = propagate_level[l][i] & propagate_level[l][J];
      end else begin : g_pass
        assign generate_level[l + 1][i] = generate_level[l][i];
        assign propagate_level[l + 1][i] = propagate_level[l][i];
      end
    end
  end

  // the carry in joins after the tree, so a late carry in costs one gate
  assign carry = generate_level[LEVELS] | (propagate_level[LEVELS] & {WIDTH{carry_in}});
  assign sum = propagate_level[0] ^ {carry[WIDTH-2:0], carry_in};
  assign carry_out = carry[WIDTH-1];

endmodule
