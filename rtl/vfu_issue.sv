module vfu_issue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        iss_valid,
  output logic        iss_ready,
  input  logic [63:0] iss_op,
  input  logic        dispatch,
  output logic        head_valid,
  output logic [63:0] head_op,
  output logic        queue_empty,
  input  logic        scan_en
);

  localparam logic [7:0] CAPACITY = 8'd132;

  logic             ready_q;
  logic             port_valid_q;
  logic [63:0]      port_op_q;
  logic             port_clk;
  logic [3:0]       head_valid_q;
  logic [3:0][63:0] head_op_q;
  logic [7:0]       write_pointer_q;
  logic [7:0]       read_pointer_q;
  logic             memory_out_valid_q;
  logic [7:0]       occupancy_q;
  logic             refill_q;

  logic             accept;
  logic             memory_stored;
  logic             memory_last;
  logic             memory_pending;
  logic             pop_head;
  logic             pop_port;
  logic [3:0]       shifted_valid;
  logic             room;
  logic             insert_memory;
  logic             insert_port;
  logic             insert;
  logic [63:0]      insert_op;
  logic [3:0]       insert_slot;
  logic             memory_write;
  logic             memory_read;
  logic [63:0]      memory_out;
  logic [7:0]       write_pointer_next;
  logic [7:0]       read_pointer_next;
  logic             memory_out_valid_next;
  logic             memory_pending_next;
  logic [7:0]       occupancy_next;
  logic             refill_next;
  logic             full_next;

  // port flop
  assign accept = iss_valid & ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= accept;
    end
  end

  vfu_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_op_q <= iss_op;
  end

  // dispatch source
  // the port bypasses the head only while nothing older waits in the memory
  assign memory_stored = write_pointer_q != read_pointer_q;
  assign memory_pending = memory_stored | memory_out_valid_q;

  assign head_valid = head_valid_q[0] | (port_valid_q & ~memory_pending);
  assign head_op = head_valid_q[0] ? head_op_q[0] : port_op_q;

  assign pop_head = dispatch & head_valid_q[0];
  assign pop_port = dispatch & ~head_valid_q[0];

  // head refill
  assign shifted_valid = pop_head ? {1'b0, head_valid_q[3:1]} : head_valid_q;
  assign room = ~shifted_valid[3];

  assign insert_memory = memory_out_valid_q & room;
  assign insert_port = port_valid_q & ~pop_port & ~memory_pending & room;
  assign insert = insert_memory | insert_port;
  assign insert_op = memory_out_valid_q ? memory_out : port_op_q;

  assign insert_slot = ~shifted_valid & {shifted_valid[2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= '0;
    end else begin
      head_valid_q <= shifted_valid | (insert_slot & {4{insert}});
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_head
    logic [63:0] behind;
    logic        entry_clk;

    if (k < 3) begin : g_shift
      assign behind = head_op_q[k+1];
    end else begin : g_last
      assign behind = insert_op;
    end

    vfu_clock_gate u_gate (
      .clk         (clk),
      .enable      ((insert && insert_slot[k]) || pop_head),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (insert && insert_slot[k]) begin
        head_op_q[k] <= insert_op;
      end else begin
        head_op_q[k] <= behind;
      end
    end
  end

  // queue memory
  // the port op must leave the port flop every cycle, so a write wins over a read
  assign memory_write = port_valid_q & ~pop_port & ~insert_port;
  assign memory_read = memory_stored & ~memory_write & (~memory_out_valid_q | insert_memory);

  vfu_sram_128x64 u_queue_sram (
    .clk   (clk),
    .ce    (memory_write | memory_read),
    .we    (memory_write),
    .addr  (memory_write ? write_pointer_q[6:0] : read_pointer_q[6:0]),
    .wdata (port_op_q),
    .rdata (memory_out)
  );

  // the last-entry flag keeps the pointer compare off the path from dispatch to iss_ready
  assign memory_last = (write_pointer_q - read_pointer_q) == 8'd1;
  assign write_pointer_next = write_pointer_q + {7'd0, memory_write};
  assign read_pointer_next = read_pointer_q + {7'd0, memory_read};
  assign memory_out_valid_next = memory_read | (memory_out_valid_q & ~insert_memory);
  assign memory_pending_next = memory_write
                             | (memory_stored & ~(memory_read & memory_last))
                             | memory_out_valid_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      memory_out_valid_q <= 1'b0;
    end else begin
      write_pointer_q <= write_pointer_next;
      read_pointer_q <= read_pointer_next;
      memory_out_valid_q <= memory_out_valid_next;
    end
  end

  // occupancy and ready
  // once dispatch resumes behind a stall, issue stops until the memory is read empty
  always_comb begin
    occupancy_next = occupancy_q;
    if (accept && !dispatch) begin
      occupancy_next = occupancy_q + 8'd1;
    end else if (dispatch && !accept) begin
      occupancy_next = occupancy_q - 8'd1;
    end
  end

  assign refill_next = memory_pending_next & (refill_q | dispatch);
  assign full_next = ~dispatch
                   & ((occupancy_q == CAPACITY) | ((occupancy_q == CAPACITY - 8'd1) & accept));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy_q <= '0;
      refill_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      occupancy_q <= occupancy_next;
      refill_q <= refill_next;
      ready_q <= ~full_next & ~refill_next;
    end
  end

  // rst_n is the core reset from its synchronizer, asserted at once, so no transfer
  // is taken at the edge that resets the logic behind this port
  assign iss_ready = ready_q & rst_n;
  assign queue_empty = occupancy_q == 8'd0;

endmodule
