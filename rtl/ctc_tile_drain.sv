// Conversion of one accumulator half to FP32 with special values.
module ctc_tile_drain (
  input  logic        clk,
  input  logic        capture,                 // accumulator holds the last sum of a reduction
  input  logic [40:0] accumulator,
  input  logic [6:0]  exponent,                // biased by 46
  input  logic [2:0]  flags,                   // nan, pos_inf, neg_inf
  output logic [31:0] result
);

  // MAGNITUDE
  logic        negative_next;
  logic [39:0] negated;
  logic [39:0] magnitude_next;
  logic        zero_next;

  assign negative_next = accumulator[40];
  assign negated = -accumulator[39:0];
  assign magnitude_next = negative_next ? negated : accumulator[39:0];
  assign zero_next = accumulator == 41'd0;

  // LEADING ZEROS
  // Tree count over the magnitude padded to 64 bits. The padding only matters for zero,
  // which is flagged separately.
  logic [63:0] padded;
  logic        found [6][32];
  logic [5:0]  count [6][32];
  logic [5:0]  leading_zeros_next;

  assign padded = {magnitude_next, 24'd0};

  always_comb begin
    for (int node = 0; node < 32; node++) begin
      found[0][node] = padded[2 * node + 1] | padded[2 * node];
      count[0][node] = {5'd0, ~padded[2 * node + 1]};
    end

    for (int level = 1; level < 6; level++) begin
      for (int node = 0; node < 32; node++) begin
        if (node < (32 >> level)) begin
          found[level][node] = found[level - 1][2 * node + 1] | found[level - 1][2 * node];
          count[level][node] = found[level - 1][2 * node + 1] ? count[level - 1][2 * node + 1] : (count[level - 1][2 * node] | 6'(1 << level));
        end else begin
          found[level][node] = 1'b0;
          count[level][node] = 6'd0;
        end
      end
    end
  end

  assign leading_zeros_next = count[5][0];

  // CAPTURE REGISTERS
  logic        negative;
  logic [39:0] magnitude;
  logic        zero;
  logic [5:0]  leading_zeros;
  logic [6:0]  exponent_held;
  logic [2:0]  flags_held;

  always_ff @(posedge clk) begin
    if (capture) begin
      negative <= negative_next;
      magnitude <= magnitude_next;
      zero <= zero_next;
      leading_zeros <= leading_zeros_next;
      exponent_held <= exponent;
      flags_held <= flags;
    end
  end

  // NORMALIZE AND ROUND
  logic [38:0] normalized;                     // below the leading one
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [23:0] rounded;
  logic [7:0]  result_exponent;

  assign normalized = 39'(magnitude << leading_zeros);
  assign guard = normalized[15];
  assign sticky = |normalized[14:0];
  assign round_up = guard & (sticky | normalized[16]);
  assign rounded = {1'b0, normalized[38:16]} + {23'd0, round_up};
  assign result_exponent = {1'b0, exponent_held} + 8'd92 - {2'd0, leading_zeros} + {7'd0, rounded[23]};

  // RESULT
  always_comb begin
    if (flags_held[0] || (flags_held[1] && flags_held[2])) begin
      result = 32'h7FC0_0000;
    end else if (flags_held[1]) begin
      result = 32'h7F80_0000;
    end else if (flags_held[2]) begin
      result = 32'hFF80_0000;
    end else if (zero) begin
      result = 32'd0;
    end else begin
      result = {negative, result_exponent, rounded[22:0]};
    end
  end

endmodule
