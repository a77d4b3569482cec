module vfu_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         read_en,
  input  logic [7:0]   read_addr,
  input  logic         drain,
  input  logic         load_en,
  input  logic [7:0]   load_addr,
  input  logic [127:0] load_data,
  input  logic         result_en,
  input  logic [7:0]   result_addr,
  input  logic [127:0] result_data,
  output logic [127:0] read_data,
  input  logic         scan_en
);

  logic              write_en;
  logic [7:0]        write_addr;
  logic [127:0]      write_data;

  logic [3:0][7:0]   buffer_addr;
  logic [3:0][127:0] buffer_data;
  logic [2:0]        head;
  logic [2:0]        tail;
  logic              empty;
  logic              push;

  logic              sram_ce;
  logic [7:0]        sram_addr;
  logic [7:0]        drain_addr;
  logic [127:0]      drain_data;

  // arriving write
  assign write_en = load_en | result_en;
  assign write_addr = load_en ? load_addr : result_addr;
  assign write_data = load_en ? load_data : result_data;

  // write buffer
  assign empty = head == tail;
  assign push = write_en && !(drain && empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
    end else begin
      if (drain && !empty) head <= head + 3'd1;
      if (push) tail <= tail + 3'd1;
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic entry_enable;
    logic entry_clk;

    assign entry_enable = push && tail[1:0] == entry;

    vfu_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      buffer_addr[entry] <= write_addr;
      buffer_data[entry] <= write_data;
    end
  end

  // drain the oldest entry, or the arriving write past an empty buffer
  assign drain_addr = empty ? write_addr : buffer_addr[head[1:0]];
  assign drain_data = empty ? write_data : buffer_data[head[1:0]];

  // bank macro
  assign sram_ce = read_en | drain;
  assign sram_addr = drain ? drain_addr : read_addr;

  vfu_sram_256x128 u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (drain),
    .addr  (sram_addr),
    .wdata (drain_data),
    .rdata (read_data)
  );

endmodule
