// Sum of two FP16 values rounded to nearest-even into E6M11.
module ctc_presum (
  input  logic [15:0] x,
  input  logic [15:0] y,
  output logic [17:0] sum
);

  localparam logic [17:0] CANONICAL_NAN = {1'b0, 6'h3F, 11'h400};

  // SPECIAL OPERANDS
  logic x_max_field;
  logic y_max_field;
  logic x_nan;
  logic y_nan;
  logic x_inf;
  logic y_inf;
  logic result_nan;
  logic result_inf;
  logic inf_sign;

  assign x_max_field = &x[14:10];
  assign y_max_field = &y[14:10];
  assign x_nan = x_max_field & (|x[9:0]);
  assign y_nan = y_max_field & (|y[9:0]);
  assign x_inf = x_max_field & ~(|x[9:0]);
  assign y_inf = y_max_field & ~(|y[9:0]);
  assign result_nan = x_nan | y_nan | (x_inf & y_inf & (x[15] ^ y[15]));
  assign result_inf = x_inf | y_inf;
  assign inf_sign = x_inf ? x[15] : y[15];

  // OPERANDS
  // A subnormal has exponent 1 and no hidden bit.
  logic        x_normal;
  logic        y_normal;
  logic [10:0] x_significand;
  logic [10:0] y_significand;
  logic [4:0]  x_exponent;
  logic [4:0]  y_exponent;
  logic [5:0]  x_minus_y;
  logic [5:0]  y_minus_x;
  logic        x_first;
  logic        x_above;                        // x exponent is one above y exponent
  logic        y_above;
  logic        same_exponent;
  logic [4:0]  distance;
  logic        subtract;
  logic        close_select;

  assign x_normal = |x[14:10];
  assign y_normal = |y[14:10];
  assign x_significand = {x_normal, x[9:0]};
  assign y_significand = {y_normal, y[9:0]};
  assign x_exponent = {x[14:11], x[10] | ~x_normal};
  assign y_exponent = {y[14:11], y[10] | ~y_normal};
  assign x_minus_y = {1'b0, x_exponent} - {1'b0, y_exponent};
  assign y_minus_x = {1'b0, y_exponent} - {1'b0, x_exponent};
  assign x_first = ~x_minus_y[5];
  assign x_above = x_minus_y == 6'd1;
  assign y_above = y_minus_x == 6'd1;
  assign same_exponent = x_exponent == y_exponent;
  assign distance = x_first ? x_minus_y[4:0] : y_minus_x[4:0];
  assign subtract = x[15] ^ y[15];
  assign close_select = (~x_normal & ~y_normal) | (subtract & (same_exponent | x_above | y_above));

  // FAR PATH
  // Effective addition, or subtraction with exponents at least two apart. The operand with the
  // larger exponent is the larger one and the result moves by at most one binade. Four bits below
  // the larger significand and a sticky bit at the bottom give exact nearest-even rounding.
  logic [10:0] far_larger;
  logic [10:0] far_smaller;
  logic [4:0]  far_exponent;
  logic        far_sign;
  logic [14:0] far_shifted;
  logic        far_sticky;
  logic [15:0] far_addend;

  assign far_larger = x_first ? x_significand : y_significand;
  assign far_smaller = x_first ? y_significand : x_significand;
  assign far_exponent = x_first ? x_exponent : y_exponent;
  assign far_sign = x_first ? x[15] : y[15];
  assign far_shifted = distance[4] ? 15'd0 : {far_smaller, 4'd0} >> distance[3:0];

  // The sticky bit comes from the trailing zeros of each significand, so that it is ready with
  // the shifted bits: a bit is lost when the distance exceeds the trailing zeros plus four.
  logic [3:0] x_trailing;
  logic [3:0] y_trailing;
  logic [3:0] far_trailing;
  logic       far_smaller_zero;

  always_comb begin
    x_trailing = 4'd11;
    y_trailing = 4'd11;
    for (int position = 10; position >= 0; position--) begin
      if (x_significand[position]) begin
        x_trailing = 4'(position);
      end
      if (y_significand[position]) begin
        y_trailing = 4'(position);
      end
    end
  end

  assign far_trailing = x_first ? y_trailing : x_trailing;
  assign far_smaller_zero = far_trailing == 4'd11;
  assign far_sticky = ~far_smaller_zero & ({1'b0, distance} > {2'd0, far_trailing} + 6'd4);
  assign far_addend = {1'b0, far_shifted[14:1], far_shifted[0] | far_sticky};

  // Sum and two rounding candidates in parallel. Adding half a unit at the guard bit rounds half
  // up, and a tie then clears the last bit. The upper candidate rounds a result one binade above
  // the lower one, and the half units fit in the zero bits below the larger significand.
  // Addition ends at the larger exponent or one above it, subtraction at it or one below. Only
  // the lower candidates can carry into the next binade, since a difference never exceeds the
  // larger operand and a sum never reaches 2^16.
  logic [15:0]  far_operand;
  logic [15:14] far_top;
  logic [3:0]   far_low;
  logic [14:3]  far_round_upper;
  logic [15:2]  far_round_lower;
  logic         far_upper;
  logic         far_tie_high;
  logic         far_tie_middle;
  logic         far_tie_low;

  assign far_operand = subtract ? ~far_addend : far_addend;
  assign far_top = 2'(({1'b0, far_larger, 4'b0000} + far_operand + {15'd0, subtract}) >> 14);
  assign far_low = far_operand[3:0] + {3'd0, subtract};
  assign far_round_upper = 12'(({1'b0, far_larger, subtract ? 4'b0100 : 4'b1000} + far_operand + {15'd0, subtract}) >> 3);
  assign far_round_lower = 14'(({1'b0, far_larger, subtract ? 4'b0010 : 4'b0100} + far_operand + {15'd0, subtract}) >> 2);
  assign far_upper = subtract ? far_top[14] : far_top[15];
  assign far_tie_high = far_low[3] & ~(|far_low[2:0]);
  assign far_tie_middle = far_low[2] & ~(|far_low[1:0]);
  assign far_tie_low = far_low[1] & ~far_low[0];

  // Normalization and exponent
  logic [5:0]  far_field_low;
  logic [5:0]  far_field_middle;
  logic [5:0]  far_field_high;
  logic [10:0] far_fraction;
  logic [5:0]  far_field;

  assign far_field_low = {1'b0, far_exponent} + 6'd15;
  assign far_field_middle = {1'b0, far_exponent} + 6'd16;
  assign far_field_high = {1'b0, far_exponent} + 6'd17;

  always_comb begin
    case ({subtract, far_upper})
      2'b01: begin
        far_fraction = {far_round_upper[14:5], far_round_upper[4] & ~far_tie_high};
        far_field = far_field_high;
      end
      2'b00: begin
        far_fraction = {far_round_lower[13:4], far_round_lower[3] & ~far_tie_middle};
        far_field = far_round_lower[15] ? far_field_high : far_field_middle;
      end
      2'b11: begin
        far_fraction = {far_round_upper[13:4], far_round_upper[3] & ~far_tie_middle};
        far_field = far_field_middle;
      end
      default: begin
        far_fraction = {far_round_lower[12:3], far_round_lower[2] & ~far_tie_low};
        far_field = far_round_lower[14] ? far_field_middle : far_field_low;
      end
    endcase
  end

  // CLOSE PATH
  // Subtraction with exponents at most one apart, or two subnormals, is exact in 12 bits. Every
  // alignment and order is formed in parallel, in units of 2^-11 of the larger exponent, and the
  // exponent relation picks one.
  logic [11:0] close_x_minus_y;
  logic [11:0] close_y_minus_x;
  logic [11:0] close_x_above;
  logic [11:0] close_y_above;
  logic [11:0] close_subnormal_sum;
  logic [11:0] close_raw;
  logic        close_sign;
  logic [5:0]  close_field_base;

  assign close_x_minus_y = {x_significand - y_significand, 1'b0};
  assign close_y_minus_x = {y_significand - x_significand, 1'b0};
  assign close_x_above = {x_significand, 1'b0} - {1'b0, y_significand};
  assign close_y_above = {y_significand, 1'b0} - {1'b0, x_significand};
  assign close_subnormal_sum = {x_significand + y_significand, 1'b0};
  assign close_field_base = {1'b0, x_first ? x_exponent : y_exponent} + 6'd16;

  always_comb begin
    if (!subtract) begin
      close_raw = close_subnormal_sum;
      close_sign = x[15];
    end else if (x_above) begin
      close_raw = close_x_above;
      close_sign = x[15];
    end else if (y_above) begin
      close_raw = close_y_above;
      close_sign = y[15];
    end else if (y_significand > x_significand) begin
      close_raw = close_y_minus_x;
      close_sign = y[15];
    end else begin
      close_raw = close_x_minus_y;
      close_sign = x[15];
    end
  end

  // Leading zeros and normalization
  logic [3:0]  close_zeros;
  logic [10:0] close_fraction;
  logic [5:0]  close_field;

  always_comb begin
    close_zeros = 4'd0;
    for (int position = 0; position < 12; position++) begin
      if (close_raw[position]) begin
        close_zeros = 4'(11 - position);
      end
    end
  end

  assign close_fraction = 11'(close_raw << close_zeros);
  assign close_field = close_field_base - {2'd0, close_zeros};

  // RESULT
  always_comb begin
    if (result_nan) begin
      sum = CANONICAL_NAN;
    end else if (result_inf) begin
      sum = {inf_sign, 6'h3F, 11'd0};
    end else if (close_select) begin
      if (close_raw == 12'd0) begin
        sum = 18'd0;
      end else begin
        sum = {close_sign, close_field, close_fraction};
      end
    end else begin
      sum = {far_sign, far_field, far_fraction};
    end
  end

endmodule
