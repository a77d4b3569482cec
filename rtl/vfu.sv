module vfu (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         iss_valid,
  output logic         iss_ready,
  input  logic [63:0]  iss_op,
  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [511:0] ld_data,
  output logic         st_valid,
  input  logic         st_ready,
  output logic [511:0] st_data,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [11:0]  apb_addr,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  logic         core_rst_n;
  logic         apb_rst_n;
  logic         handshake_rst_async_n;
  logic         handshake_caught_q;
  logic         handshake_presetn_q;
  logic         handshake_presetn;
  logic         handshake_rst_n;
  logic         hold;
  logic         count_fma;
  logic         count_stall;
  logic         queue_empty;

  logic         head_valid;
  logic [63:0]  head_op;
  logic         dispatch;
  logic         load_available;
  logic         load_take;
  logic         store_credit;
  logic         store_dispatch;
  logic         rd_capture;
  logic         store_push;
  logic         seed_capture;
  logic         seed_write;
  logic         save_write;
  logic [5:0]   save_stream;
  logic         restore_read;
  logic [5:0]   restore_stream;
  logic         restore_select;
  logic         stage_generator;
  logic [511:0] lane_states;
  logic [511:0] rd_staged;
  logic [511:0] wr_data;
  logic [511:0] rd_data;
  logic [4:0][7:0] scan_link;
  logic [2:0][7:0] scan_exit;
  logic [3:1][7:0] scan_lockup_q;

  // slice operation word
  logic [3:0]   op_rd_en;
  logic [31:0]  op_rd_addr;
  logic [3:0]   op_cap_en;
  logic [11:0]  op_cap_slot;
  logic [3:0]   op_drain;
  logic         op_ld_en;
  logic [1:0]   op_ld_bank;
  logic [7:0]   op_ld_addr;
  logic         op_st_en;
  logic [1:0]   op_st_bank;
  logic         op_gen_save;
  logic         op_gen_load;
  logic         op_fire;
  logic [2:0]   op_a_slot;
  logic [2:0]   op_b_slot;
  logic [1:0]   op_in_fmt;
  logic [1:0]   op_acc;
  logic         op_start;
  logic         op_wb;
  logic [1:0]   op_out_fmt;
  logic         op_sat;
  logic [1:0]   op_wb_bank;
  logic [7:0]   op_wb_addr;

  // resets
  vfu_reset_sync u_core_reset (
    .clk         (clk),
    .rst_async_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (core_rst_n)
  );

  vfu_reset_sync u_apb_reset (
    .clk         (pclk),
    .rst_async_n (presetn),
    .scan_mode   (scan_mode),
    .rst_sync_n  (apb_rst_n)
  );

  // the count handshake is cleared by either reset
  assign handshake_rst_async_n = rst_n & presetn;

  // A pulse of any length clears this flop at once. The apb half reads it only
  // through the synchronizer behind it, whose output register alone drives the
  // request, the completion and the abort, so that a reset falling just before
  // a pclk edge reaches them all at the same edge.
  always_ff @(posedge pclk or negedge handshake_rst_async_n) begin
    if (!handshake_rst_async_n) begin
      handshake_caught_q <= 1'b0;
    end else begin
      handshake_caught_q <= 1'b1;
    end
  end

  vfu_sync u_handshake_reset_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (handshake_caught_q),
    .q     (handshake_presetn_q)
  );

  // test controls the handshake's reset directly, as through vfu_reset_sync
  assign handshake_presetn = scan_mode ? handshake_rst_async_n : handshake_presetn_q;

  // The core half is reset from that register and released only after it,
  // when the request is low, so that no answer to a request dropped by a reset
  // is still on its way.
  vfu_reset_sync u_core_handshake_reset (
    .clk         (clk),
    .rst_async_n (handshake_presetn),
    .scan_mode   (scan_mode),
    .rst_sync_n  (handshake_rst_n)
  );

  // registers
  vfu_apb u_apb (
    .pclk        (pclk),
    .presetn     (apb_rst_n),
    .handshake_presetn (handshake_presetn),
    .handshake_rst_n (handshake_rst_n),
    .apb_sel     (apb_sel),
    .apb_enable  (apb_enable),
    .apb_write   (apb_write),
    .apb_addr    (apb_addr),
    .apb_wdata   (apb_wdata),
    .apb_rdata   (apb_rdata),
    .apb_ready   (apb_ready),
    .apb_slverr  (apb_slverr),
    .clk         (clk),
    .rst_n       (core_rst_n),
    .count_fma   (count_fma),
    .count_stall (count_stall),
    .queue_empty (queue_empty),
    .hold        (hold),
    .scan_en     (scan_en)
  );

  // queue
  vfu_issue u_issue (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .iss_valid   (iss_valid),
    .iss_ready   (iss_ready),
    .iss_op      (iss_op),
    .dispatch    (dispatch),
    .head_valid  (head_valid),
    .head_op     (head_op),
    .queue_empty (queue_empty),
    .scan_en     (scan_en)
  );

  // dispatch and slice operation word
  vfu_scoreboard u_scoreboard (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .hold            (hold),
    .head_valid      (head_valid),
    .head_op         (head_op),
    .dispatch        (dispatch),
    .load_available  (load_available),
    .load_take       (load_take),
    .store_credit    (store_credit),
    .store_dispatch  (store_dispatch),
    .rd_capture      (rd_capture),
    .store_push      (store_push),
    .seed_capture    (seed_capture),
    .seed_write      (seed_write),
    .save_write      (save_write),
    .save_stream     (save_stream),
    .restore_read    (restore_read),
    .restore_stream  (restore_stream),
    .restore_select  (restore_select),
    .stage_generator (stage_generator),
    .count_fma       (count_fma),
    .count_stall     (count_stall),
    .op_rd_en        (op_rd_en),
    .op_rd_addr      (op_rd_addr),
    .op_cap_en       (op_cap_en),
    .op_cap_slot     (op_cap_slot),
    .op_drain        (op_drain),
    .op_ld_en        (op_ld_en),
    .op_ld_bank      (op_ld_bank),
    .op_ld_addr      (op_ld_addr),
    .op_st_en        (op_st_en),
    .op_st_bank      (op_st_bank),
    .op_gen_save     (op_gen_save),
    .op_gen_load     (op_gen_load),
    .op_fire         (op_fire),
    .op_a_slot       (op_a_slot),
    .op_b_slot       (op_b_slot),
    .op_in_fmt       (op_in_fmt),
    .op_acc          (op_acc),
    .op_start        (op_start),
    .op_wb           (op_wb),
    .op_out_fmt      (op_out_fmt),
    .op_sat          (op_sat),
    .op_wb_bank      (op_wb_bank),
    .op_wb_addr      (op_wb_addr)
  );

  // load return and wr_data staging
  vfu_load_port u_load_port (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ld_valid        (ld_valid),
    .ld_ready        (ld_ready),
    .ld_data         (ld_data),
    .load_available  (load_available),
    .load_take       (load_take),
    .stage_generator (stage_generator),
    .lane_states     (lane_states),
    .wr_data         (wr_data),
    .scan_en         (scan_en)
  );

  // rd_data staging and store buffer
  vfu_store_port u_store_port (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .rd_data        (rd_data),
    .rd_capture     (rd_capture),
    .store_push     (store_push),
    .store_dispatch (store_dispatch),
    .store_credit   (store_credit),
    .rd_staged      (rd_staged),
    .st_valid       (st_valid),
    .st_ready       (st_ready),
    .st_data        (st_data),
    .scan_en        (scan_en)
  );

  // generator state
  vfu_gen_state u_gen_state (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .seed_capture   (seed_capture),
    .seed_value     (head_op[63:32]),
    .seed_stream    (head_op[19:14]),
    .seed_write     (seed_write),
    .save_write     (save_write),
    .save_stream    (save_stream),
    .save_states    (rd_staged),
    .restore_read   (restore_read),
    .restore_stream (restore_stream),
    .restore_select (restore_select),
    .lane_states    (lane_states)
  );

  // slices
  // Scan chain k enters the first slice from scan_in[k] and runs through the
  // slices in order. Between two slices it passes a lockup latch, open while
  // clk is low, because each slice's registers are clocked at the end of a
  // tree of their own. The top's own flops join the chain after the last
  // slice in the layout, behind a lockup latch of their own.
  assign scan_link[0] = scan_in[7:0];

  for (genvar n = 1; n < 4; n++) begin : g_scan_lockup
    always_latch begin
      if (!clk) begin
        scan_lockup_q[n] = scan_exit[n-1];
      end
    end
    assign scan_link[n] = scan_lockup_q[n];
  end

  vfu_slice u_slice0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .op_rd_en    (op_rd_en),
    .op_rd_addr  (op_rd_addr),
    .op_cap_en   (op_cap_en),
    .op_cap_slot (op_cap_slot),
    .op_drain    (op_drain),
    .op_ld_en    (op_ld_en),
    .op_ld_bank  (op_ld_bank),
    .op_ld_addr  (op_ld_addr),
    .op_st_en    (op_st_en),
    .op_st_bank  (op_st_bank),
    .op_gen_save (op_gen_save),
    .op_gen_load (op_gen_load),
    .op_fire     (op_fire),
    .op_a_slot   (op_a_slot),
    .op_b_slot   (op_b_slot),
    .op_in_fmt   (op_in_fmt),
    .op_acc      (op_acc),
    .op_start    (op_start),
    .op_wb       (op_wb),
    .op_out_fmt  (op_out_fmt),
    .op_sat      (op_sat),
    .op_wb_bank  (op_wb_bank),
    .op_wb_addr  (op_wb_addr),
    .wr_data     (wr_data[127:0]),
    .rd_data     (rd_data[127:0]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_link[0]),
    .scan_out    (scan_exit[0])
  );

  vfu_slice u_slice1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .op_rd_en    (op_rd_en),
    .op_rd_addr  (op_rd_addr),
    .op_cap_en   (op_cap_en),
    .op_cap_slot (op_cap_slot),
    .op_drain    (op_drain),
    .op_ld_en    (op_ld_en),
    .op_ld_bank  (op_ld_bank),
    .op_ld_addr  (op_ld_addr),
    .op_st_en    (op_st_en),
    .op_st_bank  (op_st_bank),
    .op_gen_save (op_gen_save),
    .op_gen_load (op_gen_load),
    .op_fire     (op_fire),
    .op_a_slot   (op_a_slot),
    .op_b_slot   (op_b_slot),
    .op_in_fmt   (op_in_fmt),
    .op_acc      (op_acc),
    .op_start    (op_start),
    .op_wb       (op_wb),
    .op_out_fmt  (op_out_fmt),
    .op_sat      (op_sat),
    .op_wb_bank  (op_wb_bank),
    .op_wb_addr  (op_wb_addr),
    .wr_data     (wr_data[255:128]),
    .rd_data     (rd_data[255:128]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_link[1]),
    .scan_out    (scan_exit[1])
  );

  vfu_slice u_slice2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .op_rd_en    (op_rd_en),
    .op_rd_addr  (op_rd_addr),
    .op_cap_en   (op_cap_en),
    .op_cap_slot (op_cap_slot),
    .op_drain    (op_drain),
    .op_ld_en    (op_ld_en),
    .op_ld_bank  (op_ld_bank),
    .op_ld_addr  (op_ld_addr),
    .op_st_en    (op_st_en),
    .op_st_bank  (op_st_bank),
    .op_gen_save (op_gen_save),
    .op_gen_load (op_gen_load),
    .op_fire     (op_fire),
    .op_a_slot   (op_a_slot),
    .op_b_slot   (op_b_slot),
    .op_in_fmt   (op_in_fmt),
    .op_acc      (op_acc),
    .op_start    (op_start),
    .op_wb       (op_wb),
    .op_out_fmt  (op_out_fmt),
    .op_sat      (op_sat),
    .op_wb_bank  (op_wb_bank),
    .op_wb_addr  (op_wb_addr),
    .wr_data     (wr_data[383:256]),
    .rd_data     (rd_data[383:256]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_link[2]),
    .scan_out    (scan_exit[2])
  );

  vfu_slice u_slice3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .op_rd_en    (op_rd_en),
    .op_rd_addr  (op_rd_addr),
    .op_cap_en   (op_cap_en),
    .op_cap_slot (op_cap_slot),
    .op_drain    (op_drain),
    .op_ld_en    (op_ld_en),
    .op_ld_bank  (op_ld_bank),
    .op_ld_addr  (op_ld_addr),
    .op_st_en    (op_st_en),
    .op_st_bank  (op_st_bank),
    .op_gen_save (op_gen_save),
    .op_gen_load (op_gen_load),
    .op_fire     (op_fire),
    .op_a_slot   (op_a_slot),
    .op_b_slot   (op_b_slot),
    .op_in_fmt   (op_in_fmt),
    .op_acc      (op_acc),
    .op_start    (op_start),
    .op_wb       (op_wb),
    .op_out_fmt  (op_out_fmt),
    .op_sat      (op_sat),
    .op_wb_bank  (op_wb_bank),
    .op_wb_addr  (op_wb_addr),
    .wr_data     (wr_data[511:384]),
    .rd_data     (rd_data[511:384]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_link[3]),
    .scan_out    (scan_link[4])
  );

  assign scan_out = {1'b0, scan_link[4]};

endmodule
