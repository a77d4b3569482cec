`timescale 1ns/1ps

module vfu_tb;

  localparam int MAX_OPS = 8192;
  localparam int MAX_LOADS = 2048;
  localparam int MAX_STORES = 2048;
  localparam int MAX_WORDS = 1016;
  localparam logic [31:0] MAGIC = 32'h56464354;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int PROGRESS_CYCLES = 4000;
  localparam int PRINT_LIMIT = 40;

  // section table fields
  localparam int OPS_FIRST = 0;
  localparam int OPS_COUNT = 1;
  localparam int LOADS_FIRST = 2;
  localparam int STORES_FIRST = 4;
  localparam int STORES_COUNT = 5;
  localparam int KIND = 7;
  localparam int PARAM = 8;

  // section kinds
  localparam int PLAIN = 0;
  localparam int PREAMBLE = 1;
  localparam int LATENCY = 2;
  localparam int CHAIN = 3;
  localparam int WORKLOAD = 4;
  localparam int CHECK = 5;
  localparam int MEAN = 6;
  localparam int CUT = 7;
  localparam int RESTART = 8;
  localparam int STALL = 9;
  localparam int HOLD = 10;
  localparam int TRAFFIC = 11;
  localparam int COUNTED = 12;
  localparam int BANK = 13;
  localparam int CANCEL = 14;

  // apb map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] FMA_COUNT = 12'h00C;
  localparam logic [11:0] STALL_COUNT = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h56465531;
  localparam logic [31:0] CORE_RESET = 32'h1;
  localparam logic [31:0] HOLD_SEEN = 32'h2;
  localparam logic [31:0] QUEUE_EMPTY = 32'h4;

  typedef enum int {LOAD_EAGER, LOAD_RANDOM, LOAD_GATED} load_mode_t;
  typedef enum int {STORE_READY, STORE_RANDOM, STORE_BLOCKED} store_mode_t;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic iss_valid = 1'b0;
  wire iss_ready;
  logic [63:0] iss_op = '0;
  logic ld_valid = 1'b0;
  wire ld_ready;
  logic [511:0] ld_data = '0;
  wire st_valid;
  logic st_ready = 1'b0;
  wire [511:0] st_data;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  vfu dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .iss_valid(iss_valid),
    .iss_ready(iss_ready),
    .iss_op(iss_op),
    .ld_valid(ld_valid),
    .ld_ready(ld_ready),
    .ld_data(ld_data),
    .st_valid(st_valid),
    .st_ready(st_ready),
    .st_data(st_data),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real period_ns = 1.176;
  real functional_period;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    functional_period = period_ns;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk edges sit on odd picoseconds so that they never meet a clk edge
  initial begin
    #3.301;
    forever #5.0 pclk = ~pclk;
  end

  // errors and end of run
  int errors = 0;
  int cycle = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= PRINT_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, text);
    else if (errors == PRINT_LIMIT + 1)
      $display("ERROR further errors not printed");
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: the run is still going after %0d cycles", WATCHDOG_CYCLES));
      finish_run();
    end
  end

  // case files
  string test_name = "workload";
  string case_name;
  int seed = 1;
  logic [127:0] ops [MAX_OPS];
  logic [511:0] loads [MAX_LOADS];
  logic [575:0] stores [MAX_STORES];
  logic [31:0] words [MAX_WORDS];
  logic [511:0] received [MAX_STORES];
  int accept_cycle [MAX_OPS];
  int store_cycle [MAX_STORES];

  function automatic int section_count();
    return int'(words[1]);
  endfunction

  function automatic int sec(int k, int field);
    return int'(words[8 + 16 * k + field]);
  endfunction

  function automatic bit is_fma(int index);
    return ops[index][3:0] == 4'd1;
  endfunction

  // reset state, set once the core reset has acted
  int rst_low_edges = 0;
  int rst_high_edges = 0;
  bit reset_seen = 1'b0;
  bit iss_ready_seen = 1'b0;
  bit ld_ready_seen = 1'b0;

  // the port races drive the three ports themselves
  bit ports_manual = 1'b0;

  // drivers and monitors act on falling edges, and a transfer is taken from the valid and ready
  // recorded at the previous falling edge; the design sampled those at the rising edge between

  // issue driver
  bit random_gaps = 1'b0;
  int issue_next = 0;
  int issue_end = 0;
  int issue_gap = 0;
  bit gap_loaded = 1'b0;
  bit issue_offered = 1'b0;
  bit issue_offered_ready = 1'b0;
  int blocked = 0;
  int accepted = 0;
  int fmas_since_reset = 0;
  int issue_index = -1;
  int release_cycle [MAX_OPS];
  int releases = 0;

  function automatic void accept(int index, int when);
    accept_cycle[index] = when;
    issue_index = index;
    accepted++;
    if (is_fma(index))
      fmas_since_reset++;
    if (ops[index][80]) begin
      release_cycle[releases] = when + int'(ops[index][95:88]);
      releases++;
    end
  endfunction

  always @(negedge clk) begin
    if (ports_manual) begin
      issue_offered = 1'b0;
    end else begin
      if (issue_offered && issue_offered_ready) begin
        accept(issue_next, cycle - 1);
        issue_next++;
        gap_loaded = 1'b0;
      end
      blocked = (issue_offered && !issue_offered_ready) ? blocked + 1 : 0;
      if (blocked == PROGRESS_CYCLES) begin
        fail($sformatf("op %0d (%016h) not accepted after %0d cycles of iss_valid", issue_next,
                       ops[issue_next][63:0], blocked));
        finish_run();
      end
      if (issue_next < issue_end) begin
        if (!gap_loaded) begin
          issue_gap = int'(ops[issue_next][79:64]);
          if (random_gaps && $urandom_range(3) == 0)
            issue_gap += $urandom_range(6, 1);
          gap_loaded = 1'b1;
        end
        if (issue_gap > 0) begin
          issue_gap--;
          iss_valid = 1'b0;
        end else begin
          iss_valid = 1'b1;
          iss_op = ops[issue_next][63:0];
        end
      end else begin
        iss_valid = 1'b0;
      end
      issue_offered = iss_valid;
      issue_offered_ready = iss_ready === 1'b1;
    end
  end

  task automatic start_issue(int first, int count);
    @(posedge clk);
    issue_next = first;
    issue_end = first + count;
    gap_loaded = 1'b0;
  endtask

  task automatic issue_ops(int first, int count);
    start_issue(first, count);
    while (issue_next < issue_end)
      @(posedge clk);
  endtask

  // load returns
  load_mode_t load_mode = LOAD_EAGER;
  bit load_enable = 1'b1;
  int load_next = 0;
  int load_end = 0;
  int load_wait = 0;
  int load_cycle [MAX_LOADS];
  bit load_offered = 1'b0;
  bit load_offered_ready = 1'b0;

  function automatic bit load_released(int index);
    int due = 0;
    for (int r = 0; r < releases; r++)
      if (release_cycle[r] <= cycle)
        due++;
    return due > index;
  endfunction

  always @(negedge clk) begin
    if (ports_manual) begin
      load_offered = 1'b0;
    end else begin
      if (load_offered && load_offered_ready) begin
        load_cycle[load_next] = cycle - 1;
        load_next++;
        if (load_mode == LOAD_RANDOM)
          load_wait = ($urandom_range(2) == 0) ? $urandom_range(24, 1) : 0;
      end
      if (load_wait > 0)
        load_wait--;
      ld_valid = reset_seen && load_enable && load_next < load_end && load_wait == 0
                 && (load_mode != LOAD_GATED || load_released(load_next));
      ld_data = load_next < load_end ? loads[load_next] : '0;
      load_offered = ld_valid;
      load_offered_ready = ld_ready === 1'b1;
    end
  end

  // store receiver
  store_mode_t store_mode = STORE_READY;
  int store_hold = 0;
  int store_next = 0;
  int store_end = 0;
  bit store_marked = 1'b0;
  bit store_offered = 1'b0;
  bit store_offered_ready = 1'b0;
  logic [511:0] store_offered_data;

  function automatic void check_store(logic [511:0] got);
    logic [575:0] entry;
    int lanes_wrong = 0;
    if (store_next >= store_end) begin
      fail($sformatf("extra store transfer %0d: %h", store_next, got));
      return;
    end
    entry = stores[store_next];
    received[store_next] = got;
    if (got === entry[511:0])
      return;
    for (int lane = 0; lane < 16; lane++) begin
      if (got[32 * lane +: 32] !== entry[32 * lane +: 32]) begin
        lanes_wrong++;
        if (lanes_wrong <= 3)
          fail($sformatf("store %0d lane %0d: expected %08h, got %08h", store_next, lane,
                         entry[32 * lane +: 32], got[32 * lane +: 32]));
      end
    end
    fail($sformatf("store %0d from op %0d (%016h) has %0d lanes wrong; its register was last written by %s",
                   store_next, int'(entry[543:512]), ops[int'(entry[543:512])][63:0], lanes_wrong,
                   entry[575:544] == 32'hFFFFFFFF ? "no operation in this run"
                   : $sformatf("op %0d (%016h)", int'(entry[575:544]), ops[int'(entry[575:544])][63:0])));
  endfunction

  always @(negedge clk) begin
    if (ports_manual) begin
      store_offered = 1'b0;
    end else begin
      if (store_offered && store_offered_ready) begin
        check_store(store_offered_data);
        store_next++;
        store_marked = 1'b0;
      end else if (store_offered && rst_n && (st_valid !== 1'b1 || st_data !== store_offered_data)) begin
        fail($sformatf("store %0d: st_valid or st_data changed before the transfer", store_next));
      end
      if (st_valid === 1'b1 && !store_marked) begin
        store_marked = 1'b1;
        if (store_next < MAX_STORES)
          store_cycle[store_next] = cycle;
      end
      case (store_mode)
        STORE_READY: st_ready = reset_seen;
        STORE_BLOCKED: st_ready = 1'b0;
        default: begin
          if (store_hold > 0) begin
            store_hold--;
          end else begin
            store_hold = st_ready ? $urandom_range(30, 1) : $urandom_range(12, 0);
            st_ready = !st_ready;
          end
        end
      endcase
      store_offered = st_valid === 1'b1;
      store_offered_ready = st_ready;
      store_offered_data = st_data;
    end
  end

  // reset and port checks
  always @(negedge clk) begin
    if (!rst_n) begin
      rst_low_edges++;
      rst_high_edges = 0;
      iss_ready_seen = 1'b0;
      ld_ready_seen = 1'b0;
      if (rst_low_edges >= 2) begin
        reset_seen = 1'b1;
        if (iss_ready !== 1'b0 || ld_ready !== 1'b0 || st_valid !== 1'b0)
          fail($sformatf("core reset: iss_ready %b ld_ready %b st_valid %b in cycle %0d after rst_n fell",
                         iss_ready, ld_ready, st_valid, rst_low_edges - 1));
      end
    end else begin
      rst_low_edges = 0;
      rst_high_edges++;
      if (rst_high_edges <= 3 && (iss_ready !== 1'b0 || ld_ready !== 1'b0 || st_valid !== 1'b0))
        fail($sformatf("iss_ready %b ld_ready %b st_valid %b in cycle %0d after rst_n rose",
                       iss_ready, ld_ready, st_valid, rst_high_edges - 1));
      if (iss_ready === 1'b1)
        iss_ready_seen = 1'b1;
      if (ld_ready === 1'b1)
        ld_ready_seen = 1'b1;
      if (rst_high_edges == 12 && (!iss_ready_seen || !ld_ready_seen))
        fail($sformatf("12 cycles after the core reset: iss_ready seen %b, ld_ready seen %b",
                       iss_ready_seen, ld_ready_seen));
    end
    if (reset_seen && $isunknown({iss_ready, ld_ready, st_valid}))
      fail($sformatf("unknown port value: iss_ready %b ld_ready %b st_valid %b", iss_ready, ld_ready, st_valid));
  end

  int preset_low_edges = 0;
  int preset_high_edges = 0;
  bit apb_reset_seen = 1'b0;

  // the apb logic leaves reset at the second rising edge after presetn rises, so nothing
  // completes before the third
  always @(negedge pclk) begin
    if (!presetn) begin
      preset_low_edges++;
      preset_high_edges = 0;
      if (preset_low_edges >= 2) begin
        apb_reset_seen = 1'b1;
        if (apb_ready !== 1'b0 || apb_slverr !== 1'b0)
          fail($sformatf("apb reset: apb_ready %b apb_slverr %b", apb_ready, apb_slverr));
      end
    end else begin
      preset_low_edges = 0;
      preset_high_edges++;
      if (apb_reset_seen && preset_high_edges <= 3 && (apb_ready !== 1'b0 || apb_slverr !== 1'b0))
        fail($sformatf("apb_ready %b apb_slverr %b in cycle %0d after presetn rose", apb_ready, apb_slverr,
                       preset_high_edges - 1));
    end
    if (apb_reset_seen && $isunknown({apb_ready, apb_slverr}))
      fail("unknown apb_ready or apb_slverr");
  end

  // resets change a quarter period after a rising edge, away from every sampling point
  task automatic core_reset_edge(bit level);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = level;
  endtask

  task automatic apb_reset_edge(bit level);
    @(posedge pclk);
    #2.5;
    presetn = level;
  endtask

  // the apb side's view of a core reset: from the third rising edge of pclk after rst_n falls up to
  // the third after rst_n rises, that edge included; kept for the last 256 edges
  int pclk_edges = 0;
  bit core_view_caught = 1'b0;
  bit core_view_stage1 = 1'b0;
  bit core_view_stage2 = 1'b0;
  bit core_reset_at_edge [256];

  always @(posedge pclk or negedge rst_n) begin
    if (!rst_n)
      core_view_caught <= 1'b0;
    else
      core_view_caught <= 1'b1;
  end

  always @(posedge pclk) begin
    core_view_stage1 <= core_view_caught;
    core_view_stage2 <= core_view_stage1;
  end

  always @(posedge pclk) begin
    core_reset_at_edge[pclk_edges % 256] = !core_view_stage2;
    pclk_edges++;
  end

  function automatic bit core_reset_between(int first, int last);
    for (int e = first; e <= last; e++)
      if (core_reset_at_edge[e % 256])
        return 1'b1;
    return 1'b0;
  endfunction

  // apb master
  // the last access's setup edge, the edge at which apb_ready rose, and when the master began it
  // and saw apb_ready
  int access_setup_edge = 0;
  int access_done_edge = 0;
  realtime access_start_time = 0;
  realtime access_done_time = 0;

  // with back_to_back set, the next access's setup phase follows with no idle cycle
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output logic slverr, output int waits,
                            input bit back_to_back = 1'b0);
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    access_setup_edge = pclk_edges;
    access_start_time = $realtime;
    @(negedge pclk);
    apb_enable = 1'b1;
    waits = 0;
    while (apb_ready !== 1'b1) begin
      @(negedge pclk);
      waits++;
      if (waits == 64) begin
        fail($sformatf("apb access to %03h never completes", address));
        break;
      end
    end
    rdata = apb_rdata;
    slverr = apb_slverr;
    access_done_edge = pclk_edges - 1;
    access_done_time = $realtime;
    if (back_to_back)
      return;
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] value, output logic slverr);
    int waits;
    apb_access(1'b0, address, '0, value, slverr, waits);
    if ((address == FMA_COUNT || address == STALL_COUNT) && waits > 12)
      fail($sformatf("counter read at %03h took %0d wait states", address, waits));
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1,
                             bit expect_error = 1'b0);
    logic [31:0] value;
    logic slverr;
    apb_read(address, value, slverr);
    if (slverr !== expect_error)
      fail($sformatf("apb read of %03h: slverr %b, expected %b", address, slverr, expect_error));
    if ((value & mask) !== (expected & mask))
      fail($sformatf("apb read of %03h: %08h, expected %08h under mask %08h", address, value, expected, mask));
  endtask

  task automatic expect_write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0);
    logic [31:0] value;
    logic slverr;
    int waits;
    apb_access(1'b1, address, data, value, slverr, waits);
    if (slverr !== expect_error)
      fail($sformatf("apb write of %03h: slverr %b, expected %b", address, slverr, expect_error));
  endtask

  // a counter read fails exactly when the apb side takes the core to be in reset after its setup phase
  task automatic read_counter(logic [11:0] address, output int value);
    logic [31:0] data;
    logic slverr;
    bit in_reset;
    apb_read(address, data, slverr);
    in_reset = core_reset_between(access_setup_edge + 1, access_done_edge);
    if (slverr !== in_reset)
      fail($sformatf("counter read at %03h: slverr %b, expected %b", address, slverr, in_reset));
    else if (in_reset && data !== 0)
      fail($sformatf("counter read at %03h: read %08h on an error", address, data));
    value = int'(data);
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] value;
    logic slverr;
    for (int tries = 0; tries < 16; tries++) begin
      apb_read(STATUS, value, slverr);
      if ((value & mask) === expected)
        return;
    end
    fail($sformatf("STATUS %08h never showed %s", value, what));
  endtask

  // sections
  function automatic void expect_sections(int count);
    if (section_count() != count)
      fail($sformatf("case set %s has %0d sections, the test expects %0d", case_name, section_count(), count));
  endfunction

  task automatic wait_stores(int target);
    int last = store_next;
    int idle = 0;
    while (store_next < target) begin
      @(posedge clk);
      if (store_next != last) begin
        last = store_next;
        idle = 0;
      end else if (++idle == PROGRESS_CYCLES) begin
        fail($sformatf("store %0d (op %0d) not seen after %0d cycles; last accepted op %0d, load return %0d of %0d, st_valid %b",
                       store_next, int'(stores[store_next][543:512]), idle, issue_index, load_next, load_end, st_valid));
        finish_run();
      end
    end
  endtask

  function automatic void check_kind(int k, int kind);
    if (sec(k, KIND) != kind)
      fail($sformatf("section %0d of %s is of kind %0d, the test expects %0d", k, case_name, sec(k, KIND), kind));
  endfunction

  task automatic finish_section(int k);
    while (issue_next < issue_end)
      @(posedge clk);
    wait_stores(sec(k, STORES_FIRST) + sec(k, STORES_COUNT));
  endtask

  task automatic run_section(int k, int kind);
    check_kind(k, kind);
    start_issue(sec(k, OPS_FIRST), sec(k, OPS_COUNT));
    finish_section(k);
  endtask

  // sections end once their stores are seen, so only operations behind the last store remain
  task automatic wait_idle();
    repeat (64) @(posedge clk);
  endtask

  task automatic check_mean(int k);
    int up = sec(k, PARAM);
    int mask = sec(k, PARAM + 2);
    real chance = sec(k, PARAM + 3) / 65536.0;
    int n = 0;
    int ups = 0;
    real mean;
    real spread;
    for (int s = sec(k, STORES_FIRST); s < sec(k, STORES_FIRST) + sec(k, STORES_COUNT); s++)
      for (int lane = 0; lane < 16; lane++) begin
        n++;
        if ((int'(received[s][32 * lane +: 32]) & mask) == up)
          ups++;
      end
    mean = n * chance;
    spread = 4.0 * $sqrt(n * chance * (1.0 - chance));
    $display("stochastic mean: %0d of %0d rounded up to %0h, expected %0.1f (bounds %0.1f to %0.1f)",
             ups, n, up, mean, mean - spread, mean + spread);
    if (ups < mean - spread || ups > mean + spread)
      fail($sformatf("stochastic rounding to %0h: %0d of %0d rounded up, outside %0.1f +- %0.1f",
                     up, ups, n, mean, spread));
  endtask

  task automatic run_all();
    int sections = section_count();

    // the load returns of a section left out must never be offered, so the ends move first
    if ($test$plusargs("no_cancellation"))
      for (int k = 0; k < sections; k++)
        if (sec(k, KIND) == CANCEL) begin
          $display("accumulators after an exact cancellation left out (+no_cancellation)");
          if (k != sections - 1)
            fail($sformatf("section %0d of %s is not the last, so it cannot be left out", k, case_name));
          sections = k;
          load_end = sec(k, LOADS_FIRST);
          store_end = sec(k, STORES_FIRST);
        end

    for (int k = 0; k < sections; k++) begin
      issue_ops(sec(k, OPS_FIRST), sec(k, OPS_COUNT));
      wait_stores(sec(k, STORES_FIRST) + sec(k, STORES_COUNT));
      if (sec(k, KIND) == MEAN)
        check_mean(k);
    end
  endtask

  function automatic int section_span(int k);
    return accept_cycle[sec(k, OPS_FIRST) + sec(k, OPS_COUNT) - 1] - accept_cycle[sec(k, OPS_FIRST)] + 1;
  endfunction

  task automatic check_rate(int k, string what);
    int first = sec(k, PARAM);
    int count = sec(k, PARAM + 1);
    int cycles = accept_cycle[first + count - 1] - accept_cycle[first] + 1;
    $display("issue rate after %s: %0d operations in %0d cycles, %0.3f a cycle", what, count, cycles,
             real'(count) / cycles);
    if (cycles != count)
      fail($sformatf("issue rate after %s is %0d operations in %0d cycles, not one a cycle", what, count, cycles));
  endtask

  task automatic wait_issue_blocked(int cycles, int limit, string what);
    for (int waited = 0; waited < limit; waited++) begin
      @(posedge clk);
      if (blocked >= cycles)
        return;
    end
    fail($sformatf("iss_ready never stayed low for %0d cycles %s", cycles, what));
  endtask

  // end of every run
  task automatic finish_checks();
    int count;
    wait_stores(store_end);
    repeat (64) @(posedge clk);
    if (load_next != load_end)
      fail($sformatf("%0d of %0d load returns taken", load_next, load_end));
    read_counter(FMA_COUNT, count);
    if (count != fmas_since_reset)
      fail($sformatf("FMA_COUNT %0d, expected %0d", count, fmas_since_reset));
    expect_read(STATUS, QUEUE_EMPTY, CORE_RESET | HOLD_SEEN | QUEUE_EMPTY);
    $display("%0d operations accepted, %0d store transfers checked, %0d cycles", accepted, store_next, cycle);
  endtask

  // sustained workload and the three figures
  task automatic test_workload();
    int t0;
    int t8;
    int t16;
    int first_fma = -1;
    int last_fma = -1;
    int fmas = 0;
    int latency;
    real rate;

    expect_sections(6);
    run_section(0, PREAMBLE);
    wait_idle();

    run_section(1, LATENCY);
    t0 = accept_cycle[sec(1, OPS_FIRST)];
    latency = store_cycle[sec(1, STORES_FIRST)] - 4 - t0;
    $display("latency: FMA accepted in cycle %0d, its STORE's st_valid in cycle %0d",
             t0, store_cycle[sec(1, STORES_FIRST)]);
    wait_idle();

    run_section(2, CHAIN);
    t8 = store_cycle[sec(2, STORES_FIRST)] - accept_cycle[sec(2, OPS_FIRST)];
    wait_idle();
    run_section(3, CHAIN);
    t16 = store_cycle[sec(3, STORES_FIRST)] - accept_cycle[sec(3, OPS_FIRST)];
    $display("accumulate chains: 8 operations to store %0d cycles, 16 operations %0d cycles", t8, t16);
    wait_idle();

    run_section(4, WORKLOAD);
    for (int i = sec(4, OPS_FIRST); i < sec(4, OPS_FIRST) + sec(4, OPS_COUNT); i++)
      if (is_fma(i)) begin
        if (first_fma < 0)
          first_fma = accept_cycle[i];
        last_fma = accept_cycle[i];
        fmas++;
      end
    rate = real'(fmas) / (last_fma - first_fma + 1);
    $display("workload: %0d FMAs accepted in %0d cycles, %0d operations in %0d cycles",
             fmas, last_fma - first_fma + 1, sec(4, OPS_COUNT), section_span(4));

    run_section(5, CHECK);

    $display("FIGURE fma_issues_per_cycle %0.4f", rate);
    $display("FIGURE issue_to_write_cycles %0d", latency);
    if ((t16 - t8) % 8 == 0)
      $display("FIGURE accumulate_interval_cycles %0d", (t16 - t8) / 8);
    else
      $display("FIGURE accumulate_interval_cycles %0.3f", (t16 - t8) / 8.0);
    if (rate < 0.98)
      fail($sformatf("workload issue rate %0.4f is below 0.98", rate));
    if (latency > 12)
      fail($sformatf("issue to write is %0d cycles, above 12", latency));
    if (t16 - t8 != 16)
      fail($sformatf("accumulate interval is %0.3f cycles, not 2", (t16 - t8) / 8.0));
  endtask

  // random mix with back-pressure and counter reads
  bit traffic_done = 1'b0;

  task automatic poll_counters();
    int previous = 0;
    int count;

    // the first poll falls in the power-on reset's counter-read window, a race that +no_core_races leaves out
    if ($test$plusargs("no_core_races"))
      repeat (4) @(posedge pclk);
    while (!traffic_done) begin
      read_counter(FMA_COUNT, count);
      if (count < previous || count > fmas_since_reset)
        fail($sformatf("FMA_COUNT %0d after %0d, with %0d FMAs accepted", count, previous, fmas_since_reset));
      previous = count;
      expect_read(STATUS, 0, CORE_RESET | HOLD_SEEN);
    end
  endtask

  task automatic test_random();
    expect_sections(3);
    random_gaps = 1'b1;
    load_mode = LOAD_RANDOM;
    store_mode = STORE_RANDOM;
    fork
      begin
        run_section(0, PREAMBLE);
        run_section(1, TRAFFIC);
        run_section(2, CHECK);
        traffic_done = 1'b1;
      end
      poll_counters();
    join
    store_mode = STORE_READY;
  endtask

  // a run of write-backs into the bank that it reads; the stall cycles show the dispatch schedule
  task automatic run_bank(int k);
    int stalls_first;
    int stalls_last;
    int count = sec(k, OPS_COUNT);

    read_counter(STALL_COUNT, stalls_first);
    run_section(k, BANK);
    repeat (3 * count + 64) @(posedge clk);
    expect_read(STATUS, QUEUE_EMPTY, QUEUE_EMPTY);
    read_counter(STALL_COUNT, stalls_last);
    $display("write-backs into the bank read: %0d operations dispatched in %0d cycles, %0.3f a cycle",
             count, count + stalls_last - stalls_first, real'(count) / (count + stalls_last - stalls_first));
    if (stalls_last - stalls_first != sec(k, PARAM))
      fail($sformatf("section %0d: %0d stall cycles, the hold table and the drain rule give %0d", k,
                     stalls_last - stalls_first, sec(k, PARAM)));
  endtask

  // stalls in mid-run, the queue under CTRL.HOLD and a full write buffer
  task automatic test_stalls();
    int accepted_before;
    int count;

    expect_sections(21);
    run_section(0, PREAMBLE);
    wait_idle();

    run_section(1, STALL);
    check_rate(1, "a read-after-write wait");
    wait_idle();

    store_mode = STORE_BLOCKED;
    fork
      run_section(2, STALL);
      begin
        wait_issue_blocked(16, 2000, "with st_ready held low");
        $display("store back-pressure: queue full after %0d operations of the section",
                 issue_next - sec(2, OPS_FIRST));
        store_mode = STORE_READY;
      end
    join
    check_rate(2, "store back-pressure");
    wait_idle();

    // hold fills the queue memory and the head
    expect_write(CTRL, 1);
    wait_status(HOLD_SEEN, HOLD_SEEN, "HOLD_SEEN set");
    read_counter(FMA_COUNT, count);
    if (count != fmas_since_reset)
      fail($sformatf("FMA_COUNT %0d before the hold, expected %0d", count, fmas_since_reset));
    accepted_before = accepted;
    check_kind(3, HOLD);
    start_issue(sec(3, OPS_FIRST), sec(3, OPS_COUNT));
    wait_issue_blocked(200, 2000, "under CTRL.HOLD");
    $display("CTRL.HOLD: %0d operations accepted before iss_ready stayed low", accepted - accepted_before);
    if (accepted - accepted_before != 132)
      fail($sformatf("CTRL.HOLD: %0d operations accepted, the queue holds 132", accepted - accepted_before));
    expect_read(STATUS, HOLD_SEEN, HOLD_SEEN | QUEUE_EMPTY);
    read_counter(FMA_COUNT, count);
    if (count != fmas_since_reset - count_fmas(sec(3, OPS_FIRST), accepted - accepted_before))
      fail($sformatf("FMA_COUNT %0d under CTRL.HOLD, expected %0d", count,
                     fmas_since_reset - count_fmas(sec(3, OPS_FIRST), accepted - accepted_before)));
    expect_write(CTRL, 0);
    finish_section(3);
    run_section(4, CHECK);
    wait_idle();

    run_section(5, PLAIN);
    $display("write-back run into one bank: %0d operations accepted in %0d cycles", sec(5, OPS_COUNT), section_span(5));
    wait_idle();

    for (int k = 6; k < 21; k += 3) begin
      run_section(k, PLAIN);
      wait_idle();
      run_bank(k + 1);
      run_section(k + 2, PLAIN);
      wait_idle();
    end
  endtask

  function automatic int count_fmas(int first, int count);
    int n = 0;
    for (int i = first; i < first + count; i++)
      if (is_fma(i))
        n++;
    return n;
  endfunction

  // core reset alone in mid-traffic
  task automatic test_core_reset();
    int restart;
    int rise;
    int count;

    expect_sections(4);
    run_section(0, PREAMBLE);
    wait_idle();

    if (sec(1, KIND) != CUT || sec(2, KIND) != RESTART)
      fail("core_reset sections are not CUT and RESTART");
    store_end = sec(1, STORES_FIRST) + sec(1, STORES_COUNT);
    store_mode = STORE_RANDOM;
    start_issue(sec(1, OPS_FIRST), sec(1, OPS_COUNT));
    repeat (200) @(posedge clk);
    store_mode = STORE_BLOCKED;
    repeat (40) @(posedge clk);

    @(posedge clk);
    #(period_ns / 4.0);
    $display("core reset after %0d of %0d operations, %0d of %0d stores and %0d load returns; st_valid %b ld_valid %b",
             issue_next - sec(1, OPS_FIRST), sec(1, OPS_COUNT), store_next - sec(1, STORES_FIRST),
             sec(1, STORES_COUNT), load_next - sec(1, LOADS_FIRST), st_valid, ld_valid);
    if (issue_next >= issue_end || st_valid !== 1'b1)
      fail("the core reset does not meet operations and stores in flight");
    rst_n = 1'b0;
    issue_end = issue_next;
    load_enable = 1'b0;
    repeat (2) @(posedge clk);

    // the restart operation and load return are offered through the reset
    restart = sec(2, OPS_FIRST);
    store_mode = STORE_READY;
    store_next = sec(2, STORES_FIRST);
    store_end = sec(2, STORES_FIRST) + sec(2, STORES_COUNT);
    store_marked = 1'b0;
    load_next = sec(2, LOADS_FIRST);
    load_wait = 0;
    load_enable = 1'b1;
    fmas_since_reset = 0;
    issue_next = restart;
    issue_end = restart + sec(2, OPS_COUNT);
    gap_loaded = 1'b0;

    repeat (4) @(posedge pclk);
    expect_read(ID, ID_VALUE);
    expect_read(STATUS, CORE_RESET, CORE_RESET);
    expect_read(FMA_COUNT, 0, '1, 1'b1);
    expect_read(STALL_COUNT, 0, '1, 1'b1);
    expect_write(CTRL, 1);
    expect_read(CTRL, 1);
    expect_write(CTRL, 0);
    expect_read(CTRL, 0);
    repeat (2) @(posedge pclk);

    core_reset_edge(1'b1);
    rise = cycle;
    for (int k = 0; k < 16 && issue_next == restart; k++)
      @(posedge clk);
    fork
      begin
        while (issue_next < issue_end)
          @(posedge clk);
      end
      begin
        // this read falls in the reset's counter-read window, a race that +no_core_races leaves out
        if (!$test$plusargs("no_core_races")) begin
          read_counter(FMA_COUNT, count);
          if (count != 0)
            fail($sformatf("FMA_COUNT %0d right after the core reset", count));
        end else begin
          repeat (4) @(posedge pclk);
        end
        expect_read(STATUS, 0, CORE_RESET);
      end
    join
    $display("after the core reset: operation accepted in cycle %0d, load return in cycle %0d after rst_n rose",
             accept_cycle[restart] - rise, load_cycle[sec(2, LOADS_FIRST)] - rise);
    if (accept_cycle[restart] - rise > 8 || load_cycle[sec(2, LOADS_FIRST)] - rise > 8)
      fail("the first operation or load return after the core reset was not taken at once");
    wait_stores(store_end);

    // core resets against every register access, at both clock ratios
    check_kind(3, PLAIN);
    count_ops = sec(3, OPS_FIRST);
    if ($test$plusargs("no_core_races")) begin
      $display("core reset races left out (+no_core_races)");
    end else begin
      core_races();
      set_clock_period(10.0);
      core_races();
      set_clock_period(functional_period);
    end

    if ($test$plusargs("no_port_races")) begin
      $display("core resets against port transfers left out (+no_port_races)");
    end else begin
      ports_manual = 1'b1;
      for (int k = 0; k < 24; k++)
        port_race(period_ns * (0.03 + 0.04 * k), 40 + k % 8);
      $display("core resets against port transfers: 24 offsets from %0.3f to %0.3f ns", period_ns * 0.03,
               period_ns * 0.95);
      ports_manual = 1'b0;
      fmas_since_reset = 0;
    end
  endtask

  // core resets against transfers at all three ports
  localparam logic [63:0] NOP_OP = 64'h0;

  // one operation from a falling edge until the rising edge that takes it
  task automatic manual_issue(logic [63:0] op);
    @(negedge clk);
    iss_valid = 1'b1;
    iss_op = op;
    while (iss_ready !== 1'b1)
      @(negedge clk);
    @(posedge clk);
    #(period_ns / 4.0);
    iss_valid = 1'b0;
  endtask

  task automatic manual_load();
    @(negedge clk);
    ld_valid = 1'b1;
    while (ld_ready !== 1'b1)
      @(negedge clk);
    @(posedge clk);
    #(period_ns / 4.0);
    ld_valid = 1'b0;
  endtask

  // with a store waiting at st_valid, iss_valid, ld_valid and st_ready rise just after a rising edge
  // and rst_n falls offset into the same cycle; iss_ready, ld_ready and st_valid must fall with it,
  // so that no transfer is taken at the next edge
  task automatic port_race(real offset, int register);
    logic [2:0] offered;
    logic [2:0] at_fall;
    logic [2:0] at_edge;
    string what = $sformatf("core reset %0.3f ns into a cycle with every port offering a transfer", offset);

    iss_valid = 1'b0;
    ld_valid = 1'b0;
    st_ready = 1'b0;
    ld_data = {16{32'h3F803F80}};
    manual_issue(64'(2) | 64'(register) << 14);
    manual_load();
    manual_issue(64'(3) | 64'(register) << 20);
    for (int waited = 0; st_valid !== 1'b1; waited++) begin
      @(negedge clk);
      if (waited == 64) begin
        fail($sformatf("%s: no store at st_valid", what));
        break;
      end
    end
    repeat (2) @(negedge clk);

    @(posedge clk);
    #0.010;
    iss_valid = 1'b1;
    iss_op = NOP_OP;
    ld_valid = 1'b1;
    st_ready = 1'b1;
    #(offset - 0.011);
    offered = {iss_ready, ld_ready, st_valid};
    #0.001;
    rst_n = 1'b0;
    #0.001;
    at_fall = {iss_ready, ld_ready, st_valid};
    #(period_ns - offset - 0.002);
    at_edge = {iss_ready, ld_ready, st_valid};
    if (offered !== 3'b111)
      fail($sformatf("%s: iss_ready %b ld_ready %b st_valid %b before rst_n fell", what, offered[2], offered[1],
                     offered[0]));
    if (at_fall !== 3'b000 || at_edge !== 3'b000)
      fail($sformatf("%s: iss_ready %b ld_ready %b st_valid %b as rst_n fell, %b %b %b at the next edge", what,
                     at_fall[2], at_fall[1], at_fall[0], at_edge[2], at_edge[1], at_edge[0]));

    @(posedge clk);
    #(period_ns / 4.0);
    iss_valid = 1'b0;
    ld_valid = 1'b0;
    st_ready = 1'b0;
    repeat (2) @(posedge clk);
    core_reset_edge(1'b1);
    repeat (12) @(posedge clk);
  endtask

  // apb reset alone in mid-traffic
  task automatic test_apb_reset();
    realtime released;
    int held;
    logic [31:0] value;
    logic slverr;
    int waits;
    int resumed;

    expect_sections(4);
    run_section(0, PREAMBLE);
    wait_idle();

    random_gaps = 1'b1;
    store_mode = STORE_RANDOM;
    start_issue(sec(1, OPS_FIRST), sec(1, OPS_COUNT));
    repeat (150) @(posedge clk);
    expect_write(CTRL, 1);
    wait_status(HOLD_SEEN, HOLD_SEEN, "HOLD_SEEN set");
    wait_issue_blocked(64, 3000, "under CTRL.HOLD before the apb reset");
    held = accepted;
    if (issue_next >= issue_end)
      fail("the traffic ended before the apb reset");

    // an access begun during the reset never completes
    apb_reset_edge(1'b0);
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_addr = ID;
    @(negedge pclk);
    apb_enable = 1'b1;
    resumed = -1;
    for (int k = 0; k < 600 && resumed < 0; k++) begin
      @(posedge clk);
      if (accepted > held)
        resumed = k;
    end
    if (resumed < 0)
      fail("the core stays held during the apb reset");
    else
      $display("apb reset: the core resumed, an operation accepted %0d cycles after presetn fell", resumed);
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_reset_edge(1'b1);

    // an access whose setup phase is the first cycle after the reset
    released = $realtime;
    apb_access(1'b0, CTRL, '0, value, slverr, waits);
    if (value !== 32'h0 || slverr !== 1'b0 || waits >= 64)
      fail($sformatf("read of CTRL with its setup phase in the first pclk cycle after presetn rose at %0.3f ns: CTRL %08h slverr %b after %0d wait states",
                     released, value, slverr, waits));
    else
      $display("first access after the apb reset completed with %0d wait states", waits);
    expect_read(ID, ID_VALUE);
    expect_read(CTRL, 0);
    wait_status(HOLD_SEEN, 0, "HOLD_SEEN clear");

    while (issue_next < issue_end)
      @(posedge clk);
    wait_stores(sec(1, STORES_FIRST) + sec(1, STORES_COUNT));
    random_gaps = 1'b0;
    store_mode = STORE_READY;
    run_section(2, CHECK);

    // apb resets against every register access, at both clock ratios
    check_kind(3, PLAIN);
    count_ops = sec(3, OPS_FIRST);
    if ($test$plusargs("no_apb_races")) begin
      $display("apb reset races left out (+no_apb_races)");
    end else begin
      apb_races();
      set_clock_period(10.0);
      apb_races();
      set_clock_period(functional_period);
    end
  endtask

  // resets of one domain alone against apb accesses
  // kinds: 0 ID, 1 CTRL, 2 STATUS, 3 FMA_COUNT, 4 STALL_COUNT, 5 unmapped, read; 6 CTRL = 1,
  // 7 CTRL = 0, 8 ID, 9 unmapped, written
  localparam int KINDS = 10;
  localparam logic [11:0] UNMAPPED = 12'h014;

  int count_ops = 0;
  int idle_stalls = 0;
  realtime core_reset_fall = 0;
  realtime apb_reset_fall = 0;
  int outcomes [3];

  // an access of a race as the master saw it
  typedef struct {
    logic [11:0] address;
    logic [31:0] rdata;
    logic slverr;
    int waits;
    int setup_edge;
    int done_edge;
    realtime start_time;
    realtime done_time;
  } access_t;

  function automatic logic [11:0] kind_address(int kind);
    case (kind)
      0, 8: return ID;
      1, 6, 7: return CTRL;
      2: return STATUS;
      3: return FMA_COUNT;
      4: return STALL_COUNT;
      default: return UNMAPPED;
    endcase
  endfunction

  task automatic set_clock_period(real period);
    @(posedge clk);
    period_ns = period;
    repeat (8) @(posedge clk);
    $display("clk period %0.3f ns, pclk period 10 ns", period);
  endtask

  // fmas FMAs into one accumulator: FMA_COUNT grows by fmas and STALL_COUNT by fmas - 1
  task automatic count_up(int fmas);
    issue_ops(count_ops, fmas);
    repeat (24) @(posedge clk);
  endtask

  task automatic pulse_core_reset(real delay, int cycles);
    #(delay);
    rst_n = 1'b0;
    core_reset_fall = $realtime;
    repeat (cycles) @(posedge clk);
    core_reset_edge(1'b1);
  endtask

  // the fall lies between a rising and a falling edge of pclk, where the master samples apb_ready
  task automatic pulse_apb_reset(int edges, int cycles);
    repeat (edges) @(posedge pclk);
    #1.3;
    presetn = 1'b0;
    apb_reset_fall = $realtime;
    if (cycles == 0) begin
      #1.2;
      presetn = 1'b1;
    end else begin
      repeat (cycles - 1) @(posedge pclk);
      apb_reset_edge(1'b1);
    end
  endtask

  task automatic check_hold(bit held, string what);
    int count;
    expect_read(CTRL, {31'd0, held});
    wait_status(HOLD_SEEN, held ? HOLD_SEEN : 0, what);
    if (held) begin
      count_up(2);
      read_counter(FMA_COUNT, count);
      if (count != fmas_since_reset - 2)
        fail($sformatf("%s: FMA_COUNT %0d under CTRL.HOLD, expected %0d", what, count, fmas_since_reset - 2));
      expect_write(CTRL, 0);
      wait_status(HOLD_SEEN, 0, what);
      repeat (24) @(posedge clk);
    end
    read_counter(FMA_COUNT, count);
    if (count != fmas_since_reset)
      fail($sformatf("%s: FMA_COUNT %0d, expected %0d", what, count, fmas_since_reset));
  endtask

  task automatic record_access(bit write, logic [11:0] address, logic [31:0] data, bit back_to_back,
                             output access_t access);
    apb_access(write, address, data, access.rdata, access.slverr, access.waits, back_to_back);
    access.address = address;
    access.setup_edge = access_setup_edge;
    access.done_edge = access_done_edge;
    access.start_time = access_start_time;
    access.done_time = access_done_time;
  endtask

  // a counter read is followed at once by a read of the other counter and then of the first again,
  // so that an answer to an earlier request shows as the other counter's value
  task automatic race_accesses(int kind, output access_t race, output access_t follow [2]);
    bit counter = kind == 3 || kind == 4;
    record_access(kind >= 6, kind_address(kind), {31'd0, kind == 6}, counter, race);
    if (counter) begin
      record_access(1'b0, kind == 3 ? STALL_COUNT : FMA_COUNT, '0, 1'b1, follow[0]);
      record_access(1'b0, kind_address(kind), '0, 1'b0, follow[1]);
    end
  endtask

  // a read fails exactly when the apb side takes the core to be in reset at an edge after its setup
  // phase, and otherwise returns its own count from before rst_n fell if it began before that, or 0
  // if rst_n fell before it ended
  function automatic void check_core_race_read(access_t read, int fmas, int first_edge, string what);
    bit failed = core_reset_between(read.setup_edge + 1, read.done_edge);
    int old_count = read.address == FMA_COUNT ? fmas : fmas - 1;
    bit old_allowed = read.start_time < core_reset_fall;
    bit zero_allowed = core_reset_fall < read.done_time;
    string text = $sformatf("%s, then a read of %03h with setup edge %0d, done edge %0d", what, read.address,
                            read.setup_edge - first_edge, read.done_edge - first_edge);

    if (read.slverr !== failed)
      fail($sformatf("%s: slverr %b", text, read.slverr));
    else if (failed && read.rdata !== 0)
      fail($sformatf("%s: read %08h on an error", text, read.rdata));
    else if (!failed && !(old_allowed && read.rdata === old_count) && !(zero_allowed && read.rdata === 0))
      fail($sformatf("%s: read %08h, expected %s%s%s", text, read.rdata,
                     old_allowed ? $sformatf("%08h", old_count) : "", old_allowed && zero_allowed ? " or " : "",
                     zero_allowed ? "00000000" : ""));
    else if (!failed && read.waits > 12)
      fail($sformatf("%s: %0d wait states", text, read.waits));
  endfunction

  // a core reset pulse, from delay after a rising edge of pclk, against an access begun at the next
  // falling edge; with after set, the access has its setup phase in the first pclk cycle after rst_n rises
  task automatic core_race(int kind, real delay, int cycles, bit after = 1'b0);
    access_t race;
    access_t follow [2];
    int first_edge;
    int fmas = 2 + (kind + cycles) % 3;
    bit failed;
    bit reset_first;
    int expected;
    string what;

    if (kind == 3 || kind == 4)
      count_up(fmas);
    @(posedge pclk);
    first_edge = pclk_edges;
    if (after) begin
      pulse_core_reset(delay, cycles);
      race_accesses(kind, race, follow);
    end else begin
      fork
        race_accesses(kind, race, follow);
        pulse_core_reset(delay, cycles);
      join
    end
    repeat (4) @(posedge pclk);
    fmas_since_reset = 0;

    failed = core_reset_between(race.setup_edge + 1, race.done_edge);
    reset_first = core_reset_between(first_edge, race.setup_edge);
    if (kind == 3 || kind == 4)
      outcomes[failed ? 0 : (reset_first ? 1 : 2)]++;
    what = $sformatf("kind %0d access, core reset of %0d cycles from %0.3f ns, setup edge %0d, done edge %0d",
                     kind, cycles, delay, race.setup_edge - first_edge, race.done_edge - first_edge);
    if (after)
      what = {what, ", access after the reset"};
    case (kind)
      0: expected = ID_VALUE;
      1, 7: expected = 0;
      2: expected = QUEUE_EMPTY;
      3: expected = failed || reset_first ? 0 : fmas;
      4: expected = failed || reset_first ? 0 : fmas - 1;
      default: expected = 0;
    endcase
    if (race.slverr !== (kind == 5 || kind == 9 || (kind == 3 || kind == 4) && failed))
      fail($sformatf("%s: slverr %b", what, race.slverr));
    // STATUS.CORE_RESET follows the reset through a synchronizer of its own
    if (kind < 6 && (race.rdata & ~(kind == 2 ? CORE_RESET : 0)) !== expected)
      fail($sformatf("%s: read %08h, expected %08h", what, race.rdata, expected));

    // the handshake is back in step, and CTRL and the core's hold agree
    if (kind == 3 || kind == 4) begin
      foreach (follow[n])
        check_core_race_read(follow[n], fmas, first_edge, what);
      expect_read(FMA_COUNT, 0);
      expect_read(STALL_COUNT, 0);
    end
    if (kind >= 6)
      check_hold(kind == 6, what);
  endtask

  task automatic core_races();
    pulse_core_reset(0.713, 12);
    repeat (4) @(posedge pclk);
    fmas_since_reset = 0;
    outcomes = '{0, 0, 0};

    // counter reads against pulses of every length at a spread of delays
    for (int i = 0; i < 20; i++)
      core_race(3 + i % 2, 0.713 + 3.97 * i, i % 3 == 0 ? 0 : (i % 3 == 1 ? 2 : 30));
    // other registers, with the pulse before the setup phase, in it and in the access phase
    for (int kind = 0; kind < KINDS; kind++)
      if (kind != 3 && kind != 4)
        for (int i = 0; i < 3; i++)
          core_race(kind, 0.713 + 6.61 * i, i == 2 ? 30 : i);
    for (int kind = 0; kind < KINDS; kind++)
      core_race(kind, 0.713, 12, 1'b1);
    $display("core resets against counter reads: %0d failed, %0d read the count after the reset, %0d before it",
             outcomes[0], outcomes[1], outcomes[2]);
  endtask

  // an apb reset pulse from the given rising edge of pclk, with the master keeping its access up;
  // with after set, the access has its setup phase in the first pclk cycle after presetn rises
  task automatic apb_race(int kind, int edges, int cycles, bit after = 1'b0);
    access_t race;
    access_t follow [2];
    bit completed_first;
    int expected;
    string what;

    // the reads after a counter read tell the counters apart only while their counts differ
    if ((kind == 3 || kind == 4) && fmas_since_reset == idle_stalls) begin
      count_up(2);
      read_counter(STALL_COUNT, idle_stalls);
      if (fmas_since_reset == idle_stalls)
        fail($sformatf("FMA_COUNT and STALL_COUNT both stay at %0d", idle_stalls));
    end

    @(posedge pclk);
    if (after) begin
      pulse_apb_reset(edges, cycles);
      race_accesses(kind, race, follow);
    end else begin
      fork
        race_accesses(kind, race, follow);
        pulse_apb_reset(edges, cycles);
      join
    end
    repeat (4) @(posedge pclk);
    completed_first = race.done_time < apb_reset_fall;
    outcomes[after ? 2 : (completed_first ? 0 : 1)]++;

    what = $sformatf("kind %0d access, apb reset of %0d cycles from edge %0d, %0d wait states", kind, cycles,
                     edges, race.waits);
    if (after)
      what = {what, ", access after the reset"};
    case (kind)
      0: expected = ID_VALUE;
      2: expected = QUEUE_EMPTY;
      3: expected = fmas_since_reset;
      4: expected = idle_stalls;
      default: expected = 0;
    endcase
    if (race.slverr !== (kind == 5 || kind == 9))
      fail($sformatf("%s: slverr %b", what, race.slverr));
    if (kind < 6 && race.rdata !== expected)
      fail($sformatf("%s: read %08h, expected %08h", what, race.rdata, expected));

    // an apb reset leaves the counts alone
    if (kind == 3 || kind == 4) begin
      foreach (follow[n]) begin
        expected = follow[n].address == FMA_COUNT ? fmas_since_reset : idle_stalls;
        if (follow[n].slverr !== 1'b0 || follow[n].rdata !== expected)
          fail($sformatf("%s, then a read of %03h: slverr %b, read %08h, expected %08h", what, follow[n].address,
                         follow[n].slverr, follow[n].rdata, expected));
      end
      expect_read(FMA_COUNT, fmas_since_reset);
      expect_read(STALL_COUNT, idle_stalls);
    end
    if (kind >= 6) begin
      check_hold(kind == 6 && !completed_first, what);
      read_counter(STALL_COUNT, idle_stalls);
    end
  endtask

  task automatic apb_races();
    read_counter(STALL_COUNT, idle_stalls);
    outcomes = '{0, 0, 0};
    for (int i = 0; i < 12; i++)
      apb_race(3 + i % 2, i / 2, i % 3 == 0 ? 0 : (i % 3 == 1 ? 1 : 3));
    for (int kind = 0; kind < KINDS; kind++)
      if (kind != 3 && kind != 4)
        for (int edges = 0; edges < 3; edges++)
          apb_race(kind, edges, edges == 1 ? 0 : 2);
    for (int kind = 0; kind < KINDS; kind++)
      apb_race(kind, 0, 2, 1'b1);
    $display("apb resets against accesses: %0d completed before the reset, %0d taken again after it, %0d begun after it",
             outcomes[0], outcomes[1], outcomes[2]);
  endtask

  // apb registers and counters
  task automatic test_registers();
    int stalls [6];
    int count;
    int accepted_before;

    expect_sections(6);
    expect_read(ID, ID_VALUE);
    expect_read(ID | 12'h003, ID_VALUE);
    expect_read(CTRL, 0);
    expect_read(STATUS, QUEUE_EMPTY);
    expect_read(FMA_COUNT, 0);
    expect_read(STALL_COUNT, 0);
    expect_read(12'h014, 0, '1, 1'b1);
    expect_read(12'h020, 0, '1, 1'b1);
    expect_read(12'h400, 0, '1, 1'b1);
    expect_read(12'hFFC, 0, '1, 1'b1);
    expect_write(12'h018, 32'hFFFFFFFF, 1'b1);
    expect_write(12'h800, 32'h1, 1'b1);
    expect_write(ID, 32'hFFFFFFFF);
    expect_write(STATUS, 32'hFFFFFFFF);
    expect_write(FMA_COUNT, 32'hFFFFFFFF);
    expect_write(STALL_COUNT, 32'hFFFFFFFF);
    expect_read(ID, ID_VALUE);
    expect_read(STATUS, QUEUE_EMPTY);
    expect_read(FMA_COUNT, 0);
    expect_read(STALL_COUNT, 0);
    expect_write(CTRL, 32'hFFFFFFFF);
    expect_read(CTRL, 1);
    wait_status('1, HOLD_SEEN | QUEUE_EMPTY, "HOLD_SEEN with an empty queue");
    expect_write(CTRL, 0);
    expect_read(CTRL, 0);
    wait_status('1, QUEUE_EMPTY, "HOLD_SEEN clear");

    run_section(0, PREAMBLE);
    wait_idle();
    read_counter(STALL_COUNT, stalls[0]);
    for (int k = 1; k <= 3; k++) begin
      run_section(k, PLAIN);
      wait_idle();
      read_counter(STALL_COUNT, stalls[k]);
      read_counter(FMA_COUNT, count);
      if (count != fmas_since_reset)
        fail($sformatf("FMA_COUNT %0d after section %0d, expected %0d", count, k, fmas_since_reset));
    end
    $display("STALL_COUNT %0d, then %0d, %0d and %0d more", stalls[0], stalls[1] - stalls[0],
             stalls[2] - stalls[1], stalls[3] - stalls[2]);
    if (stalls[1] != stalls[0])
      fail($sformatf("STALL_COUNT grew by %0d over independent FMAs", stalls[1] - stalls[0]));
    if (stalls[2] - stalls[1] != 1)
      fail($sformatf("STALL_COUNT grew by %0d over two FMAs into one accumulator, expected 1", stalls[2] - stalls[1]));
    if (stalls[3] - stalls[2] != 8)
      fail($sformatf("STALL_COUNT grew by %0d over a STORE behind its write-back, expected 8", stalls[3] - stalls[2]));

    // collector slot hits and same-bank misses
    run_section(4, COUNTED);
    wait_idle();
    read_counter(STALL_COUNT, stalls[4]);
    $display("STALL_COUNT %0d more over slot hits and same-bank misses", stalls[4] - stalls[3]);
    if (stalls[4] - stalls[3] != sec(4, PARAM))
      fail($sformatf("STALL_COUNT grew by %0d over slot hits and same-bank misses, expected %0d",
                     stalls[4] - stalls[3], sec(4, PARAM)));

    expect_write(CTRL, 1);
    wait_status(HOLD_SEEN, HOLD_SEEN, "HOLD_SEEN set");
    accepted_before = accepted;
    check_kind(5, HOLD);
    start_issue(sec(5, OPS_FIRST), sec(5, OPS_COUNT));
    repeat (64) @(posedge clk);
    if (accepted - accepted_before != sec(5, OPS_COUNT))
      fail($sformatf("%0d operations accepted under CTRL.HOLD, expected %0d", accepted - accepted_before, sec(5, OPS_COUNT)));
    expect_read(STATUS, HOLD_SEEN);
    read_counter(FMA_COUNT, count);
    if (count != fmas_since_reset - count_fmas(sec(5, OPS_FIRST), sec(5, OPS_COUNT)))
      fail($sformatf("FMA_COUNT %0d under CTRL.HOLD", count));
    read_counter(STALL_COUNT, stalls[4]);
    repeat (16) @(posedge clk);
    read_counter(STALL_COUNT, stalls[5]);
    if (stalls[5] <= stalls[4])
      fail($sformatf("STALL_COUNT stays at %0d while an operation waits under CTRL.HOLD", stalls[5]));
    expect_write(CTRL, 0);
    finish_section(5);
    wait_idle();
    expect_read(STATUS, QUEUE_EMPTY);
  endtask

  // main
  initial begin
    void'($value$plusargs("test=%s", test_name));
    case_name = test_name;
    void'($value$plusargs("cases=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    $readmemh({"tests/cases/", case_name, "/ops.hex"}, ops);
    $readmemh({"tests/cases/", case_name, "/loads.hex"}, loads);
    $readmemh({"tests/cases/", case_name, "/stores.hex"}, stores);
    $readmemh({"tests/cases/", case_name, "/sections.hex"}, words);
    if (words[0] !== MAGIC) begin
      fail($sformatf("no case set at tests/cases/%s", case_name));
      finish_run();
    end
    load_end = int'(words[3]);
    store_end = int'(words[4]);
    $display("test %s, cases %s, seed %0d, clk period %0.3f ns: %0d operations, %0d load returns, %0d stores",
             test_name, case_name, seed, period_ns, words[2], load_end, store_end);

    // power-on reset of both domains
    repeat (2) @(posedge pclk);
    apb_reset_edge(1'b1);
    repeat (16) @(posedge clk);
    core_reset_edge(1'b1);
    repeat (8) @(posedge clk);

    case (test_name)
      "workload": test_workload();
      "accumulate", "formats": run_all();
      "random": test_random();
      "context": begin
        load_mode = LOAD_GATED;
        run_all();
      end
      "stalls": test_stalls();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "registers": test_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    finish_checks();
    finish_run();
  end

endmodule
