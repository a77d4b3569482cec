module vfu_gen_state (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         seed_capture,
  input  logic [31:0]  seed_value,
  input  logic [5:0]   seed_stream,
  input  logic         seed_write,
  input  logic         save_write,
  input  logic [5:0]   save_stream,
  input  logic [511:0] save_states,
  input  logic         restore_read,
  input  logic [5:0]   restore_stream,
  input  logic         restore_select,
  output logic [511:0] lane_states
);

  localparam logic [31:0] SEED_STEP = 32'h9E37_79B9;
  localparam logic [31:0] ZERO_STATE = 32'h6D2B_79F5;

  logic [31:0]  seed_q;
  logic [5:0]   seed_stream_q;
  logic [511:0] seed_states;
  logic [255:0] restored_low;
  logic [255:0] restored_high;

  logic         memory_enable;
  logic         memory_write;
  logic [5:0]   memory_address;
  logic [511:0] memory_data;

  // seed register
  // reset leaves seed 0 here for the lane load that follows every core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_q <= '0;
    end else if (seed_capture) begin
      seed_q <= seed_value;
    end
  end

  always_ff @(posedge clk) begin
    if (seed_capture) begin
      seed_stream_q <= seed_stream;
    end
  end

  // lane states from the seed
  for (genvar i = 0; i < 16; i++) begin : g_lane
    localparam logic [31:0] KEY = SEED_STEP * 32'(i + 1);
    assign seed_states[32*i +: 32] = (seed_q == KEY) ? ZERO_STATE : (seed_q ^ KEY);
  end

  // state memories, lanes 0 to 7 low and 8 to 15 high
  assign memory_enable = save_write | seed_write | restore_read;
  assign memory_write = save_write | seed_write;
  assign memory_data = save_write ? save_states : seed_states;

  always_comb begin
    if (save_write) begin
      memory_address = save_stream;
    end else if (seed_write) begin
      memory_address = seed_stream_q;
    end else begin
      memory_address = restore_stream;
    end
  end

  vfu_sram_64x256 u_state_lo (
    .clk   (clk),
    .ce    (memory_enable),
    .we    (memory_write),
    .addr  (memory_address),
    .wdata (memory_data[255:0]),
    .rdata (restored_low)
  );

  vfu_sram_64x256 u_state_hi (
    .clk   (clk),
    .ce    (memory_enable),
    .we    (memory_write),
    .addr  (memory_address),
    .wdata (memory_data[511:256]),
    .rdata (restored_high)
  );

  assign lane_states = restore_select ? {restored_high, restored_low} : seed_states;

endmodule
