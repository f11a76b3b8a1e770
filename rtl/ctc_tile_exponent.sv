// Running exponent maximum, special flags and shift amounts of one reduction.
module ctc_tile_exponent (
  input  logic       clk,
  input  logic       first,
  input  logic [6:0] maximum,                  // largest product exponent of the cycle, 0 if none
  input  logic [6:0] product_exponent [12],
  input  logic [2:0] real_flags,
  input  logic [2:0] imag_flags,
  output logic [6:0] exponent,                 // running maximum, biased by 46, 0 if none
  output logic [4:0] product_shift [12],
  output logic [5:0] accumulator_shift,
  output logic       accumulator_keep,
  output logic [2:0] real_flags_total,
  output logic [2:0] imag_flags_total
);

  // RUNNING MAXIMUM
  logic [6:0] exponent_next;
  logic [6:0] exponent_step;
  logic [5:0] accumulator_shift_next;

  assign exponent_next = (first || maximum > exponent) ? maximum : exponent;
  assign exponent_step = exponent_next - exponent;
  assign accumulator_shift_next = (first || exponent_step[6]) ? 6'd63 : exponent_step[5:0];

  // PRODUCT SHIFTS
  // A shift of 30 or more clears the term, so amounts saturate at 31.
  logic [4:0] product_shift_next [12];

  always_comb begin
    for (int product = 0; product < 12; product++) begin
      logic [6:0] distance;

      distance = exponent_next - product_exponent[product];
      product_shift_next[product] = (|distance[6:5]) ? 5'd31 : distance[4:0];
    end
  end

  // STAGE REGISTERS
  always_ff @(posedge clk) begin
    exponent <= exponent_next;
    product_shift <= product_shift_next;
    accumulator_shift <= accumulator_shift_next;
    accumulator_keep <= ~first;
    real_flags_total <= first ? real_flags : real_flags_total | real_flags;
    imag_flags_total <= first ? imag_flags : imag_flags_total | imag_flags;
  end

endmodule
