module vfu_load_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [511:0] ld_data,
  output logic         load_available,
  input  logic         load_take,
  input  logic         stage_generator,
  input  logic [511:0] lane_states,
  output logic [511:0] wr_data,
  input  logic         scan_en
);

  logic         ready_q;
  logic [1:0]   held_q;
  logic [511:0] first_q;
  logic [511:0] second_q;
  logic [511:0] stage_q;
  logic         stage_clk;

  logic         accept;
  logic [1:0]   held_taken;
  logic [1:0]   held_next;

  // held returns, oldest first
  assign accept = ld_valid & ready_q;
  assign held_taken = load_take ? {1'b0, held_q[1]} : held_q;
  assign held_next = accept ? {held_taken[0], 1'b1} : held_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= '0;
      ready_q <= 1'b0;
    end else begin
      held_q <= held_next;
      ready_q <= ~held_next[1];
    end
  end

  // the data muxes select on held_q alone, so the dispatch decision only gates the enables
  // first_q and second_q keep their enables as muxes, because ld_valid comes late
  // and a gate is clocked a tree's depth before its registers
  always_ff @(posedge clk) begin
    if (load_take || (accept && !held_q[0])) begin
      first_q <= held_q[1] ? second_q : ld_data;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && held_q[0]) begin
      second_q <= ld_data;
    end
  end

  // wr_data staging above the slices
  vfu_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (load_take || stage_generator),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_q <= stage_generator ? lane_states : first_q;
  end

  // rst_n is the core reset from its synchronizer, asserted at once, so no transfer
  // is taken at the edge that resets the logic behind this port
  assign ld_ready = ready_q & rst_n;
  assign load_available = held_q[0];
  assign wr_data = stage_q;

endmodule
