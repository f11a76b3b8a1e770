// Complex FP16 dot-product tile with one accumulator pair.
module ctc_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         gate_enable,
  input  logic [127:0] a_data,
  input  logic [207:0] b_data,
  input  logic         b_valid,
  input  logic         b_first,
  input  logic         b_last,
  output logic         out_valid,
  output logic [63:0]  out_data,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,                // chains are stitched by the flow
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  import ctc_pkg::LANES;

  localparam int PRODUCTS = 3 * LANES;

  assign scan_out = 8'd0;

  // ROOT CLOCK GATE
  logic gate_enable_held;
  logic gated_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_enable_held <= 1'b0;
    end else begin
      gate_enable_held <= gate_enable;
    end
  end

  ctc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable_held | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // PIN REGISTERS
  logic [127:0] input_a;
  logic [207:0] input_b;
  logic         input_valid;
  logic         input_first;
  logic         input_last;

  always_ff @(posedge gated_clk) begin
    if (b_valid) begin
      input_a <= a_data;
    end
    input_b <= b_data;
    input_first <= b_first;
    input_last <= b_last;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= b_valid;
    end
  end

  // PRE-SUM AND DECODE
  logic [10:0] fp16_significand [LANES][3];
  logic [11:0] e6m11_significand [LANES][3];
  logic [6:0]  decoded_exponent [LANES][3];
  logic        decoded_sign [LANES][3];
  logic [2:0]  lane_real_flags [LANES];
  logic [2:0]  lane_imag_flags [LANES];
  logic        presum_first;
  logic        presum_end;
  logic        decode_first;
  logic        decode_end;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ctc_tile_lane u_lane (
      .clk               (gated_clk),
      .a_element         (input_a[32 * lane +: 32]),
      .b_element         (input_b[52 * lane +: 52]),
      .fp16_significand  (fp16_significand[lane]),
      .e6m11_significand (e6m11_significand[lane]),
      .product_exponent  (decoded_exponent[lane]),
      .product_sign      (decoded_sign[lane]),
      .real_flags        (lane_real_flags[lane]),
      .imag_flags        (lane_imag_flags[lane])
    );
  end

  always_ff @(posedge gated_clk) begin
    presum_first <= input_first;
    decode_first <= presum_first;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      presum_end <= 1'b0;
      decode_end <= 1'b0;
    end else begin
      presum_end <= input_valid & input_last;
      decode_end <= presum_end;
    end
  end

  // PRODUCTS AND CYCLE MAXIMUM
  logic [22:0] product_next [PRODUCTS];
  logic [22:0] product [PRODUCTS];
  logic [6:0]  product_exponent [PRODUCTS];
  logic        product_sign [PRODUCTS];
  logic [6:0]  product_maximum_next;
  logic [6:0]  product_maximum;
  logic [2:0]  product_real_flags_next;
  logic [2:0]  product_imag_flags_next;
  logic [2:0]  product_real_flags;
  logic [2:0]  product_imag_flags;
  logic        product_first;
  logic        product_end;

  for (genvar index = 0; index < PRODUCTS; index++) begin : g_product
    ctc_tile_multiplier u_multiplier (
      .fp16_significand  (fp16_significand[index / 3][index % 3]),
      .e6m11_significand (e6m11_significand[index / 3][index % 3]),
      .product           (product_next[index])
    );
  end

  // Maximum tree over the twelve product exponents
  always_comb begin
    logic [6:0] level1 [6];
    logic [6:0] level2 [3];
    logic [6:0] level3;

    for (int node = 0; node < 6; node++) begin
      logic [6:0] left;
      logic [6:0] right;

      left = decoded_exponent[(2 * node) / 3][(2 * node) % 3];
      right = decoded_exponent[(2 * node + 1) / 3][(2 * node + 1) % 3];
      level1[node] = (left > right) ? left : right;
    end
    for (int node = 0; node < 3; node++) begin
      level2[node] = (level1[2 * node] > level1[2 * node + 1]) ? level1[2 * node] : level1[2 * node + 1];
    end
    level3 = (level2[0] > level2[1]) ? level2[0] : level2[1];
    product_maximum_next = (level3 > level2[2]) ? level3 : level2[2];
  end

  always_comb begin
    product_real_flags_next = 3'd0;
    product_imag_flags_next = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      product_real_flags_next = product_real_flags_next | lane_real_flags[lane];
      product_imag_flags_next = product_imag_flags_next | lane_imag_flags[lane];
    end
  end

  always_ff @(posedge gated_clk) begin
    product <= product_next;
    for (int index = 0; index < PRODUCTS; index++) begin
      product_exponent[index] <= decoded_exponent[index / 3][index % 3];
      product_sign[index] <= decoded_sign[index / 3][index % 3];
    end
    product_maximum <= product_maximum_next;
    product_real_flags <= product_real_flags_next;
    product_imag_flags <= product_imag_flags_next;
    product_first <= decode_first;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      product_end <= 1'b0;
    end else begin
      product_end <= decode_end;
    end
  end

  // RUNNING EXPONENT
  logic [6:0]  exponent;
  logic [4:0]  exponent_product_shift [PRODUCTS];
  logic [5:0]  exponent_accumulator_shift;
  logic        exponent_keep;
  logic [2:0]  exponent_real_flags;
  logic [2:0]  exponent_imag_flags;
  logic [22:0] exponent_product [PRODUCTS];
  logic        exponent_product_sign [PRODUCTS];
  logic        exponent_end;

  ctc_tile_exponent u_exponent (
    .clk               (gated_clk),
    .first             (product_first),
    .maximum           (product_maximum),
    .product_exponent  (product_exponent),
    .real_flags        (product_real_flags),
    .imag_flags        (product_imag_flags),
    .exponent          (exponent),
    .product_shift     (exponent_product_shift),
    .accumulator_shift (exponent_accumulator_shift),
    .accumulator_keep  (exponent_keep),
    .real_flags_total  (exponent_real_flags),
    .imag_flags_total  (exponent_imag_flags)
  );

  always_ff @(posedge gated_clk) begin
    exponent_product <= product;
    exponent_product_sign <= product_sign;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      exponent_end <= 1'b0;
    end else begin
      exponent_end <= product_end;
    end
  end

  // ALIGNMENT AND CARRY-SAVE SUMS
  logic [33:0] align_real_sum;
  logic [33:0] align_real_carry;
  logic [33:0] align_imag_sum;
  logic [33:0] align_imag_carry;
  logic [6:0]  align_exponent;
  logic [5:0]  align_accumulator_shift;
  logic        align_keep;
  logic [2:0]  align_real_flags;
  logic [2:0]  align_imag_flags;
  logic        align_end;

  ctc_tile_align u_align (
    .clk           (gated_clk),
    .product       (exponent_product),
    .product_shift (exponent_product_shift),
    .product_sign  (exponent_product_sign),
    .real_sum      (align_real_sum),
    .real_carry    (align_real_carry),
    .imag_sum      (align_imag_sum),
    .imag_carry    (align_imag_carry)
  );

  always_ff @(posedge gated_clk) begin
    align_exponent <= exponent;
    align_accumulator_shift <= exponent_accumulator_shift;
    align_keep <= exponent_keep;
    align_real_flags <= exponent_real_flags;
    align_imag_flags <= exponent_imag_flags;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      align_end <= 1'b0;
    end else begin
      align_end <= exponent_end;
    end
  end

  // ACCUMULATORS
  logic [40:0] real_accumulator;
  logic [40:0] imag_accumulator;
  logic [6:0]  sum_exponent;
  logic [2:0]  sum_real_flags;
  logic [2:0]  sum_imag_flags;
  logic        sum_end;
  logic [6:0]  accumulator_exponent;
  logic [2:0]  accumulator_real_flags;
  logic [2:0]  accumulator_imag_flags;
  logic        accumulator_end;

  ctc_tile_accumulate u_real_accumulate (
    .clk           (gated_clk),
    .partial_sum   (align_real_sum),
    .partial_carry (align_real_carry),
    .shift         (align_accumulator_shift),
    .keep          (align_keep),
    .accumulator   (real_accumulator)
  );

  ctc_tile_accumulate u_imag_accumulate (
    .clk           (gated_clk),
    .partial_sum   (align_imag_sum),
    .partial_carry (align_imag_carry),
    .shift         (align_accumulator_shift),
    .keep          (align_keep),
    .accumulator   (imag_accumulator)
  );

  always_ff @(posedge gated_clk) begin
    sum_exponent <= align_exponent;
    sum_real_flags <= align_real_flags;
    sum_imag_flags <= align_imag_flags;
    accumulator_exponent <= sum_exponent;
    accumulator_real_flags <= sum_real_flags;
    accumulator_imag_flags <= sum_imag_flags;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      sum_end <= 1'b0;
      accumulator_end <= 1'b0;
    end else begin
      sum_end <= align_end;
      accumulator_end <= sum_end;
    end
  end

  // DRAIN TO FP32
  logic [31:0] real_result;
  logic [31:0] imag_result;
  logic        drain_end;

  ctc_tile_drain u_real_drain (
    .clk         (gated_clk),
    .capture     (accumulator_end),
    .accumulator (real_accumulator),
    .exponent    (accumulator_exponent),
    .flags       (accumulator_real_flags),
    .result      (real_result)
  );

  ctc_tile_drain u_imag_drain (
    .clk         (gated_clk),
    .capture     (accumulator_end),
    .accumulator (imag_accumulator),
    .exponent    (accumulator_exponent),
    .flags       (accumulator_imag_flags),
    .result      (imag_result)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      drain_end <= 1'b0;
    end else begin
      drain_end <= accumulator_end;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge gated_clk) begin
    out_data <= {imag_result, real_result};
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= drain_end;
    end
  end

endmodule
