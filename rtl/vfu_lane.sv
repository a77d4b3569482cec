module vfu_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic [1:0]  in_fmt,
  input  logic [1:0]  in_acc,
  input  logic        in_start,
  input  logic        in_wb,
  input  logic [1:0]  in_out_fmt,
  input  logic        in_sat,
  input  logic        gen_load,
  input  logic [31:0] gen_load_state,
  output logic [31:0] gen_state,
  output logic        wb_valid,
  output logic [31:0] wb_data,
  input  logic        scan_en
);

  logic        decode_a_sign;
  logic [7:0]  decode_a_significand;
  logic [8:0]  decode_a_exponent;
  logic        decode_a_zero;
  logic        decode_a_infinity;
  logic        decode_a_nan;
  logic        decode_b_sign;
  logic [7:0]  decode_b_significand;
  logic [8:0]  decode_b_exponent;
  logic        decode_b_zero;
  logic        decode_b_infinity;
  logic        decode_b_nan;

  logic        multiply_valid;
  logic        multiply_clk;
  logic [1:0]  multiply_acc;
  logic        multiply_start;
  logic        multiply_wb;
  logic [1:0]  multiply_out_fmt;
  logic        multiply_a_sign;
  logic [7:0]  multiply_a_significand;
  logic [8:0]  multiply_a_exponent;
  logic        multiply_a_zero;
  logic        multiply_a_infinity;
  logic        multiply_a_nan;
  logic        multiply_b_sign;
  logic [7:0]  multiply_b_significand;
  logic [8:0]  multiply_b_exponent;
  logic        multiply_b_zero;
  logic        multiply_b_infinity;
  logic        multiply_b_nan;
  logic        product_sign;
  logic [25:0] product_significand;
  logic        product_sticky;
  logic [8:0]  product_exponent;
  logic        product_infinity;
  logic        product_nan;

  logic        align_valid;
  logic        align_clk;
  logic [1:0]  align_acc;
  logic [3:0]  align_select;
  logic        align_start;
  logic        align_wb;
  logic [1:0]  align_out_fmt;
  logic        align_sign;
  logic [25:0] align_significand;
  logic        align_sticky;
  logic [8:0]  align_exponent;
  logic        align_infinity;
  logic        align_nan;
  logic        addend_sign;
  logic [7:0]  addend_exponent;
  logic        addend_hidden;
  logic [22:0] addend_fraction;
  logic        addend_infinity;
  logic        addend_nan;
  logic [28:0] add_sum;
  logic        add_near;
  logic [4:0]  add_count;
  logic [8:0]  add_exponent;
  logic        add_subtract;
  logic        add_sign;
  logic        add_infinity;
  logic        add_nan;
  logic        add_cancelled;

  logic [3:0]       accumulator_clk;
  logic [3:0]       accumulator_sign;
  logic [3:0][7:0]  accumulator_exponent;
  logic [3:0]       accumulator_hidden;
  logic [3:0][22:0] accumulator_fraction;
  logic [3:0]       accumulator_infinity;
  logic [3:0]       accumulator_nan;

  logic        normalize_valid;
  logic        normalize_clk;
  logic [1:0]  normalize_acc;
  logic        normalize_wb;
  logic [1:0]  normalize_out_fmt;
  logic [28:0] normalize_sum;
  logic        normalize_near;
  logic [4:0]  normalize_count;
  logic [8:0]  normalize_exponent;
  logic        normalize_subtract;
  logic        normalize_sign;
  logic        normalize_infinity;
  logic        normalize_nan;
  logic        normalize_cancelled;
  logic        round_sign;
  logic [7:0]  round_exponent;
  logic        round_hidden;
  logic [22:0] round_fraction;
  logic        round_infinity;
  logic        round_nan;
  logic [8:0]  round_predicted;
  logic        round_correction;
  logic        position_above;
  logic [8:0]  position_selected;
  logic [5:0]  position_placement;
  logic        position_beyond;

  logic        stochastic_valid;
  logic        stochastic_clk;
  logic [1:0]  stochastic_out_fmt;
  logic [28:0] stochastic_sum;
  logic        stochastic_correction;
  logic        stochastic_above;
  logic [8:0]  stochastic_selected;
  logic [5:0]  stochastic_placement;
  logic        stochastic_beyond;
  logic        stochastic_sign;
  logic        stochastic_infinity;
  logic        stochastic_nan;
  logic [7:0]  stochastic_nearest_exponent;
  logic        stochastic_nearest_hidden;
  logic [22:0] stochastic_nearest_fraction;
  logic        stochastic_nearest_infinity;
  logic        step;
  logic [15:0] random;
  logic        shift_correction;
  logic [9:0]  sr_window;

  logic        pack_valid;
  logic        pack_clk;
  logic        wb_clk;
  logic [1:0]  pack_out_fmt;
  logic [9:0]  pack_window;
  logic        pack_shift_correction;
  logic [8:0]  pack_scale;
  logic        pack_sign;
  logic        pack_infinity;
  logic        pack_nan;
  logic [7:0]  pack_nearest_exponent;
  logic        pack_nearest_hidden;
  logic [22:0] pack_nearest_fraction;
  logic        pack_nearest_infinity;
  logic [31:0] pack_result;

  // x: operand decode
  vfu_fma_decode u_decode_a (
    .element     (in_a[15:0]),
    .format      (in_fmt),
    .sign        (decode_a_sign),
    .significand (decode_a_significand),
    .exponent    (decode_a_exponent),
    .zero        (decode_a_zero),
    .infinity    (decode_a_infinity),
    .nan         (decode_a_nan)
  );

  vfu_fma_decode u_decode_b (
    .element     (in_b[15:0]),
    .format      (in_fmt),
    .sign        (decode_b_sign),
    .significand (decode_b_significand),
    .exponent    (decode_b_exponent),
    .zero        (decode_b_zero),
    .infinity    (decode_b_infinity),
    .nan         (decode_b_nan)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
    end else begin
      multiply_valid <= in_valid;
    end
  end

  vfu_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    multiply_acc <= in_acc;
    multiply_start <= in_start;
    multiply_wb <= in_wb;
    multiply_out_fmt <= in_out_fmt;
    multiply_a_sign <= decode_a_sign;
    multiply_a_significand <= decode_a_significand;
    multiply_a_exponent <= decode_a_exponent;
    multiply_a_zero <= decode_a_zero;
    multiply_a_infinity <= decode_a_infinity;
    multiply_a_nan <= decode_a_nan;
    multiply_b_sign <= decode_b_sign;
    multiply_b_significand <= decode_b_significand;
    multiply_b_exponent <= decode_b_exponent;
    multiply_b_zero <= decode_b_zero;
    multiply_b_infinity <= decode_b_infinity;
    multiply_b_nan <= decode_b_nan;
  end

  // x+1: product
  vfu_fma_product u_product (
    .sign_a        (multiply_a_sign),
    .significand_a (multiply_a_significand),
    .exponent_a    (multiply_a_exponent),
    .zero_a        (multiply_a_zero),
    .infinity_a    (multiply_a_infinity),
    .nan_a         (multiply_a_nan),
    .sign_b        (multiply_b_sign),
    .significand_b (multiply_b_significand),
    .exponent_b    (multiply_b_exponent),
    .zero_b        (multiply_b_zero),
    .infinity_b    (multiply_b_infinity),
    .nan_b         (multiply_b_nan),
    .sign          (product_sign),
    .significand   (product_significand),
    .sticky        (product_sticky),
    .exponent      (product_exponent),
    .infinity      (product_infinity),
    .nan           (product_nan)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= multiply_valid;
    end
  end

  vfu_clock_gate u_align_gate (
    .clk         (clk),
    .enable      (multiply_valid),
    .test_enable (scan_en),
    .gated_clk   (align_clk)
  );

  always_ff @(posedge align_clk) begin
    align_acc <= multiply_acc;
    align_select <= multiply_start ? 4'd0 : 4'b0001 << multiply_acc;
    align_start <= multiply_start;
    align_wb <= multiply_wb;
    align_out_fmt <= multiply_out_fmt;
    align_sign <= product_sign;
    align_significand <= product_significand;
    align_sticky <= product_sticky;
    align_exponent <= product_exponent;
    align_infinity <= product_infinity;
    align_nan <= product_nan;
  end

  // x+2: accumulator read through a one-hot select, which is empty for -0.0 at a chain start
  always_comb begin
    addend_sign = align_start;
    addend_exponent = {7'd0, align_start};
    addend_hidden = 1'b0;
    addend_fraction = 23'd0;
    addend_infinity = 1'b0;
    addend_nan = 1'b0;
    for (int i = 0; i < 4; i++) begin
      addend_sign = addend_sign | (align_select[i] & accumulator_sign[i]);
      addend_exponent = addend_exponent | ({8{align_select[i]}} & accumulator_exponent[i]);
      addend_hidden = addend_hidden | (align_select[i] & accumulator_hidden[i]);
      addend_fraction = addend_fraction | ({23{align_select[i]}} & accumulator_fraction[i]);
      addend_infinity = addend_infinity | (align_select[i] & accumulator_infinity[i]);
      addend_nan = addend_nan | (align_select[i] & accumulator_nan[i]);
    end
  end

  // x+2: loop cycle one
  vfu_fma_add u_add (
    .product_sign     (align_sign),
    .product          (align_significand),
    .product_sticky   (align_sticky),
    .product_exponent (align_exponent),
    .product_infinity (align_infinity),
    .product_nan      (align_nan),
    .addend_sign      (addend_sign),
    .addend_exponent  (addend_exponent),
    .addend_hidden    (addend_hidden),
    .addend_fraction  (addend_fraction),
    .addend_infinity  (addend_infinity),
    .addend_nan       (addend_nan),
    .sum              (add_sum),
    .near             (add_near),
    .count            (add_count),
    .exponent         (add_exponent),
    .subtract         (add_subtract),
    .sign             (add_sign),
    .infinity         (add_infinity),
    .nan              (add_nan),
    .cancelled        (add_cancelled)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      normalize_valid <= 1'b0;
    end else begin
      normalize_valid <= align_valid;
    end
  end

  vfu_clock_gate u_normalize_gate (
    .clk         (clk),
    .enable      (align_valid),
    .test_enable (scan_en),
    .gated_clk   (normalize_clk)
  );

  always_ff @(posedge normalize_clk) begin
    normalize_acc <= align_acc;
    normalize_wb <= align_wb;
    normalize_out_fmt <= align_out_fmt;
    normalize_sum <= add_sum;
    normalize_near <= add_near;
    normalize_count <= add_count;
    normalize_exponent <= add_exponent;
    normalize_subtract <= add_subtract;
    normalize_sign <= add_sign;
    normalize_infinity <= add_infinity;
    normalize_nan <= add_nan;
    normalize_cancelled <= add_cancelled;
  end

  // x+3: loop cycle two
  vfu_fma_round u_round (
    .sum             (normalize_sum),
    .near            (normalize_near),
    .count           (normalize_count),
    .exponent        (normalize_exponent),
    .subtract        (normalize_subtract),
    .sign            (normalize_sign),
    .infinity        (normalize_infinity),
    .nan             (normalize_nan),
    .cancelled       (normalize_cancelled),
    .result_sign     (round_sign),
    .result_exponent (round_exponent),
    .result_hidden   (round_hidden),
    .result_fraction (round_fraction),
    .result_infinity (round_infinity),
    .result_nan      (round_nan),
    .predicted       (round_predicted),
    .correction      (round_correction)
  );

  for (genvar i = 0; i < 4; i++) begin : g_accumulator
    vfu_clock_gate u_gate (
      .clk         (clk),
      .enable      (normalize_valid && normalize_acc == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (accumulator_clk[i])
    );

    always_ff @(posedge accumulator_clk[i]) begin
      accumulator_sign[i] <= round_sign;
      accumulator_exponent[i] <= round_exponent;
      accumulator_hidden[i] <= round_hidden;
      accumulator_fraction[i] <= round_fraction;
      accumulator_infinity[i] <= round_infinity;
      accumulator_nan[i] <= round_nan;
    end
  end

  // x+3: stochastic rounding position, beside the loop
  vfu_sr_position u_sr_position (
    .predicted (round_predicted),
    .exponent  (normalize_exponent),
    .format    (normalize_out_fmt),
    .above     (position_above),
    .selected  (position_selected),
    .placement (position_placement),
    .beyond    (position_beyond)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stochastic_valid <= 1'b0;
    end else begin
      stochastic_valid <= normalize_valid & normalize_wb;
    end
  end

  vfu_clock_gate u_stochastic_gate (
    .clk         (clk),
    .enable      (normalize_valid & normalize_wb),
    .test_enable (scan_en),
    .gated_clk   (stochastic_clk)
  );

  always_ff @(posedge stochastic_clk) begin
    stochastic_out_fmt <= normalize_out_fmt;
    stochastic_sum <= normalize_sum;
    stochastic_correction <= round_correction;
    stochastic_above <= position_above;
    stochastic_selected <= position_selected;
    stochastic_placement <= position_placement;
    stochastic_beyond <= position_beyond;
    stochastic_sign <= normalize_sign;
    stochastic_infinity <= normalize_infinity;
    stochastic_nan <= normalize_nan;
    stochastic_nearest_exponent <= round_exponent;
    stochastic_nearest_hidden <= round_hidden;
    stochastic_nearest_fraction <= round_fraction;
    stochastic_nearest_infinity <= round_infinity;
  end

  // x+4: stochastic add and normalizing shift
  assign step = stochastic_valid & (|stochastic_out_fmt);

  vfu_rng u_rng (
    .clk        (clk),
    .load       (gen_load),
    .load_state (gen_load_state),
    .step       (step),
    .state      (gen_state),
    .random     (random),
    .scan_en    (scan_en)
  );

  assign shift_correction = stochastic_correction & stochastic_above;

  vfu_sr_add u_sr_add (
    .sum              (stochastic_sum),
    .placement        (stochastic_placement),
    .shift_correction (shift_correction),
    .beyond           (stochastic_beyond),
    .random           (random),
    .window           (sr_window)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_valid <= 1'b0;
    end else begin
      pack_valid <= stochastic_valid;
    end
  end

  vfu_clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (stochastic_valid),
    .test_enable (scan_en),
    .gated_clk   (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    pack_out_fmt <= stochastic_out_fmt;
    pack_window <= sr_window;
    pack_shift_correction <= shift_correction;
    pack_scale <= stochastic_selected - {8'd0, shift_correction};
    pack_sign <= stochastic_sign;
    pack_infinity <= stochastic_infinity;
    pack_nan <= stochastic_nan;
    pack_nearest_exponent <= stochastic_nearest_exponent;
    pack_nearest_hidden <= stochastic_nearest_hidden;
    pack_nearest_fraction <= stochastic_nearest_fraction;
    pack_nearest_infinity <= stochastic_nearest_infinity;
  end

  // x+5: correction and pack
  vfu_sr_pack u_sr_pack (
    .window           (pack_window),
    .shift_correction (pack_shift_correction),
    .scale            (pack_scale),
    .format           (pack_out_fmt),
    .sign             (pack_sign),
    .infinity         (pack_infinity),
    .nan              (pack_nan),
    .nearest_exponent (pack_nearest_exponent),
    .nearest_hidden   (pack_nearest_hidden),
    .nearest_fraction (pack_nearest_fraction),
    .nearest_infinity (pack_nearest_infinity),
    .result           (pack_result)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= pack_valid;
    end
  end

  vfu_clock_gate u_wb_gate (
    .clk         (clk),
    .enable      (pack_valid),
    .test_enable (scan_en),
    .gated_clk   (wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    wb_data <= pack_result;
  end

endmodule
