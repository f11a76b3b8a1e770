// Unsigned 11 x 12 significand multiplier.
module ctc_tile_multiplier (
  input  logic [10:0] fp16_significand,
  input  logic [11:0] e6m11_significand,
  output logic [22:0] product
);

  function automatic logic [22:0] carry_save_sum(input logic [22:0] x, input logic [22:0] y, input logic [22:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [22:0] carry_save_carry(input logic [22:0] x, input logic [22:0] y, input logic [22:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  logic [22:0] level0 [11];
  logic [22:0] level1 [8];
  logic [22:0] level2 [6];
  logic [22:0] level3 [4];
  logic [22:0] level4 [3];
  logic [22:0] level5 [2];

  // PARTIAL PRODUCTS
  always_comb begin
    for (int row = 0; row < 11; row++) begin
      level0[row] = fp16_significand[row] ? ({11'd0, e6m11_significand} << row) : 23'd0;
    end
  end

  // CARRY-SAVE TREE
  always_comb begin
    for (int group = 0; group < 3; group++) begin
      level1[2 * group] = carry_save_sum(level0[3 * group], level0[3 * group + 1], level0[3 * group + 2]);
      level1[2 * group + 1] = carry_save_carry(level0[3 * group], level0[3 * group + 1], level0[3 * group + 2]);
    end
    level1[6] = level0[9];
    level1[7] = level0[10];

    for (int group = 0; group < 2; group++) begin
      level2[2 * group] = carry_save_sum(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]);
      level2[2 * group + 1] = carry_save_carry(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]);
    end
    level2[4] = level1[6];
    level2[5] = level1[7];

    for (int group = 0; group < 2; group++) begin
      level3[2 * group] = carry_save_sum(level2[3 * group], level2[3 * group + 1], level2[3 * group + 2]);
      level3[2 * group + 1] = carry_save_carry(level2[3 * group], level2[3 * group + 1], level2[3 * group + 2]);
    end

    level4[0] = carry_save_sum(level3[0], level3[1], level3[2]);
    level4[1] = carry_save_carry(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];

    level5[0] = carry_save_sum(level4[0], level4[1], level4[2]);
    level5[1] = carry_save_carry(level4[0], level4[1], level4[2]);
  end

  // CARRY-PROPAGATE ADD
  assign product = level5[0] + level5[1];

endmodule
