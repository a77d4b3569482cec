module vfu_lane_tb;

  localparam int RECORDS = 65536;
  localparam int LATENCY = 6;

  logic        clk = 1'b0;
  logic        running = 1'b1;
  logic        rst_n;
  logic        in_valid;
  logic [31:0] in_a;
  logic [31:0] in_b;
  logic [1:0]  in_fmt;
  logic [1:0]  in_acc;
  logic        in_start;
  logic        in_wb;
  logic [1:0]  in_out_fmt;
  logic        in_sat;
  logic        gen_load;
  logic [31:0] gen_load_state;
  logic [31:0] gen_state;
  logic        wb_valid;
  logic [31:0] wb_data;

  logic [127:0] records [RECORDS];
  int           due [$];
  logic [31:0]  expected [$];
  int           tag [$];
  int           cycle;
  int           errors;
  int           checked;
  int           count;
  string        path;

  vfu_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_a           (in_a),
    .in_b           (in_b),
    .in_fmt         (in_fmt),
    .in_acc         (in_acc),
    .in_start       (in_start),
    .in_wb          (in_wb),
    .in_out_fmt     (in_out_fmt),
    .in_sat         (in_sat),
    .gen_load       (gen_load),
    .gen_load_state (gen_load_state),
    .gen_state      (gen_state),
    .wb_valid       (wb_valid),
    .wb_data        (wb_data),
    .scan_en        (1'b0)
  );

  // the clock stops at the end so that the run ends without a $finish message
  initial begin
    while (running) begin
      #1 clk = ~clk;
    end
  end

  task automatic idle();
    in_valid = 1'b0;
    in_a = 32'hDEADBEEF;
    in_b = 32'hDEADBEEF;
    in_fmt = 2'd0;
    in_acc = 2'd0;
    in_start = 1'b0;
    in_wb = 1'b1;
    in_out_fmt = 2'd1;
    in_sat = 1'b0;
    gen_load = 1'b0;
    gen_load_state = 32'h0;
  endtask

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endtask

  // outputs are flops, so they are checked at the falling edge before new inputs
  task automatic next_cycle();
    @(negedge clk);
    cycle++;
    if (due.size() > 0 && due[0] == cycle) begin
      if (!wb_valid) begin
        fail($sformatf("record %0d: wb_valid low, expected %08h", tag[0], expected[0]));
      end else if (wb_data !== expected[0]) begin
        fail($sformatf("record %0d: wb_data %08h, expected %08h", tag[0], wb_data, expected[0]));
      end
      checked++;
      void'(due.pop_front());
      void'(expected.pop_front());
      void'(tag.pop_front());
    end else if (wb_valid) begin
      fail("wb_valid without an operation");
    end
  endtask

  initial begin
    errors = 0;
    checked = 0;
    cycle = 0;
    count = 0;
    foreach (records[i]) begin
      records[i] = '1;
    end
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/lane/vectors.hex";
    end
    $readmemh(path, records);
    while (count < RECORDS && records[count][127:124] != 4'hF) begin
      count++;
    end
    if (count == 0) begin
      $fatal(1, "no vectors in %s", path);
    end

    idle();
    rst_n = 1'b0;
    repeat (3) next_cycle();
    rst_n = 1'b1;
    next_cycle();

    for (int i = 0; i < count; i++) begin
      for (int g = 0; g < int'(records[i][123:116]); g++) begin
        idle();
        next_cycle();
      end
      idle();
      case (records[i][127:124])
        4'd0: begin
          in_valid = 1'b1;
          in_a = records[i][115:84];
          in_b = records[i][83:52];
          in_fmt = records[i][51:50];
          in_acc = records[i][49:48];
          in_start = records[i][47];
          in_wb = records[i][46];
          in_out_fmt = records[i][45:44];
          in_sat = records[i][43];
          if (in_wb) begin
            due.push_back(cycle + LATENCY);
            expected.push_back(records[i][31:0]);
            tag.push_back(i);
          end
        end
        4'd1: begin
          gen_load = 1'b1;
          gen_load_state = records[i][31:0];
        end
        4'd2: begin
          if (gen_state !== records[i][31:0]) begin
            fail($sformatf("record %0d: gen_state %08h, expected %08h", i, gen_state, records[i][31:0]));
          end
        end
        default: begin
          fail($sformatf("record %0d: unknown kind", i));
        end
      endcase
      next_cycle();
    end

    idle();
    repeat (LATENCY + 2) next_cycle();
    if (due.size() != 0) begin
      fail($sformatf("%0d results never came", due.size()));
    end

    $display("%0d records, %0d results checked, %0d errors", count, checked, errors);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $fatal(1);
    end
    $display("BENCH PASS");
    running = 1'b0;
  end

endmodule
