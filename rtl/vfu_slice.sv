module vfu_slice (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   op_rd_en,
  input  logic [31:0]  op_rd_addr,
  input  logic [3:0]   op_cap_en,
  input  logic [11:0]  op_cap_slot,
  input  logic [3:0]   op_drain,
  input  logic         op_ld_en,
  input  logic [1:0]   op_ld_bank,
  input  logic [7:0]   op_ld_addr,
  input  logic         op_st_en,
  input  logic [1:0]   op_st_bank,
  input  logic         op_gen_save,
  input  logic         op_gen_load,
  input  logic         op_fire,
  input  logic [2:0]   op_a_slot,
  input  logic [2:0]   op_b_slot,
  input  logic [1:0]   op_in_fmt,
  input  logic [1:0]   op_acc,
  input  logic         op_start,
  input  logic         op_wb,
  input  logic [1:0]   op_out_fmt,
  input  logic         op_sat,
  input  logic [1:0]   op_wb_bank,
  input  logic [7:0]   op_wb_addr,

  input  logic [127:0] wr_data,
  output logic [127:0] rd_data,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic         reset_n;
  logic [127:0] wr_data_q;

  logic [3:0]   read_en;
  logic [31:0]  read_addr;
  logic [3:0]   drain;
  logic [3:0]   load_en;
  logic [7:0]   load_addr;
  logic [3:0]   result_en;
  logic [7:0]   result_addr;
  logic [511:0] bank_data;

  logic [3:0]   capture_en;
  logic [11:0]  capture_slot;
  logic         store_en;
  logic [1:0]   store_bank;
  logic         gen_save;
  logic         gen_load;
  logic [127:0] rd_next;
  logic         rd_clk;

  logic         fire;
  logic [7:0]   a_select;
  logic [7:0]   b_select;
  logic [1:0]   in_fmt;
  logic [1:0]   acc;
  logic         start;
  logic         wb;
  logic [1:0]   out_fmt;
  logic         sat;
  logic [63:0]  operand_a;
  logic [63:0]  operand_b;
  logic [127:0] gen_states;
  logic [127:0] results;

  // operation word
  vfu_slice_ctrl u_ctrl (
    .clk          (clk),
    .rst_n        (rst_n),
    .op_rd_en     (op_rd_en),
    .op_rd_addr   (op_rd_addr),
    .op_cap_en    (op_cap_en),
    .op_cap_slot  (op_cap_slot),
    .op_drain     (op_drain),
    .op_ld_en     (op_ld_en),
    .op_ld_bank   (op_ld_bank),
    .op_ld_addr   (op_ld_addr),
    .op_st_en     (op_st_en),
    .op_st_bank   (op_st_bank),
    .op_gen_save  (op_gen_save),
    .op_gen_load  (op_gen_load),
    .op_fire      (op_fire),
    .op_a_slot    (op_a_slot),
    .op_b_slot    (op_b_slot),
    .op_in_fmt    (op_in_fmt),
    .op_acc       (op_acc),
    .op_start     (op_start),
    .op_wb        (op_wb),
    .op_out_fmt   (op_out_fmt),
    .op_sat       (op_sat),
    .op_wb_bank   (op_wb_bank),
    .op_wb_addr   (op_wb_addr),
    .reset_n      (reset_n),
    .read_en      (read_en),
    .read_addr    (read_addr),
    .drain        (drain),
    .load_en      (load_en),
    .load_addr    (load_addr),
    .result_en    (result_en),
    .result_addr  (result_addr),
    .gen_load     (gen_load),
    .capture_en   (capture_en),
    .capture_slot (capture_slot),
    .store_en     (store_en),
    .store_bank   (store_bank),
    .gen_save     (gen_save),
    .fire         (fire),
    .a_select     (a_select),
    .b_select     (b_select),
    .in_fmt       (in_fmt),
    .acc          (acc),
    .start        (start),
    .wb           (wb),
    .out_fmt      (out_fmt),
    .sat          (sat),
    .scan_en      (scan_en)
  );

  // load and generator data
  always_ff @(posedge clk) begin
    wr_data_q <= wr_data;
  end

  // register banks
  vfu_bank u_bank0 (
    .clk         (clk),
    .rst_n       (reset_n),
    .read_en     (read_en[0]),
    .read_addr   (read_addr[7:0]),
    .drain       (drain[0]),
    .load_en     (load_en[0]),
    .load_addr   (load_addr),
    .load_data   (wr_data_q),
    .result_en   (result_en[0]),
    .result_addr (result_addr),
    .result_data (results),
    .read_data   (bank_data[127:0]),
    .scan_en     (scan_en)
  );

  vfu_bank u_bank1 (
    .clk         (clk),
    .rst_n       (reset_n),
    .read_en     (read_en[1]),
    .read_addr   (read_addr[15:8]),
    .drain       (drain[1]),
    .load_en     (load_en[1]),
    .load_addr   (load_addr),
    .load_data   (wr_data_q),
    .result_en   (result_en[1]),
    .result_addr (result_addr),
    .result_data (results),
    .read_data   (bank_data[255:128]),
    .scan_en     (scan_en)
  );

  vfu_bank u_bank2 (
    .clk         (clk),
    .rst_n       (reset_n),
    .read_en     (read_en[2]),
    .read_addr   (read_addr[23:16]),
    .drain       (drain[2]),
    .load_en     (load_en[2]),
    .load_addr   (load_addr),
    .load_data   (wr_data_q),
    .result_en   (result_en[2]),
    .result_addr (result_addr),
    .result_data (results),
    .read_data   (bank_data[383:256]),
    .scan_en     (scan_en)
  );

  vfu_bank u_bank3 (
    .clk         (clk),
    .rst_n       (reset_n),
    .read_en     (read_en[3]),
    .read_addr   (read_addr[31:24]),
    .drain       (drain[3]),
    .load_en     (load_en[3]),
    .load_addr   (load_addr),
    .load_data   (wr_data_q),
    .result_en   (result_en[3]),
    .result_addr (result_addr),
    .result_data (results),
    .read_data   (bank_data[511:384]),
    .scan_en     (scan_en)
  );

  // operand slots
  vfu_collector u_collector (
    .clk          (clk),
    .capture_en   (capture_en),
    .capture_slot (capture_slot),
    .bank_data    (bank_data),
    .a_select     (a_select),
    .b_select     (b_select),
    .operand_a    (operand_a),
    .operand_b    (operand_b),
    .scan_en      (scan_en)
  );

  // lanes
  vfu_lane u_lane0 (
    .clk            (clk),
    .rst_n          (reset_n),
    .in_valid       (fire),
    .in_a           ({16'd0, operand_a[15:0]}),
    .in_b           ({16'd0, operand_b[15:0]}),
    .in_fmt         (in_fmt),
    .in_acc         (acc),
    .in_start       (start),
    .in_wb          (wb),
    .in_out_fmt     (out_fmt),
    .in_sat         (sat),
    .gen_load       (gen_load),
    .gen_load_state (wr_data_q[31:0]),
    .gen_state      (gen_states[31:0]),
    .wb_valid       (),
    .wb_data        (results[31:0]),
    .scan_en        (scan_en)
  );

  vfu_lane u_lane1 (
    .clk            (clk),
    .rst_n          (reset_n),
    .in_valid       (fire),
    .in_a           ({16'd0, operand_a[31:16]}),
    .in_b           ({16'd0, operand_b[31:16]}),
    .in_fmt         (in_fmt),
    .in_acc         (acc),
    .in_start       (start),
    .in_wb          (wb),
    .in_out_fmt     (out_fmt),
    .in_sat         (sat),
    .gen_load       (gen_load),
    .gen_load_state (wr_data_q[63:32]),
    .gen_state      (gen_states[63:32]),
    .wb_valid       (),
    .wb_data        (results[63:32]),
    .scan_en        (scan_en)
  );

  vfu_lane u_lane2 (
    .clk            (clk),
    .rst_n          (reset_n),
    .in_valid       (fire),
    .in_a           ({16'd0, operand_a[47:32]}),
    .in_b           ({16'd0, operand_b[47:32]}),
    .in_fmt         (in_fmt),
    .in_acc         (acc),
    .in_start       (start),
    .in_wb          (wb),
    .in_out_fmt     (out_fmt),
    .in_sat         (sat),
    .gen_load       (gen_load),
    .gen_load_state (wr_data_q[95:64]),
    .gen_state      (gen_states[95:64]),
    .wb_valid       (),
    .wb_data        (results[95:64]),
    .scan_en        (scan_en)
  );

  vfu_lane u_lane3 (
    .clk            (clk),
    .rst_n          (reset_n),
    .in_valid       (fire),
    .in_a           ({16'd0, operand_a[63:48]}),
    .in_b           ({16'd0, operand_b[63:48]}),
    .in_fmt         (in_fmt),
    .in_acc         (acc),
    .in_start       (start),
    .in_wb          (wb),
    .in_out_fmt     (out_fmt),
    .in_sat         (sat),
    .gen_load       (gen_load),
    .gen_load_state (wr_data_q[127:96]),
    .gen_state      (gen_states[127:96]),
    .wb_valid       (),
    .wb_data        (results[127:96]),
    .scan_en        (scan_en)
  );

  // store data and saved generators
  always_comb begin
    rd_next = gen_states;
    if (store_en) rd_next = bank_data[128 * store_bank +: 128];
  end

  vfu_clock_gate u_rd_gate (
    .clk         (clk),
    .enable      (store_en || gen_save),
    .test_enable (scan_en),
    .gated_clk   (rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    rd_data <= rd_next;
  end

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
