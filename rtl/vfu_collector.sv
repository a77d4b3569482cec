module vfu_collector (
  input  logic         clk,
  input  logic [3:0]   capture_en,
  input  logic [11:0]  capture_slot,
  input  logic [511:0] bank_data,
  input  logic [7:0]   a_select,
  input  logic [7:0]   b_select,
  output logic [63:0]  operand_a,
  output logic [63:0]  operand_b,
  input  logic         scan_en
);

  // a slot keeps bits 15:0 of each element, the only bits an operand format uses
  logic [7:0][63:0] slot;
  logic [3:0][63:0] operand_bits;

  for (genvar j = 0; j < 4; j++) begin : g_operand_bits
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign operand_bits[j][16 * lane +: 16] = bank_data[128 * j + 32 * lane +: 16];
    end
  end

  // slot k takes the bank whose capture names it
  for (genvar k = 0; k < 8; k++) begin : g_slot
    logic [3:0]  hit;
    logic [63:0] data;
    logic        slot_clk;

    for (genvar j = 0; j < 4; j++) begin : g_bank
      assign hit[j] = capture_en[j] && capture_slot[3 * j +: 3] == k;
    end

    always_comb begin
      data = '0;
      for (int j = 0; j < 4; j++) begin
        if (hit[j]) data = data | operand_bits[j];
      end
    end

    vfu_clock_gate u_gate (
      .clk         (clk),
      .enable      (|hit),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot[k] <= data;
    end
  end

  // operand select
  always_comb begin
    operand_a = '0;
    operand_b = '0;
    for (int k = 0; k < 8; k++) begin
      if (a_select[k]) operand_a = operand_a | slot[k];
      if (b_select[k]) operand_b = operand_b | slot[k];
    end
  end

endmodule
