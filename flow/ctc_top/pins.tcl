source $::env(PROJECT_DIR)/flow/scripts/pin_util.tcl
source $::env(PROJECT_DIR)/flow/ctc_top/layout.tcl

set pin_length 0.096

proc chain_pins {chains} {
  set names {}
  foreach chain $chains {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $names
}

proc tile_chains {tile} {
  set chains {}
  for {set chain [expr {8 * $tile}]} {$chain < 8 * $tile + 8} {incr chain} {
    lappend chains $chain
  }
  return [chain_pins $chains]
}

# WEST: LOAD PORT
set west [concat [bus_bits ld_data 0 127] {ld_valid ld_ready} [bus_bits ld_addr 0 10] [bus_bits ld_data 128 255]]
spread_edge_pins $west west M4 $pin_length

# EAST: RESULT PORT
# Level with the FIFO, which sits on the channel.
set east [concat [bus_bits res_data 0 31] {res_valid res_ready} [bus_bits res_data 32 63]]
spread_edge_pins $east east M4 $pin_length $fifo_y [expr {$fifo_y + $fifo_height}]

# SOUTH: REGISTER PORT
# Over the middle half of the edge, where the register block sits in the south margin.
set south [concat {cfg_clk cfg_rst_n csr_req csr_ack csr_write} [bus_bits csr_addr 0 7] \
  [bus_bits csr_wdata 0 31] [bus_bits csr_rdata 0 31]]
spread_edge_pins $south south M5 $pin_length [expr {$width / 4}] [expr {3 * $width / 4}]

# NORTH: SCAN AND CLOCK
# Each column's chains above it, tiles 0 to 3 above tiles 4 to 7. The top's own chains, scan_en, clk and rst_n
# sit over the centre column, where the clock tree starts.
set north [concat [tile_chains 0] [tile_chains 4] [tile_chains 1] [tile_chains 5] \
  [chain_pins {64 65 66 67}] {scan_en clk rst_n} [chain_pins {68 69 70 71}] \
  [tile_chains 2] [tile_chains 6] [tile_chains 3] [tile_chains 7]]
spread_edge_pins $north north M5 $pin_length
source $::env(PROJECT_DIR)/flow/ctc_top/port_control.tcl
