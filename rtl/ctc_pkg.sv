// Shared sizes of the tensor tile array.
package ctc_pkg;

  localparam int LANES = 4;
  localparam int TILES = 8;
  localparam int TILE_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 72;
  localparam int CTC_TILE_LATENCY = 10;

endpackage
