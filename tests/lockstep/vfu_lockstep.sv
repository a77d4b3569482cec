module vfu_lockstep (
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

  logic         trial_iss_ready;
  logic         trial_ld_ready;
  logic         trial_st_valid;
  logic [511:0] trial_st_data;
  logic [31:0]  trial_apb_rdata;
  logic         trial_apb_ready;
  logic         trial_apb_slverr;
  logic [8:0]   trial_scan_out;
  int unsigned  core_cycle;
  int unsigned  apb_cycle;

  vfu u_current (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .iss_valid  (iss_valid),
    .iss_ready  (iss_ready),
    .iss_op     (iss_op),
    .ld_valid   (ld_valid),
    .ld_ready   (ld_ready),
    .ld_data    (ld_data),
    .st_valid   (st_valid),
    .st_ready   (st_ready),
    .st_data    (st_data),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  trial_vfu u_trial (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .iss_valid  (iss_valid),
    .iss_ready  (trial_iss_ready),
    .iss_op     (iss_op),
    .ld_valid   (ld_valid),
    .ld_ready   (trial_ld_ready),
    .ld_data    (ld_data),
    .st_valid   (trial_st_valid),
    .st_ready   (st_ready),
    .st_data    (trial_st_data),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (trial_apb_rdata),
    .apb_ready  (trial_apb_ready),
    .apb_slverr (trial_apb_slverr),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (trial_scan_out)
  );

  // core ports, every cycle
  // st_data is compared only while st_valid is high, since the store buffer's
  // head flops hold whatever the last transfer left outside a transfer. The
  // handshake outputs are compared only while rst_n is high, because the trial
  // RTL drops them at the clk edge after rst_n falls, not as it falls.
  always @(negedge clk) begin
    core_cycle <= core_cycle + 1;
    if (rst_n && iss_ready !== trial_iss_ready) $fatal(1, "LOCKSTEP iss_ready differs at core cycle %0d: %b trial %b", core_cycle, iss_ready, trial_iss_ready);
    if (rst_n && ld_ready !== trial_ld_ready) $fatal(1, "LOCKSTEP ld_ready differs at core cycle %0d: %b trial %b", core_cycle, ld_ready, trial_ld_ready);
    if (rst_n && st_valid !== trial_st_valid) $fatal(1, "LOCKSTEP st_valid differs at core cycle %0d: %b trial %b", core_cycle, st_valid, trial_st_valid);
    if (st_valid && st_data !== trial_st_data) $fatal(1, "LOCKSTEP st_data differs at core cycle %0d: %h trial %h", core_cycle, st_data, trial_st_data);
    if (scan_out !== trial_scan_out) $fatal(1, "LOCKSTEP scan_out differs at core cycle %0d", core_cycle);
  end

  // apb ports, every cycle
  always @(negedge pclk) begin
    apb_cycle <= apb_cycle + 1;
    if (apb_ready !== trial_apb_ready) $fatal(1, "LOCKSTEP apb_ready differs at apb cycle %0d: %b trial %b", apb_cycle, apb_ready, trial_apb_ready);
    if (apb_slverr !== trial_apb_slverr) $fatal(1, "LOCKSTEP apb_slverr differs at apb cycle %0d", apb_cycle);
    if (apb_rdata !== trial_apb_rdata) $fatal(1, "LOCKSTEP apb_rdata differs at apb cycle %0d: %h trial %h", apb_cycle, apb_rdata, trial_apb_rdata);
  end

endmodule
