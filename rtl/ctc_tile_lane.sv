// Pre-sum, operand decode and product classification of one lane.
module ctc_tile_lane (
  input  logic        clk,
  input  logic [31:0] a_element,               // [15:0] a, [31:16] b
  input  logic [51:0] b_element,               // [15:0] c, [33:16] d-c, [51:34] c+d
  output logic [10:0] fp16_significand [3],    // per product k1, k2, k3
  output logic [11:0] e6m11_significand [3],
  output logic [6:0]  product_exponent [3],    // biased by 46, 0 for a zero or special product
  output logic        product_sign [3],
  output logic [2:0]  real_flags,              // nan, pos_inf, neg_inf
  output logic [2:0]  imag_flags
);

  // A PRE-SUM
  // The pre-sum takes a stage of its own, and the operands wait beside it.
  logic [17:0] a_plus_b_next;
  logic [17:0] a_plus_b;
  logic [31:0] a_held;
  logic [51:0] b_held;

  ctc_presum u_presum (
    .x   (a_element[15:0]),
    .y   (a_element[31:16]),
    .sum (a_plus_b_next)
  );

  always_ff @(posedge clk) begin
    a_plus_b <= a_plus_b_next;
    a_held <= a_element;
    b_held <= b_element;
  end

  // OPERAND PAIRS
  logic [15:0] fp16_factor [3];
  logic [17:0] e6m11_factor [3];

  assign fp16_factor[0] = b_held[15:0];
  assign e6m11_factor[0] = a_plus_b;
  assign fp16_factor[1] = a_held[15:0];
  assign e6m11_factor[1] = b_held[33:16];
  assign fp16_factor[2] = a_held[31:16];
  assign e6m11_factor[2] = b_held[51:34];

  // DECODE AND CLASSIFY
  logic [10:0] fp16_significand_next [3];
  logic [11:0] e6m11_significand_next [3];
  logic [6:0]  product_exponent_next [3];
  logic        product_sign_next [3];
  logic        product_nan [3];
  logic        product_inf [3];

  always_comb begin
    for (int product = 0; product < 3; product++) begin
      logic [4:0] fp16_field;
      logic [5:0] e6m11_field;
      logic       fp16_special;
      logic       fp16_zero;
      logic       fp16_nan;
      logic       fp16_inf;
      logic       e6m11_special;
      logic       e6m11_zero;
      logic       e6m11_nan;
      logic       e6m11_inf;
      logic [4:0] fp16_exponent;

      fp16_field = fp16_factor[product][14:10];
      fp16_special = &fp16_field;
      fp16_zero = fp16_factor[product][14:0] == 15'd0;
      fp16_nan = fp16_special & (|fp16_factor[product][9:0]);
      fp16_inf = fp16_special & ~(|fp16_factor[product][9:0]);
      fp16_exponent = (|fp16_field) ? fp16_field : 5'd1;

      e6m11_field = e6m11_factor[product][16:11];
      e6m11_special = &e6m11_field;
      e6m11_zero = e6m11_field == 6'd0;
      e6m11_nan = e6m11_special & (|e6m11_factor[product][10:0]);
      e6m11_inf = e6m11_special & ~(|e6m11_factor[product][10:0]);

      fp16_significand_next[product] = fp16_special ? 11'd0 : {|fp16_field, fp16_factor[product][9:0]};
      e6m11_significand_next[product] = (e6m11_special | e6m11_zero) ? 12'd0 : {1'b1, e6m11_factor[product][10:0]};
      product_exponent_next[product] = (fp16_special | fp16_zero | e6m11_special | e6m11_zero) ? 7'd0 : {2'd0, fp16_exponent} + {1'b0, e6m11_field};
      product_sign_next[product] = fp16_factor[product][15] ^ e6m11_factor[product][17];
      product_nan[product] = fp16_nan | e6m11_nan | (fp16_inf & e6m11_zero) | (fp16_zero & e6m11_inf);
      product_inf[product] = (fp16_inf | e6m11_inf) & ~product_nan[product];
    end
  end

  // HALF FLAGS
  // k3 enters the real half negated, so its infinity counts with the opposite sign.
  logic [2:0] real_flags_next;
  logic [2:0] imag_flags_next;

  assign real_flags_next[0] = product_nan[0] | product_nan[2];
  assign real_flags_next[1] = (product_inf[0] & ~product_sign_next[0]) | (product_inf[2] & product_sign_next[2]);
  assign real_flags_next[2] = (product_inf[0] & product_sign_next[0]) | (product_inf[2] & ~product_sign_next[2]);
  assign imag_flags_next[0] = product_nan[0] | product_nan[1];
  assign imag_flags_next[1] = (product_inf[0] & ~product_sign_next[0]) | (product_inf[1] & ~product_sign_next[1]);
  assign imag_flags_next[2] = (product_inf[0] & product_sign_next[0]) | (product_inf[1] & product_sign_next[1]);

  // STAGE REGISTERS
  always_ff @(posedge clk) begin
    fp16_significand <= fp16_significand_next;
    e6m11_significand <= e6m11_significand_next;
    product_exponent <= product_exponent_next;
    product_sign <= product_sign_next;
    real_flags <= real_flags_next;
    imag_flags <= imag_flags_next;
  end

endmodule
