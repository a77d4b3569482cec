module vfu_store_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [511:0] rd_data,
  input  logic         rd_capture,
  input  logic         store_push,
  input  logic         store_dispatch,
  output logic         store_credit,
  output logic [511:0] rd_staged,
  output logic         st_valid,
  input  logic         st_ready,
  output logic [511:0] st_data,
  input  logic         scan_en
);

  logic [511:0]      staged_q;
  logic              staged_clk;
  logic [2:0][511:0] ring_q;
  logic [1:0]        ring_write_q;
  logic [1:0]        ring_read_q;
  logic [1:0]        ring_count_q;
  logic              head_valid_q;
  logic [511:0]      head_q;
  logic [2:0]        credit_q;

  logic              pop;
  logic              load_head;
  logic              ring_empty;
  logic              take;
  logic [511:0]      next_head;
  logic [1:0]        ring_write_next;
  logic [1:0]        ring_read_next;

  // rd_data staging, shared by stores and generator saves
  vfu_clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (rd_capture),
    .test_enable (scan_en),
    .gated_clk   (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_q <= rd_data;
  end

  // store buffer
  // The head flop drives the port and three ring entries stand behind it. Every
  // push is written into the ring, and the head takes the oldest entry, or the
  // push itself when the ring is empty. st_ready then reaches only the head's
  // load enable and the pointers, never the data muxes, because it arrives late
  // in the cycle.
  assign pop = head_valid_q & st_ready;
  assign load_head = !head_valid_q || pop;
  assign ring_empty = ring_count_q == 2'd0;
  assign take = load_head && (!ring_empty || store_push);
  assign next_head = ring_empty ? staged_q : ring_q[ring_read_q];
  assign ring_write_next = ring_write_q == 2'd2 ? 2'd0 : ring_write_q + 2'd1;
  assign ring_read_next = ring_read_q == 2'd2 ? 2'd0 : ring_read_q + 2'd1;

  for (genvar k = 0; k < 3; k++) begin : g_ring
    logic entry_enable;
    logic entry_clk;

    assign entry_enable = store_push && ring_write_q == k;

    vfu_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      ring_q[k] <= staged_q;
    end
  end

  // the head keeps its enable as a mux, because st_ready comes late and a
  // gate is clocked a tree's depth before its registers
  always_ff @(posedge clk) begin
    if (take) begin
      head_q <= next_head;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_write_q <= '0;
      ring_read_q <= '0;
      ring_count_q <= '0;
      head_valid_q <= 1'b0;
    end else begin
      if (store_push) begin
        ring_write_q <= ring_write_next;
      end
      if (take) begin
        ring_read_q <= ring_read_next;
      end
      ring_count_q <= ring_count_q + 2'(store_push) - 2'(take);
      if (load_head) begin
        head_valid_q <= take;
      end
    end
  end

  // credits
  // a credit is taken at dispatch and returned when its transfer leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 3'd4;
    end else if (store_dispatch && !pop) begin
      credit_q <= credit_q - 3'd1;
    end else if (pop && !store_dispatch) begin
      credit_q <= credit_q + 3'd1;
    end
  end

  assign store_credit = credit_q != 3'd0;
  assign rd_staged = staged_q;
  // rst_n is the core reset from its synchronizer, asserted at once, so no transfer
  // is taken at the edge that resets the logic behind this port
  assign st_valid = head_valid_q & rst_n;
  assign st_data = head_q;

endmodule
