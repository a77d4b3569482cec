module vfu_scoreboard (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        head_valid,
  input  logic [63:0] head_op,
  output logic        dispatch,
  input  logic        load_available,
  output logic        load_take,
  input  logic        store_credit,
  output logic        store_dispatch,
  output logic        rd_capture,
  output logic        store_push,
  output logic        seed_capture,
  output logic        seed_write,
  output logic        save_write,
  output logic [5:0]  save_stream,
  output logic        restore_read,
  output logic [5:0]  restore_stream,
  output logic        restore_select,
  output logic        stage_generator,
  output logic        count_fma,
  output logic        count_stall,
  output logic [3:0]  op_rd_en,
  output logic [31:0] op_rd_addr,
  output logic [3:0]  op_cap_en,
  output logic [11:0] op_cap_slot,
  output logic [3:0]  op_drain,
  output logic        op_ld_en,
  output logic [1:0]  op_ld_bank,
  output logic [7:0]  op_ld_addr,
  output logic        op_st_en,
  output logic [1:0]  op_st_bank,
  output logic        op_gen_save,
  output logic        op_gen_load,
  output logic        op_fire,
  output logic [2:0]  op_a_slot,
  output logic [2:0]  op_b_slot,
  output logic [1:0]  op_in_fmt,
  output logic [1:0]  op_acc,
  output logic        op_start,
  output logic        op_wb,
  output logic [1:0]  op_out_fmt,
  output logic        op_sat,
  output logic [1:0]  op_wb_bank,
  output logic [7:0]  op_wb_addr
);

  localparam logic [3:0] OPCODE_FMA = 4'd1;
  localparam logic [3:0] OPCODE_LOAD = 4'd2;
  localparam logic [3:0] OPCODE_STORE = 4'd3;
  localparam logic [3:0] OPCODE_CTXSW = 4'd4;
  localparam logic [3:0] OPCODE_SEED = 4'd5;

  // operation fields
  logic [3:0] opcode;
  logic [1:0] in_format;
  logic [1:0] accumulator;
  logic       start;
  logic       write_back;
  logic [1:0] out_format;
  logic       saturate;
  logic [5:0] dst;
  logic [5:0] src_a;
  logic [5:0] src_b;
  logic [3:0] new_context;
  logic [5:0] new_stream;

  assign opcode = head_op[3:0];
  assign in_format = head_op[5:4];
  assign accumulator = head_op[7:6];
  assign start = head_op[8];
  assign write_back = head_op[9];
  assign out_format = head_op[11:10];
  assign saturate = head_op[12];
  assign dst = head_op[19:14];
  assign src_a = head_op[25:20];
  assign src_b = head_op[31:26];
  assign new_context = head_op[35:32];
  assign new_stream = head_op[45:40];

  // state
  logic [63:0]     pending_q;
  logic [7:0][5:0] tag_register_q;
  logic [7:0]      tag_valid_q;
  logic [2:0]      victim_q;
  logic [3:0][2:0] outstanding_q;
  logic [3:0][3:0] buffer_valid_q;
  logic [3:0][3:0][3:0] buffer_word_q;
  logic [7:0]      result_valid_q;
  logic [7:0][1:0] result_bank_q;
  logic [7:0][3:0] result_word_q;
  logic            last_fire_q;
  logic [1:0]      last_accumulator_q;
  logic [4:0]      stochastic_q;
  logic [6:0]      switch_stage_q;
  logic [4:0]      store_stage_q;
  logic            seed_write_q;
  logic            seed_lanes_q;
  logic [3:0]      context_q;
  logic [5:0]      active_stream_q;
  logic [5:0]      save_stream_q;
  logic            count_fma_q;
  logic            count_stall_q;

  logic [1:0]      write_bank_q;
  logic [7:0]      write_address_q;

  // opcode decode
  logic is_fma;
  logic is_load;
  logic is_store;
  logic is_switch;
  logic is_seed;
  logic is_other;
  logic stochastic;

  assign is_fma = opcode == OPCODE_FMA;
  assign is_load = opcode == OPCODE_LOAD;
  assign is_store = opcode == OPCODE_STORE;
  assign is_switch = opcode == OPCODE_CTXSW;
  assign is_seed = opcode == OPCODE_SEED;
  assign is_other = ~(is_fma | is_load | is_store | is_switch | is_seed);
  assign stochastic = write_back & (out_format != 2'd0);

  // collector lookup
  logic [7:0] match_a;
  logic [7:0] match_b;
  logic [7:0] match_dst;
  logic       hit_a;
  logic       hit_b;
  logic [2:0] hit_slot_a;
  logic [2:0] hit_slot_b;

  for (genvar k = 0; k < 8; k++) begin : g_match
    assign match_a[k] = tag_valid_q[k] & (tag_register_q[k] == src_a);
    assign match_b[k] = tag_valid_q[k] & (tag_register_q[k] == src_b);
    assign match_dst[k] = tag_valid_q[k] & (tag_register_q[k] == dst);
  end

  // a register sits in one slot at most, so or-ing the matching indices encodes the hit
  always_comb begin
    hit_slot_a = '0;
    hit_slot_b = '0;
    for (int k = 0; k < 8; k++) begin
      if (match_a[k]) begin
        hit_slot_a = hit_slot_a | 3'(k);
      end
      if (match_b[k]) begin
        hit_slot_b = hit_slot_b | 3'(k);
      end
    end
  end

  assign hit_a = |match_a;
  assign hit_b = |match_b;

  // operand reads
  // a and b naming one register share one read and one slot
  logic same_register;
  logic read_a;
  logic read_b;
  logic bank_conflict;

  assign same_register = src_a == src_b;
  assign read_a = ~hit_a;
  assign read_b = ~hit_b & ~same_register;
  assign bank_conflict = read_a & read_b & (src_a[1:0] == src_b[1:0]);

  // victim slots
  // a missing operand never takes the slot that the other operand hits in
  logic [2:0] victim_next_slot;
  logic [2:0] new_slot_a;
  logic [2:0] new_slot_b;
  logic [2:0] slot_a;
  logic [2:0] slot_b;

  assign victim_next_slot = victim_q + 3'd1;
  assign new_slot_a = match_b[victim_q] ? victim_next_slot : victim_q;
  assign new_slot_b = (read_a | match_a[victim_q]) ? victim_next_slot : victim_q;
  assign slot_a = hit_a ? hit_slot_a : new_slot_a;
  assign slot_b = same_register ? slot_a : (hit_b ? hit_slot_b : new_slot_b);

  // hold conditions
  logic [3:0] bank_full;
  logic       any_outstanding;
  logic       switch_busy;
  logic       fma_ready;
  logic       fire;
  logic       read_only_a;
  logic       load_go;
  logic       store_go;
  logic       switch_go;
  logic       seed_go;
  logic       other_go;
  logic       seed_active;

  for (genvar j = 0; j < 4; j++) begin : g_full
    assign bank_full[j] = outstanding_q[j][2];
  end

  assign any_outstanding = |outstanding_q;

  assign switch_busy = |switch_stage_q[5:0];
  assign seed_active = dst == active_stream_q;

  // a stochastic fma right behind a ctxsw would step its generator in the cycle the lanes load
  assign fma_ready = head_valid & ~hold & is_fma
                   & ~pending_q[src_a]
                   & ~pending_q[src_b]
                   & ~(write_back & pending_q[dst])
                   & ~(write_back & bank_full[dst[1:0]])
                   & ~(stochastic & switch_stage_q[0]);

  assign fire = fma_ready
              & ~bank_conflict
              & ~(last_fire_q & (last_accumulator_q == accumulator));

  // same-bank double miss: read a alone and keep the operation at the head
  assign read_only_a = fma_ready & bank_conflict;

  assign load_go = head_valid & ~hold & is_load
                 & load_available
                 & ~pending_q[dst]
                 & ~bank_full[dst[1:0]]
                 & ~(result_valid_q[7] & (result_bank_q[7] == dst[1:0]))
                 & ~switch_stage_q[6]
                 & ~seed_lanes_q;

  assign store_go = head_valid & ~hold & is_store
                  & ~pending_q[src_a]
                  & store_credit;

  // a stochastic fma always writes back, so waiting for outstanding writes also waits for its step
  assign switch_go = head_valid & ~hold & is_switch
                   & ~any_outstanding
                   & ~switch_busy;

  // the lanes load an active seed at the end of d+3, after the steps of fmas from d-6 and earlier
  assign seed_go = head_valid & ~hold & is_seed
                 & ~switch_busy
                 & ~(seed_active & (|stochastic_q));

  assign other_go = head_valid & ~hold & is_other;

  assign dispatch = fire | load_go | store_go | switch_go | seed_go | other_go;

  // bank reads for slice cycle d+2
  logic       fma_read;
  logic       fetch_a;
  logic       fetch_b;
  logic [3:0] read_enable;
  logic [3:0] capture_enable;
  logic [31:0] read_address;
  logic [11:0] capture_slot;

  assign fma_read = fire | read_only_a;
  assign fetch_a = fma_read & read_a;
  assign fetch_b = fire & read_b;

  for (genvar j = 0; j < 4; j++) begin : g_read
    logic bank_a;
    logic bank_b;
    logic use_b;

    assign bank_a = src_a[1:0] == 2'(j);
    assign bank_b = src_b[1:0] == 2'(j);
    assign use_b = fetch_b & bank_b;
    assign read_enable[j] = ((fetch_a | store_go) & bank_a) | use_b;
    assign capture_enable[j] = (fetch_a & bank_a) | use_b;
    assign read_address[8*j +: 8] = {context_q, use_b ? src_b[5:2] : src_a[5:2]};
    assign capture_slot[3*j +: 3] = use_b ? new_slot_b : new_slot_a;
  end

  // write buffer mirror
  // a write arriving in d+2 is the result of the fma dispatched at d-8 or the load dispatched at d
  logic            writer;
  logic [3:0]      arrive;
  logic [3:0][3:0] arrive_word;
  logic [3:0]      drain;
  logic [3:0][3:0] drained_word;
  logic [3:0]      buffer_pop;
  logic [3:0]      buffer_push;
  logic [3:0][3:0] buffer_shifted;
  logic [3:0][3:0] buffer_slot;
  logic [3:0]      bank_write;
  logic [63:0]     pending_set;
  logic [63:0]     pending_clear;

  assign writer = (fire & write_back) | load_go;

  for (genvar j = 0; j < 4; j++) begin : g_buffer
    logic result_here;

    assign result_here = result_valid_q[7] & (result_bank_q[7] == 2'(j));
    assign arrive[j] = result_here | (load_go & (dst[1:0] == 2'(j)));
    assign arrive_word[j] = result_here ? result_word_q[7] : dst[5:2];
    assign drain[j] = ~read_enable[j] & (buffer_valid_q[j][0] | arrive[j]);
    assign drained_word[j] = buffer_valid_q[j][0] ? buffer_word_q[j][0] : arrive_word[j];
    assign buffer_pop[j] = drain[j] & buffer_valid_q[j][0];
    assign buffer_push[j] = arrive[j] & ~(drain[j] & ~buffer_valid_q[j][0]);
    assign buffer_shifted[j] = buffer_pop[j] ? {1'b0, buffer_valid_q[j][3:1]} : buffer_valid_q[j];
    assign buffer_slot[j] = ~buffer_shifted[j] & {buffer_shifted[j][2:0], 1'b1};
    assign bank_write[j] = writer & (dst[1:0] == 2'(j));

    for (genvar k = 0; k < 4; k++) begin : g_entry
      logic [3:0] behind;

      if (k < 3) begin : g_shift
        assign behind = buffer_word_q[j][k+1];
      end else begin : g_last
        assign behind = arrive_word[j];
      end

      always_ff @(posedge clk) begin
        if (buffer_push[j] && buffer_slot[j][k]) begin
          buffer_word_q[j][k] <= arrive_word[j];
        end else if (buffer_pop[j]) begin
          buffer_word_q[j][k] <= behind;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_valid_q[j] <= '0;
        outstanding_q[j] <= '0;
      end else begin
        buffer_valid_q[j] <= buffer_shifted[j] | (buffer_slot[j] & {4{buffer_push[j]}});
        if (bank_write[j] && !drain[j]) begin
          outstanding_q[j] <= outstanding_q[j] + 3'd1;
        end else if (drain[j] && !bank_write[j]) begin
          outstanding_q[j] <= outstanding_q[j] - 3'd1;
        end
      end
    end

    // a write arriving at a full buffer would be lost
    always @(posedge clk) begin
      if (rst_n) begin
        assert (!(buffer_push[j] && buffer_shifted[j][3]));
      end
    end
  end

  // pending writes, set at dispatch and cleared when the drain is decided
  for (genvar r = 0; r < 64; r++) begin : g_pending
    assign pending_set[r] = writer & (dst == 6'(r));
    assign pending_clear[r] = drain[r%4] & (drained_word[r%4] == 4'(r/4));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
    end else begin
      pending_q <= (pending_q | pending_set) & ~pending_clear;
    end
  end

  // fma results in flight, stage 7 is the fma dispatched at d-8
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid_q <= '0;
    end else begin
      result_valid_q <= {result_valid_q[6:0], fire & write_back};
    end
  end

  always_ff @(posedge clk) begin
    result_bank_q <= {result_bank_q[6:0], dst[1:0]};
    result_word_q <= {result_word_q[6:0], dst[5:2]};
  end

  // collector tags
  // a write dispatched to a register clears its slot, also one filled by the same fma
  logic [7:0]      tag_fill;
  logic [7:0][5:0] tag_fill_register;
  logic [7:0]      tag_keep;

  for (genvar k = 0; k < 8; k++) begin : g_tag
    logic fill_b;

    assign fill_b = fetch_b & (new_slot_b == 3'(k));
    assign tag_fill[k] = fill_b | (fetch_a & (new_slot_a == 3'(k)));
    assign tag_fill_register[k] = fill_b ? src_b : src_a;
    assign tag_keep[k] = ~(writer & (tag_fill[k] ? (tag_fill_register[k] == dst) : match_dst[k]));

    always_ff @(posedge clk) begin
      if (tag_fill[k]) begin
        tag_register_q[k] <= tag_fill_register[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || switch_go) begin
      tag_valid_q <= '0;
    end else begin
      tag_valid_q <= (tag_valid_q | tag_fill) & tag_keep;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_q <= '0;
    end else if (fetch_b) begin
      victim_q <= new_slot_b + 3'd1;
    end else if (fetch_a) begin
      victim_q <= new_slot_a + 3'd1;
    end
  end

  // accumulator interval and generator steps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_fire_q <= 1'b0;
      stochastic_q <= '0;
    end else begin
      last_fire_q <= fire;
      stochastic_q <= {stochastic_q[3:0], fire & stochastic};
    end
  end

  always_ff @(posedge clk) begin
    last_accumulator_q <= accumulator;
  end

  // context, stream and generator transfers
  // a ctxsw at d saves in d+3, writes the old stream in d+5, reads the new one in d+6
  // and stages it on wr_data in d+7 for the lanes to load at the end of d+9
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      switch_stage_q <= '0;
      store_stage_q <= '0;
      context_q <= '0;
      active_stream_q <= '0;
    end else begin
      switch_stage_q <= {switch_stage_q[5:0], switch_go};
      store_stage_q <= {store_stage_q[3:0], store_go};
      if (switch_go) begin
        context_q <= new_context;
        active_stream_q <= new_stream;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (switch_go) begin
      save_stream_q <= active_stream_q;
    end
  end

  // the seed-0 load after reset is a seed of the active stream that writes no memory
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_write_q <= 1'b0;
      seed_lanes_q <= 1'b1;
    end else begin
      seed_write_q <= seed_go;
      seed_lanes_q <= seed_go & seed_active;
    end
  end

  // counter pulses
  // registered because the counters sit at the far end of the strip
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_fma_q <= 1'b0;
      count_stall_q <= 1'b0;
    end else begin
      count_fma_q <= fire;
      count_stall_q <= head_valid & ~dispatch;
    end
  end

  // slice operation word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_rd_en <= '0;
      op_cap_en <= '0;
      op_drain <= '0;
      op_ld_en <= 1'b0;
      op_st_en <= 1'b0;
      op_gen_save <= 1'b0;
      op_gen_load <= 1'b0;
      op_fire <= 1'b0;
      op_wb <= 1'b0;
    end else begin
      op_rd_en <= read_enable;
      op_cap_en <= capture_enable;
      op_drain <= drain;
      op_ld_en <= load_go;
      op_st_en <= store_go;
      op_gen_save <= switch_go;
      op_gen_load <= stage_generator;
      op_fire <= fire;
      op_wb <= fire & write_back;
    end
  end

  always_ff @(posedge clk) begin
    op_rd_addr <= read_address;
    op_cap_slot <= capture_slot;
    op_st_bank <= src_a[1:0];
    op_a_slot <= slot_a;
    op_b_slot <= slot_b;
    op_in_fmt <= in_format;
    op_acc <= accumulator;
    op_start <= start;
    op_out_fmt <= out_format;
    op_sat <= saturate;
    write_bank_q <= dst[1:0];
    write_address_q <= {context_q, dst[5:2]};
  end

  assign op_ld_bank = write_bank_q;
  assign op_ld_addr = write_address_q;
  assign op_wb_bank = write_bank_q;
  assign op_wb_addr = write_address_q;

  // data path controls
  assign load_take = load_go;
  assign store_dispatch = store_go;
  assign rd_capture = store_stage_q[3] | switch_stage_q[3];
  assign store_push = store_stage_q[4];
  assign seed_capture = seed_go;
  assign seed_write = seed_write_q;
  assign save_write = switch_stage_q[4];
  assign save_stream = save_stream_q;
  assign restore_read = switch_stage_q[5];
  assign restore_stream = active_stream_q;
  assign restore_select = switch_stage_q[6];
  assign stage_generator = switch_stage_q[6] | seed_lanes_q;
  assign count_fma = count_fma_q;
  assign count_stall = count_stall_q;

endmodule
