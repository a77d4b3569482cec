`timescale 1ps/1ps

module vfu_xcheck_tb;

  localparam int CLK_PERIOD = 1176;
  localparam int PCLK_PERIOD = 10000;
  localparam int DRIVE_DELAY = 100;
  localparam int WAIT_LIMIT = 2000;

  localparam logic [3:0] OP_NOP = 4'd0;
  localparam logic [3:0] OP_FMA = 4'd1;
  localparam logic [3:0] OP_LOAD = 4'd2;
  localparam logic [3:0] OP_STORE = 4'd3;
  localparam logic [3:0] OP_CTXSW = 4'd4;
  localparam logic [3:0] OP_SEED = 4'd5;

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         iss_valid;
  logic         iss_ready;
  logic [63:0]  iss_op;
  logic         ld_valid;
  logic         ld_ready;
  logic [511:0] ld_data;
  logic         st_valid;
  logic         st_ready;
  logic [511:0] st_data;
  logic         apb_sel;
  logic         apb_enable;
  logic         apb_write;
  logic [11:0]  apb_addr;
  logic [31:0]  apb_wdata;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         scan_en;
  logic         scan_mode;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  logic         checking;
  int           failures;
  int           unknown_reports;
  int           stores_seen;
  int           stores_unknown;
  int           apb_accesses;

  vfu dut (.*);

  // clocks
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD / 2);
      clk = ~clk;
    end
  end

  // pclk starts out of phase with clk
  initial begin
    pclk = 1'b0;
    #(PCLK_PERIOD / 3);
    forever begin
      #(PCLK_PERIOD / 2);
      pclk = ~pclk;
    end
  end

  // control outputs
  logic [13:0]  control_outputs;

  assign control_outputs = {iss_ready, ld_ready, st_valid, apb_ready, apb_slverr, scan_out};

  task automatic report_unknown(input string clock_name);
    failures++;
    unknown_reports++;
    if (unknown_reports <= 10) begin
      $display("XCHECK unknown at %s edge, %0t ps: iss_ready=%b ld_ready=%b st_valid=%b apb_ready=%b apb_slverr=%b scan_out=%b",
               clock_name, $time, iss_ready, ld_ready, st_valid, apb_ready, apb_slverr, scan_out);
    end
  endtask

  always @(posedge clk) begin
    if (checking && $isunknown(control_outputs)) begin
      report_unknown("clk");
    end
  end

  always @(posedge pclk) begin
    if (checking && $isunknown(control_outputs)) begin
      report_unknown("pclk");
    end
  end

  // store receiver
  always @(posedge clk) begin
    if (checking && st_valid === 1'b1 && st_ready === 1'b1) begin
      stores_seen++;
      if ($isunknown(st_data)) begin
        stores_unknown++;
      end
    end
  end

  task automatic fail(input string message);
    failures++;
    $display("XCHECK error: %s at %0t ps", message, $time);
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) begin
      @(posedge clk);
    end
    #DRIVE_DELAY;
  endtask

  task automatic pclk_cycles(input int count);
    repeat (count) begin
      @(posedge pclk);
    end
    #DRIVE_DELAY;
  endtask

  // issue
  function automatic logic [63:0] fma_op(input logic [1:0] out_fmt, input logic [1:0] acc,
                                         input logic [5:0] dst, input logic [5:0] src_a,
                                         input logic [5:0] src_b);
    return {32'd0, src_b, src_a, dst, 2'b00, out_fmt, 1'b1, 1'b1, acc, 2'b00, OP_FMA};
  endfunction

  function automatic logic [63:0] plain_op(input logic [3:0] opcode, input logic [5:0] dst,
                                           input logic [5:0] src_a, input logic [31:0] imm);
    return {imm, 6'd0, src_a, dst, 10'd0, opcode};
  endfunction

  task automatic issue(input logic [63:0] op);
    int waited;
    iss_valid = 1'b1;
    iss_op = op;
    waited = 0;
    @(posedge clk);
    while (iss_ready !== 1'b1 && waited < WAIT_LIMIT) begin
      waited++;
      @(posedge clk);
    end
    if (waited == WAIT_LIMIT) begin
      fail($sformatf("operation %h not accepted", op));
    end
    #DRIVE_DELAY;
    iss_valid = 1'b0;
    iss_op = '0;
  endtask

  // load return
  task automatic load_return(input logic [31:0] element);
    int waited;
    ld_valid = 1'b1;
    ld_data = {16{element}};
    waited = 0;
    @(posedge clk);
    while (ld_ready !== 1'b1 && waited < WAIT_LIMIT) begin
      waited++;
      @(posedge clk);
    end
    if (waited == WAIT_LIMIT) begin
      fail("load return not accepted");
    end
    #DRIVE_DELAY;
    ld_valid = 1'b0;
    ld_data = '0;
  endtask

  // apb
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waited;
    @(posedge pclk);
    #DRIVE_DELAY;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    @(posedge pclk);
    #DRIVE_DELAY;
    apb_enable = 1'b1;
    waited = 0;
    @(posedge pclk);
    while (apb_ready !== 1'b1 && waited < 100) begin
      waited++;
      @(posedge pclk);
    end
    if (waited == 100) begin
      fail($sformatf("apb access to %h never completed", address));
    end
    read_data = apb_rdata;
    error = apb_slverr;
    apb_accesses++;
    #DRIVE_DELAY;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;
  endtask

  task automatic apb_read(input logic [11:0] address);
    logic [31:0] read_data;
    logic error;
    apb_access(1'b0, address, '0, read_data, error);
    $display("XCHECK apb read %h: data %h slverr %b", address, read_data, error);
  endtask

  task automatic apb_write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    apb_access(1'b1, address, data, read_data, error);
  endtask

  task automatic wait_stores(input int count);
    int waited;
    waited = 0;
    while (stores_seen < count && waited < WAIT_LIMIT) begin
      waited++;
      @(posedge clk);
    end
    if (stores_seen < count) begin
      fail($sformatf("%0d of %0d store transfers seen", stores_seen, count));
    end
    #DRIVE_DELAY;
  endtask

  // traffic
  task automatic traffic(input int stores_before);
    issue(plain_op(OP_SEED, 6'd0, 6'd0, 32'h1234_5678));
    issue(plain_op(OP_LOAD, 6'd1, 6'd0, 32'd0));
    issue(plain_op(OP_LOAD, 6'd2, 6'd0, 32'd0));
    load_return(32'h0000_3f80);
    load_return(32'h0000_4000);
    issue(fma_op(2'd0, 2'd0, 6'd3, 6'd1, 6'd2));
    issue(fma_op(2'd1, 2'd1, 6'd4, 6'd1, 6'd2));
    issue(fma_op(2'd2, 2'd2, 6'd5, 6'd1, 6'd2));
    issue(plain_op(OP_STORE, 6'd0, 6'd3, 32'd0));
    issue(plain_op(OP_STORE, 6'd0, 6'd4, 32'd0));
    issue(plain_op(OP_STORE, 6'd0, 6'd5, 32'd0));
    issue(plain_op(OP_NOP, 6'd0, 6'd0, 32'd0));
    issue(plain_op(4'd9, 6'd7, 6'd7, 32'hffff_ffff));
    wait_stores(stores_before + 3);

    // context 1 on a stream never seeded, so register data and generators are unknown
    issue(plain_op(OP_CTXSW, 6'd0, 6'd0, 32'h0000_0101));
    issue(fma_op(2'd3, 2'd3, 6'd8, 6'd9, 6'd10));
    issue(plain_op(OP_STORE, 6'd0, 6'd8, 32'd0));
    issue(plain_op(OP_CTXSW, 6'd0, 6'd0, 32'd0));
    issue(plain_op(OP_STORE, 6'd0, 6'd3, 32'd0));
    wait_stores(stores_before + 5);
  endtask

  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    iss_valid = 1'b0;
    iss_op = '0;
    ld_valid = 1'b0;
    ld_data = '0;
    st_ready = 1'b1;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    checking = 1'b0;
    failures = 0;
    unknown_reports = 0;
    stores_seen = 0;
    stores_unknown = 0;
    apb_accesses = 0;

    // both resets, then two cycles of each clock
    pclk_cycles(4);
    rst_n = 1'b1;
    presetn = 1'b1;
    fork
      clk_cycles(2);
      pclk_cycles(2);
    join
    checking = 1'b1;

    // idle
    clk_cycles(40);

    // registers
    apb_read(12'h000);
    apb_read(12'h004);
    apb_read(12'h008);
    apb_read(12'h00c);
    apb_read(12'h010);
    apb_read(12'h040);

    // operations
    traffic(0);
    apb_read(12'h00c);
    apb_read(12'h010);

    // hold, so that later operations pass through the queue memory
    apb_write_register(12'h004, 32'd1);
    issue(fma_op(2'd0, 2'd0, 6'd6, 6'd1, 6'd2));
    for (int i = 0; i < 8; i++) begin
      issue(plain_op(OP_NOP, 6'(i), 6'd0, 32'(i)));
    end
    issue(plain_op(OP_STORE, 6'd0, 6'd6, 32'd0));
    pclk_cycles(2);
    apb_read(12'h008);
    apb_write_register(12'h004, 32'd0);
    wait_stores(stores_seen + 1);
    clk_cycles(30);

    // core reset alone in traffic
    fork
      issue(plain_op(OP_LOAD, 6'd1, 6'd0, 32'd0));
      begin
        clk_cycles(1);
        rst_n = 1'b0;
      end
    join
    apb_read(12'h008);
    apb_read(12'h00c);
    clk_cycles(3);
    rst_n = 1'b1;
    clk_cycles(4);
    traffic(stores_seen);

    // apb reset alone
    presetn = 1'b0;
    pclk_cycles(2);
    presetn = 1'b1;
    pclk_cycles(2);
    apb_read(12'h000);
    apb_read(12'h010);
    clk_cycles(20);

    if (stores_unknown != 0) begin
      $display("XCHECK note: %0d of %0d store transfers carried unknown data", stores_unknown, stores_seen);
    end
    if (failures == 0) begin
      $display("XCHECK PASS: %0d store transfers, %0d apb accesses", stores_seen, apb_accesses);
    end else begin
      $display("XCHECK FAIL: %0d errors", failures);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(2_000_000_000);
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
