`timescale 1ns/1ps

// SHIFT STAND-INS
// Icarus cannot parse the specify block of the kit's SRAM models. No chain reads an SRAM, so these stand-ins
// leave the read data unknown, which also shows that no chain depends on it.
module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [127:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [127:0] wd_in;
  input clk;
  input ce_in;
  assign rd_out = {128{1'bx}};
endmodule

module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [63:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [63:0] wd_in;
  input clk;
  input ce_in;
  assign rd_out = {64{1'bx}};
endmodule
