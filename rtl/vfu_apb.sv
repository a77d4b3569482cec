module vfu_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        handshake_presetn,
  input  logic        handshake_rst_n,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        count_fma,
  input  logic        count_stall,
  input  logic        queue_empty,
  output logic        hold,
  input  logic        scan_en
);

  localparam logic [31:0] ID_VALUE = 32'h5646_5531;

  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_CTRL = 10'd1;
  localparam logic [9:0] WORD_STATUS = 10'd2;
  localparam logic [9:0] WORD_FMA_COUNT = 10'd3;
  localparam logic [9:0] WORD_STALL_COUNT = 10'd4;

  logic        ctrl_hold_q;
  logic        request_q;
  logic        count_select_q;
  logic        count_busy_q;
  logic [31:0] rdata_q;
  logic        ready_q;
  logic        slverr_q;

  logic [31:0] fma_count_q;
  logic [31:0] stall_count_q;
  logic        request_sync;
  logic        acknowledge_q;
  logic [31:0] count_hold_q;
  logic        count_hold_clk;
  logic        queue_empty_q;

  logic        core_active_sync;
  logic        acknowledge_sync;
  logic        hold_seen_sync;
  logic        queue_empty_sync;

  logic        access_setup;
  logic [9:0]  word_address;
  logic        address_valid;
  logic        count_read;
  logic [31:0] register_value;
  logic [31:0] local_data;
  logic        count_done;

  // core domain counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fma_count_q <= '0;
      stall_count_q <= '0;
    end else begin
      if (count_fma) begin
        fma_count_q <= fma_count_q + 32'd1;
      end
      if (count_stall) begin
        stall_count_q <= stall_count_q + 32'd1;
      end
    end
  end

  // core side of the count handshake
  vfu_sync u_request_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (request_q),
    .q     (request_sync)
  );

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      acknowledge_q <= 1'b0;
    end else begin
      acknowledge_q <= request_sync;
    end
  end

  // count_select_q is stable from pclk while the request is up
  vfu_clock_gate u_count_hold_gate (
    .clk         (clk),
    .enable      (request_sync && !acknowledge_q),
    .test_enable (scan_en),
    .gated_clk   (count_hold_clk)
  );

  always_ff @(posedge count_hold_clk) begin
    count_hold_q <= count_select_q ? stall_count_q : fma_count_q;
  end

  // hold into the core
  vfu_sync u_hold_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ctrl_hold_q),
    .q     (hold)
  );

  // queue_empty may come from logic, so it leaves the core domain from a flop
  always_ff @(posedge clk) begin
    queue_empty_q <= queue_empty;
  end

  // core state into pclk
  // these have no reset so that an apb reset does not hide the core's state
  vfu_sync u_core_active_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_active_sync)
  );

  vfu_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (acknowledge_q),
    .q     (acknowledge_sync)
  );

  vfu_sync u_hold_seen_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (hold),
    .q     (hold_seen_sync)
  );

  vfu_sync u_queue_empty_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (queue_empty_q),
    .q     (queue_empty_sync)
  );

  // apb side of the count handshake
  // handshake_presetn comes from one synchronizer register, low for at least one pclk edge after
  // any fall of rst_n or presetn, so that a core reset of any length ends the access and drops the
  // request, and every register here sees it at the same edge
  always_ff @(posedge pclk) begin
    if (!handshake_presetn) begin
      request_q <= 1'b0;
    end else begin
      // the request waits for the last acknowledge to fall, to keep the handshake four-phase
      request_q <= count_busy_q && !acknowledge_sync;
    end
  end

  // address decode
  // an access phase with no answer pending had its setup phase in reset, so it
  // starts here with one wait state instead of hanging
  assign access_setup = apb_sel && (!apb_enable || !ready_q && !count_busy_q);
  assign word_address = apb_addr[11:2];

  always_comb begin
    register_value = '0;
    address_valid = 1'b1;
    count_read = 1'b0;
    case (word_address)
      WORD_ID: begin
        register_value = ID_VALUE;
      end
      WORD_CTRL: begin
        register_value = {31'd0, ctrl_hold_q};
      end
      WORD_STATUS: begin
        register_value = {29'd0, queue_empty_sync, hold_seen_sync, !core_active_sync};
      end
      WORD_FMA_COUNT: begin
        count_read = !apb_write;
      end
      WORD_STALL_COUNT: begin
        count_read = !apb_write;
      end
      default: begin
        address_valid = 1'b0;
      end
    endcase
  end

  assign local_data = apb_write ? '0 : register_value;

  assign count_done = count_busy_q && handshake_presetn && request_q && acknowledge_sync;

  // access control
  // pclk registers answer at the end of the setup phase, so they need no wait state
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      ctrl_hold_q <= 1'b0;
      count_busy_q <= 1'b0;
      rdata_q <= '0;
      ready_q <= 1'b0;
      slverr_q <= 1'b0;
    end else begin
      rdata_q <= '0;
      ready_q <= 1'b0;
      slverr_q <= 1'b0;

      if (access_setup && !count_read) begin
        rdata_q <= local_data;
        ready_q <= 1'b1;
        slverr_q <= !address_valid;
      end

      if (access_setup && count_read) begin
        count_busy_q <= 1'b1;
      end

      if (access_setup && apb_write && word_address == WORD_CTRL) begin
        ctrl_hold_q <= apb_wdata[0];
      end

      // count read
      // a core reset seen after the setup phase ends the access with an error, so it never hangs
      if (count_busy_q && !handshake_presetn) begin
        count_busy_q <= 1'b0;
        ready_q <= 1'b1;
        slverr_q <= 1'b1;
      end

      if (count_done) begin
        count_busy_q <= 1'b0;
        rdata_q <= count_hold_q;
        ready_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (access_setup && count_read) begin
      count_select_q <= word_address == WORD_STALL_COUNT;
    end
  end

  assign apb_rdata = rdata_q;
  // presetn asserts asynchronously, and the flops only clear at the next edge, so
  // it masks the handshake outputs to keep an access from completing in reset
  assign apb_ready = ready_q && presetn;
  assign apb_slverr = slverr_q && presetn;

endmodule
