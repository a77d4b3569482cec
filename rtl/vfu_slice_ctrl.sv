module vfu_slice_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  op_rd_en,
  input  logic [31:0] op_rd_addr,
  input  logic [3:0]  op_cap_en,
  input  logic [11:0] op_cap_slot,
  input  logic [3:0]  op_drain,
  input  logic        op_ld_en,
  input  logic [1:0]  op_ld_bank,
  input  logic [7:0]  op_ld_addr,
  input  logic        op_st_en,
  input  logic [1:0]  op_st_bank,
  input  logic        op_gen_save,
  input  logic        op_gen_load,
  input  logic        op_fire,
  input  logic [2:0]  op_a_slot,
  input  logic [2:0]  op_b_slot,
  input  logic [1:0]  op_in_fmt,
  input  logic [1:0]  op_acc,
  input  logic        op_start,
  input  logic        op_wb,
  input  logic [1:0]  op_out_fmt,
  input  logic        op_sat,
  input  logic [1:0]  op_wb_bank,
  input  logic [7:0]  op_wb_addr,

  output logic        reset_n,

  output logic [3:0]  read_en,
  output logic [31:0] read_addr,
  output logic [3:0]  drain,
  output logic [3:0]  load_en,
  output logic [7:0]  load_addr,
  output logic [3:0]  result_en,
  output logic [7:0]  result_addr,
  output logic        gen_load,

  output logic [3:0]  capture_en,
  output logic [11:0] capture_slot,
  output logic        store_en,
  output logic [1:0]  store_bank,
  output logic        gen_save,

  output logic        fire,
  output logic [7:0]  a_select,
  output logic [7:0]  b_select,
  output logic [1:0]  in_fmt,
  output logic [1:0]  acc,
  output logic        start,
  output logic        wb,
  output logic [1:0]  out_fmt,
  output logic        sat,

  input  logic        scan_en
);

  logic              ld_en_s0;
  logic [1:0]        ld_bank_s0;
  logic              fire_s0;
  logic              fire_s1;
  logic [2:0]        a_slot_s0;
  logic [2:0]        b_slot_s0;
  logic [2:0]        a_slot_s1;
  logic [2:0]        b_slot_s1;
  logic [7:0]        lane_fields_s0;
  logic [7:0]        lane_fields_s1;
  logic              lane_clk;
  logic [3:0]        cap_en_s0;
  logic [11:0]       cap_slot_s0;
  logic              st_en_s0;
  logic [1:0]        st_bank_s0;
  logic              gen_save_s0;

  logic              wb_s0;
  logic [1:0]        wb_bank_s0;
  logic [7:0]        wb_addr_s0;
  logic [8:1]        wb_pipe;
  logic [8:1][1:0]   wb_bank_pipe;
  logic [8:1][7:0]   wb_addr_pipe;

  // the reset is registered at its pin like every other input, so the slice
  // leaves reset one cycle after the top, before any word can reach it
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // input flops
  // a load or write-back taken in reset would leave an entry in a buffer that
  // the top believes empty, so their valid bits are cleared
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ld_en_s0 <= 1'b0;
      wb_s0 <= 1'b0;
    end else begin
      ld_en_s0 <= op_ld_en;
      wb_s0 <= op_wb;
    end
  end

  always_ff @(posedge clk) begin
    read_en <= op_rd_en;
    read_addr <= op_rd_addr;
    drain <= op_drain;
    fire_s0 <= op_fire;
    cap_en_s0 <= op_cap_en;
    cap_slot_s0 <= op_cap_slot;
    ld_bank_s0 <= op_ld_bank;
    load_addr <= op_ld_addr;
    st_en_s0 <= op_st_en;
    st_bank_s0 <= op_st_bank;
    gen_save_s0 <= op_gen_save;
    gen_load <= op_gen_load;
    a_slot_s0 <= op_a_slot;
    b_slot_s0 <= op_b_slot;
    lane_fields_s0 <= {op_in_fmt, op_acc, op_start, op_out_fmt, op_sat};
    wb_bank_s0 <= op_wb_bank;
    wb_addr_s0 <= op_wb_addr;
  end

  // arriving writes, per bank
  for (genvar j = 0; j < 4; j++) begin : g_bank
    assign load_en[j] = ld_en_s0 && ld_bank_s0 == j;
    assign result_en[j] = wb_pipe[8] && wb_bank_pipe[8] == j;
  end

  assign result_addr = wb_addr_pipe[8];

  // capture and store, s+1
  always_ff @(posedge clk) begin
    capture_en <= cap_en_s0;
    capture_slot <= cap_slot_s0;
    store_en <= st_en_s0;
    store_bank <= st_bank_s0;
    gen_save <= gen_save_s0;
  end

  // lane word, s+1 and s+2
  always_ff @(posedge clk) begin
    fire_s1 <= fire_s0;
    fire <= fire_s1;
  end

  always_ff @(posedge clk) begin
    if (fire_s0) begin
      a_slot_s1 <= a_slot_s0;
      b_slot_s1 <= b_slot_s0;
      lane_fields_s1 <= lane_fields_s0;
    end
  end

  // one-hot slot selects keep the operand mux to a single and-or level
  vfu_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (fire_s1),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    a_select <= 8'b1 << a_slot_s1;
    b_select <= 8'b1 << b_slot_s1;
    {in_fmt, acc, start, out_fmt, sat} <= lane_fields_s1;
  end

  // write-back target, s+1 to s+8
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wb_pipe <= '0;
    end else begin
      wb_pipe <= {wb_pipe[7:1], wb_s0};
    end
  end

  always_ff @(posedge clk) begin
    if (wb_s0) begin
      wb_bank_pipe[1] <= wb_bank_s0;
      wb_addr_pipe[1] <= wb_addr_s0;
    end
    for (int k = 2; k <= 8; k++) begin
      if (wb_pipe[k - 1]) begin
        wb_bank_pipe[k] <= wb_bank_pipe[k - 1];
        wb_addr_pipe[k] <= wb_addr_pipe[k - 1];
      end
    end
  end

  assign wb = wb_pipe[2];

endmodule
