# RESET AND LOAD PORT CONTROL
# ld_ready has 376 ps after the clock for the in-reset decode, its gate and the pin, the shortest of the port gates
# (res_valid has 611). The placer pulled the reset registers and the gate's inputs to the south margin, 230 um from
# the pin, and a fence around them kept global placement from converging. They are therefore seeded beside
# ld_ready and held there through global placement only (post_global_place.tcl releases them). res_valid's own
# decode then crosses the die inside its larger budget.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set patterns {u_clk_reset.* u_load_port.u_port_decode/* u_load_port.ready_reg u_load_port.pin_valid_reg
  u_load_port.pin_taken_reg}

set ::port_control {}
foreach inst [$block getInsts] {
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      lappend ::port_control [$inst getName]
      break
    }
  }
}
if {[llength $::port_control] < 12} {
  error "port_control: only [llength $::port_control] instances matched the reset and load port control"
}

# Five to a row, 1.5 um apart, on rows from the one at the pin upwards
set pin [[$block findBTerm ld_ready] getBBox]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set first_row [expr {([$pin yMin] - [$core yMin]) / $row_height}]
set index 0
foreach name $::port_control {
  set inst [$block findInst $name]
  set x [expr {[$core xMin] + round((1.0 + 1.5 * ($index % 5)) * $dbu)}]
  set y [expr {[$core yMin] + ($first_row + $index / 5) * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr index
}
utl::info FLW 911 "Port control: [llength $::port_control] instances seeded beside ld_ready."
