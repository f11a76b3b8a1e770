// Carry-save reduction of nine 34-bit rows to two.
module ctc_tile_tree (
  input  logic [33:0] rows [9],
  output logic [33:0] sum,
  output logic [33:0] carry
);

  function automatic logic [33:0] carry_save_sum(input logic [33:0] x, input logic [33:0] y, input logic [33:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [33:0] carry_save_carry(input logic [33:0] x, input logic [33:0] y, input logic [33:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  logic [33:0] level1 [6];
  logic [33:0] level2 [4];
  logic [33:0] level3 [3];

  always_comb begin
    for (int group = 0; group < 3; group++) begin
      level1[2 * group] = carry_save_sum(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
      level1[2 * group + 1] = carry_save_carry(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
    end

    for (int group = 0; group < 2; group++) begin
      level2[2 * group] = carry_save_sum(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]);
      level2[2 * group + 1] = carry_save_carry(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]);
    end

    level3[0] = carry_save_sum(level2[0], level2[1], level2[2]);
    level3[1] = carry_save_carry(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];

    sum = carry_save_sum(level3[0], level3[1], level3[2]);
    carry = carry_save_carry(level3[0], level3[1], level3[2]);
  end

endmodule
