source $::env(PROJECT_DIR)/flow/scripts/pin_util.tcl

set pin_length 0.096

# SOUTH: CHANNEL
# The B broadcast, its flags, the clock and the reset face the channel, with the clock in the middle.
set south [concat [bus_bits b_data 0 103] {b_valid b_first b_last gate_enable clk rst_n} [bus_bits b_data 104 207]]
spread_edge_pins $south south M5 $pin_length

# NORTH: OUTER EDGE
set north [concat [bus_bits out_data 0 31] out_valid [bus_bits out_data 32 63]]
spread_edge_pins $north north M5 $pin_length

# WEST: SCAN
set west {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
  if {$chain == 3} {
    lappend west scan_en
  }
}
spread_edge_pins $west west M4 $pin_length

# EAST: A SRAM
# Each A bit sits level with the SRAM's read data pin of the same index, the tile and the SRAM sharing their
# channel-side edge, so that the A wires run straight across on M4.
set sram_db [odb::dbDatabase_create]
odb::read_lef $sram_db $::env(TECH_LEF)
odb::read_lef $sram_db $::env(PLATFORM_DIR)/lef/fakeram_256x128.lef
set sram [$sram_db findMaster fakeram_256x128]
set east_tracks [edge_tracks east M4 $pin_length 0]
for {set bit 0} {$bit < 128} {incr bit} {
  set box [lindex [[lindex [[$sram findMTerm "rd_out\[$bit\]"] getMPins] 0] getGeometry] 0]
  set level [expr {([$box yMin] + [$box yMax]) / 2.0 / [[$sram_db getTech] getDbUnitsPerMicron]}]
  set track [lsearch -real -exact $east_tracks $level]
  if {$track < 0} {
    error "pins: rd_out\[$bit\] of fakeram_256x128 at $level um is not on a free M4 track of the tile"
  }
  place_edge_pin "a_data\[$bit\]" east M4 $level $pin_length
}
odb::dbDatabase_destroy $sram_db
