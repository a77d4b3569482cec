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
  output logic [511:0] st_data
);

  logic [511:0]      staged_q;
  logic [3:0]        valid_q;
  logic [3:0][511:0] entry_q;
  logic [2:0]        credit_q;

  logic              pop;
  logic [3:0]        shifted;
  logic [3:0]        slot;

  // rd_data staging, shared by stores and generator saves
  always_ff @(posedge clk) begin
    if (rd_capture) begin
      staged_q <= rd_data;
    end
  end

  // store buffer, head entry drives the port
  assign pop = valid_q[0] & st_ready;
  assign shifted = pop ? {1'b0, valid_q[3:1]} : valid_q;
  assign slot = ~shifted & {shifted[2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= shifted | (slot & {4{store_push}});
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_entry
    logic [511:0] behind;

    if (k < 3) begin : g_shift
      assign behind = entry_q[k+1];
    end else begin : g_last
      assign behind = staged_q;
    end

    always_ff @(posedge clk) begin
      if (store_push && slot[k]) begin
        entry_q[k] <= staged_q;
      end else if (pop) begin
        entry_q[k] <= behind;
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
  assign st_valid = valid_q[0];
  assign st_data = entry_q[0];

endmodule
