// Cycle sum and single-cycle shift-and-add accumulator of one half.
// Synthesis keeps this block whole so that the mapper times the loop on its own instead of
// relaxing it to the slowest stage of the tile.
(* keep_hierarchy *)
module ctc_tile_accumulate (
  input  logic        clk,
  input  logic [33:0] partial_sum,
  input  logic [33:0] partial_carry,
  input  logic [5:0]  shift,                   // 63 on the first cycle of a reduction
  input  logic        keep,                    // low on the first cycle of a reduction
  output logic [40:0] accumulator
);

  localparam int SPLIT = 21;

  // CYCLE SUM
  logic [33:0] cycle_sum_next;
  logic [33:0] cycle_sum;

  assign cycle_sum_next = partial_sum + partial_carry;

  // LOOP SELECT REGISTERS
  // Each shifter slice takes its select from its own register copy, which bounds the select
  // fanout inside the loop. The keep attribute stops synthesis from merging the copies.
  logic [5:0] shift_low;
  logic [5:0] shift_high;
  logic       keep_low;
  logic       keep_high;

  always_ff @(posedge clk) begin
    cycle_sum <= cycle_sum_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    shift_low <= shift;
    keep_low <= keep;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    shift_high <= shift;
    keep_high <= keep;
  end

  // ARITHMETIC SHIFT
  // On the first cycle the shift is 63 and the fill is zero, so the old value drops out
  // without a select in front of the adder.
  logic        fill_low;
  logic        fill_high;
  logic [40:0] level [7];

  assign fill_low = accumulator[40] & keep_low;
  assign fill_high = accumulator[40] & keep_high;

  always_comb begin
    level[0] = accumulator;
    for (int stage = 0; stage < 6; stage++) begin
      for (int bit_index = 0; bit_index < 41; bit_index++) begin
        logic select;
        logic shifted;

        select = (bit_index < SPLIT) ? shift_low[stage] : shift_high[stage];
        if (bit_index + (1 << stage) <= 40) begin
          shifted = level[stage][bit_index + (1 << stage)];
        end else begin
          shifted = (bit_index < SPLIT) ? fill_low : fill_high;
        end
        level[stage + 1][bit_index] = select ? shifted : level[stage][bit_index];
      end
    end
  end

  // ACCUMULATE
  always_ff @(posedge clk) begin
    accumulator <= level[6] + {{7{cycle_sum[33]}}, cycle_sum};
  end

endmodule
