// Alignment, truncation and signed carry-save sums of the twelve products.
module ctc_tile_align (
  input  logic        clk,
  input  logic [22:0] product [12],            // lane l at 3l: k1, k2, k3
  input  logic [4:0]  product_shift [12],
  input  logic        product_sign [12],
  output logic [33:0] real_sum,
  output logic [33:0] real_carry,
  output logic [33:0] imag_sum,
  output logic [33:0] imag_carry
);

  // ALIGNMENT
  logic [29:0] magnitude [12];

  always_comb begin
    for (int index = 0; index < 12; index++) begin
      magnitude[index] = {product[index], 7'd0} >> product_shift[index];
    end
  end

  // SIGNED ROWS
  // A negative term is the inverted magnitude plus one. Each row carries an inverted sign at
  // bit 30 instead of a sign extension, and the last row adds the constant 2^33 that balances
  // those bits together with the count of plus-ones.
  logic        real_negative [8];
  logic        imag_negative [8];
  logic [33:0] real_rows [9];
  logic [33:0] imag_rows [9];
  logic [3:0]  real_ones;
  logic [3:0]  imag_ones;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      real_negative[2 * lane] = product_sign[3 * lane];
      real_negative[2 * lane + 1] = ~product_sign[3 * lane + 2];
      imag_negative[2 * lane] = product_sign[3 * lane];
      imag_negative[2 * lane + 1] = product_sign[3 * lane + 1];
    end

    for (int lane = 0; lane < 4; lane++) begin
      real_rows[2 * lane] = {3'd0, ~real_negative[2 * lane], magnitude[3 * lane] ^ {30{real_negative[2 * lane]}}};
      real_rows[2 * lane + 1] = {3'd0, ~real_negative[2 * lane + 1], magnitude[3 * lane + 2] ^ {30{real_negative[2 * lane + 1]}}};
      imag_rows[2 * lane] = {3'd0, ~imag_negative[2 * lane], magnitude[3 * lane] ^ {30{imag_negative[2 * lane]}}};
      imag_rows[2 * lane + 1] = {3'd0, ~imag_negative[2 * lane + 1], magnitude[3 * lane + 1] ^ {30{imag_negative[2 * lane + 1]}}};
    end

    real_ones = 4'd0;
    imag_ones = 4'd0;
    for (int term = 0; term < 8; term++) begin
      real_ones = real_ones + {3'd0, real_negative[term]};
      imag_ones = imag_ones + {3'd0, imag_negative[term]};
    end

    real_rows[8] = {1'b1, 29'd0, real_ones};
    imag_rows[8] = {1'b1, 29'd0, imag_ones};
  end

  // CARRY-SAVE TREES
  logic [33:0] real_sum_next;
  logic [33:0] real_carry_next;
  logic [33:0] imag_sum_next;
  logic [33:0] imag_carry_next;

  ctc_tile_tree u_real_tree (
    .rows  (real_rows),
    .sum   (real_sum_next),
    .carry (real_carry_next)
  );

  ctc_tile_tree u_imag_tree (
    .rows  (imag_rows),
    .sum   (imag_sum_next),
    .carry (imag_carry_next)
  );

  // STAGE REGISTERS
  always_ff @(posedge clk) begin
    real_sum <= real_sum_next;
    real_carry <= real_carry_next;
    imag_sum <= imag_sum_next;
    imag_carry <= imag_carry_next;
  end

endmodule
