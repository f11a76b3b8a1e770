`timescale 1ns / 1ps

module simcells_xcheck;

  // Truth tables over (A, B) in the order 00 01 0x 10 11 1x x0 x1 xx
  localparam logic [0:2] LEVELS = 3'b01x;
  localparam logic [0:8] AND_TABLE = 9'b000_01x_0xx;
  localparam logic [0:8] NAND_TABLE = 9'b111_10x_1xx;
  localparam logic [0:8] OR_TABLE = 9'b01x_111_x1x;
  localparam logic [0:8] NOR_TABLE = 9'b10x_000_x0x;
  localparam logic [0:8] XOR_TABLE = 9'b01x_10x_xxx;
  localparam logic [0:8] XNOR_TABLE = 9'b10x_01x_xxx;
  localparam logic [0:8] ANDNOT_TABLE = 9'b000_10x_x0x;
  localparam logic [0:8] ORNOT_TABLE = 9'b10x_111_1xx;

  logic a;
  logic b;
  logic select;
  logic clock;
  logic d;
  logic not_y, buf_y, and_y, nand_y, or_y, nor_y, xor_y, xnor_y, andnot_y, ornot_y, mux_y;
  logic q_rise;
  logic q_fall;
  int cases;
  int failures;

  \$_NOT_ u_not (.A(a), .Y(not_y));
  \$_BUF_ u_buf (.A(a), .Y(buf_y));
  \$_AND_ u_and (.A(a), .B(b), .Y(and_y));
  \$_NAND_ u_nand (.A(a), .B(b), .Y(nand_y));
  \$_OR_ u_or (.A(a), .B(b), .Y(or_y));
  \$_NOR_ u_nor (.A(a), .B(b), .Y(nor_y));
  \$_XOR_ u_xor (.A(a), .B(b), .Y(xor_y));
  \$_XNOR_ u_xnor (.A(a), .B(b), .Y(xnor_y));
  \$_ANDNOT_ u_andnot (.A(a), .B(b), .Y(andnot_y));
  \$_ORNOT_ u_ornot (.A(a), .B(b), .Y(ornot_y));
  \$_MUX_ u_mux (.A(a), .B(b), .S(select), .Y(mux_y));
  \$_DFF_P_ u_dff_rise (.C(clock), .D(d), .Q(q_rise));
  \$_DFF_N_ u_dff_fall (.C(clock), .D(d), .Q(q_fall));

  task automatic compare(input string name, input logic value, input logic expected);
    cases++;
    if (value !== expected) begin
      failures++;
      $display("FAIL cell %s: output %b, expected %b, with A %b B %b S %b D %b", name, value, expected,
               a, b, select, d);
    end
  endtask

  // The select picks an input when known. Unknown, it passes a value both inputs share and x
  // otherwise.
  function automatic logic mux_expected(input logic s, input logic x0, input logic x1);
    if (s === 1'b0)
      return x0;
    if (s === 1'b1)
      return x1;
    return (x0 === x1 && !$isunknown(x0)) ? x0 : 1'bx;
  endfunction

  initial begin
    cases = 0;
    failures = 0;

    // GATES
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        a = LEVELS[i];
        b = LEVELS[j];
        select = 1'b0;
        #1;
        compare("$_NOT_", not_y, $isunknown(a) ? 1'bx : !a);
        compare("$_BUF_", buf_y, a);
        compare("$_AND_", and_y, AND_TABLE[3 * i + j]);
        compare("$_NAND_", nand_y, NAND_TABLE[3 * i + j]);
        compare("$_OR_", or_y, OR_TABLE[3 * i + j]);
        compare("$_NOR_", nor_y, NOR_TABLE[3 * i + j]);
        compare("$_XOR_", xor_y, XOR_TABLE[3 * i + j]);
        compare("$_XNOR_", xnor_y, XNOR_TABLE[3 * i + j]);
        compare("$_ANDNOT_", andnot_y, ANDNOT_TABLE[3 * i + j]);
        compare("$_ORNOT_", ornot_y, ORNOT_TABLE[3 * i + j]);
      end
    end

    // MULTIPLEXER
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        for (int k = 0; k < 3; k++) begin
          select = LEVELS[i];
          a = LEVELS[j];
          b = LEVELS[k];
          #1;
          compare("$_MUX_", mux_y, mux_expected(select, a, b));
        end
      end
    end

    // FLOPS
    // Unknown from power-up, then each takes D at its own edge, x included. The clock stays
    // unknown at first, since a step from x to 0 is already a falling edge.
    d = 1'b1;
    #1;
    compare("$_DFF_P_", q_rise, 1'bx);
    compare("$_DFF_N_", q_fall, 1'bx);
    clock = 1'b1;
    #1;
    compare("$_DFF_P_", q_rise, 1'b1);
    compare("$_DFF_N_", q_fall, 1'bx);
    d = 1'b0;
    clock = 1'b0;
    #1;
    compare("$_DFF_P_", q_rise, 1'b1);
    compare("$_DFF_N_", q_fall, 1'b0);
    d = 1'bx;
    clock = 1'b1;
    #1;
    compare("$_DFF_P_", q_rise, 1'bx);
    clock = 1'b0;
    #1;
    compare("$_DFF_N_", q_fall, 1'bx);
    d = 1'b0;
    clock = 1'b1;
    #1;
    compare("$_DFF_P_", q_rise, 1'b0);

    if (failures != 0)
      $fatal(1, "xcheck cells: %0d of %0d cases failed", failures, cases);
    $display("xcheck cells: %0d cases of four-state behaviour passed", cases);
    $finish;
  end

endmodule
