module vfu_rng (
  input  logic        clk,
  input  logic        load,
  input  logic [31:0] load_state,
  input  logic        step,
  output logic [31:0] state,
  output logic [15:0] random,
  input  logic        scan_en
);

  logic [31:0] first;
  logic [31:0] second;
  logic [31:0] next;
  logic        state_clk;

  // xorshift 13, 17, 5
  assign first = state ^ (state << 13);
  assign second = first ^ (first >> 17);
  assign next = second ^ (second << 5);
  assign random = next[31:16];

  // no reset, the top loads the seed states after every core reset
  vfu_clock_gate u_gate (
    .clk         (clk),
    .enable      (load | step),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (load) begin
      state <= load_state;
    end else begin
      state <= next;
    end
  end

endmodule
