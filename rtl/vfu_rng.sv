module vfu_rng (
  input  logic        clk,
  input  logic        load,
  input  logic [31:0] load_state,
  input  logic        step,
  output logic [31:0] state,
  output logic [15:0] random
);

  logic [31:0] first;
  logic [31:0] second;
  logic [31:0] next;

  // xorshift 13, 17, 5
  assign first = state ^ (state << 13);
  assign second = first ^ (first >> 17);
  assign next = second ^ (second << 5);
  assign random = next[31:16];

  // no reset, the top loads the seed states after every core reset
  always_ff @(posedge clk) begin
    if (load) begin
      state <= load_state;
    end else if (step) begin
      state <= next;
    end
  end

endmodule
