module vfu_scan_tb;

  // chain count, shift length and expected lengths
  `include "scan_setup.svh"

  localparam int WINDOW = 256;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  logic [31:0]       state [CHAINS];

  // the generated instance holds scan_en, scan_mode and the resets high and
  // every other input low, with clk on both clock pins
  `include "scan_dut.svh"

  initial begin
    int failed;

    for (int k = 0; k < CHAINS; k++) begin
      state[k] = 32'h2545_f491 ^ (32'h9e37_79b9 * (k + 1));
    end

    // shift
    clk = 1'b0;
    for (int t = 0; t < CYCLES; t++) begin
      for (int k = 0; k < CHAINS; k++) begin
        state[k] = state[k] ^ (state[k] << 13);
        state[k] = state[k] ^ (state[k] >> 17);
        state[k] = state[k] ^ (state[k] << 5);
        scan_in[k] = state[k][31];
      end
      sent[t] = scan_in;
      #5;
      seen[t] = scan_out;
      clk = 1'b1;
      #5;
      clk = 1'b0;
    end

    // find each chain's delay
    failed = 0;
    $display("chain  expected  measured  inverted  result");
    for (int k = 0; k < CHAINS; k++) begin
      int  measured;
      bit  inverted;
      bit  stuck;
      bit  pass;
      measured = -1;
      inverted = 1'b0;
      for (int d = 0; d + WINDOW <= CYCLES && measured < 0; d++) begin
        for (int flip = 0; flip < 2 && measured < 0; flip++) begin
          bit match;
          match = 1'b1;
          for (int t = d; t < CYCLES && match; t++) begin
            if (seen[t][k] != (sent[t-d][k] ^ flip[0])) begin
              match = 1'b0;
            end
          end
          if (match) begin
            measured = d;
            inverted = flip[0];
          end
        end
      end

      stuck = 1'b1;
      for (int t = CYCLES - WINDOW; t < CYCLES; t++) begin
        if (seen[t][k] != seen[CYCLES-1][k]) begin
          stuck = 1'b0;
        end
      end

      pass = measured == EXPECTED[k] && inverted == EXPECTED[k][0];
      if (!pass) begin
        failed++;
      end
      if (measured >= 0) begin
        $display("%5d  %8d  %8d  %8s  %s", k, EXPECTED[k], measured, inverted ? "yes" : "no",
                 pass ? "pass" : "fail");
      end else if (stuck) begin
        $display("%5d  %8d  %8s  %8s  fail, scan_out stuck at %0d", k, EXPECTED[k], "none", "-",
                 seen[CYCLES-1][k]);
      end else begin
        $display("%5d  %8d  %8s  %8s  fail, scan_out does not follow scan_in", k, EXPECTED[k],
                 "none", "-");
      end
    end

    if (failed == 0) begin
      $display("SCAN PASS: %0d chains flush, %0d shift cycles", CHAINS, CYCLES);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
