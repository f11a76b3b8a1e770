# RAIL STACKS
source $::env(PROJECT_DIR)/flow/scripts/rail_stacks.tcl
set rail_stack {VIA23_1_3_36_36 VIA34_1_2_58_52 VIA45_1_2_58_58}
foreach net_name {VDD VSS} {
  set added [rail_stacks $net_name $rail_stack 1]
  set missing [rail_stacks $net_name $rail_stack 0]
  utl::info FLW 920 "Grid: $net_name rail stacks added $added, missing $missing."
  if {$missing > 0} {
    error "pdn_post: $missing rail stacks of $net_name still missing"
  }
}

# TILE EDGES
# The tile's M6 obstruction covers its whole outline. A global-route guide along a tile's edge let the router drop
# from M7 to M6 21 nm from it, and the spacing and end-of-line pair that followed outlived every pass of the base
# route (net9211 at g_tile[2], top-final-13 and -14). An M6 blockage in the band that the grid's halo already keeps
# free holds M6 wires off the edges; the tiles' signal pins are on M4 and M5.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(0.45 * $dbu)}]
set m6 [[ord::get_db_tech] findLayer M6]
set edges 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ctc_tile"} {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  odb::dbObstruction_create $block $m6 [expr {$x0 - $band}] [expr {$y0 - $band}] $x0 [expr {$y1 + $band}]
  odb::dbObstruction_create $block $m6 $x1 [expr {$y0 - $band}] [expr {$x1 + $band}] [expr {$y1 + $band}]
  odb::dbObstruction_create $block $m6 $x0 [expr {$y0 - $band}] $x1 $y0
  odb::dbObstruction_create $block $m6 $x0 $y1 $x1 [expr {$y1 + $band}]
  incr edges 4
}
if {$edges != 32} {
  error "pdn_post: $edges tile edges blocked, expected 32"
}
utl::info FLW 921 "Tile edges: M6 blocked within 0.45 um of $edges edges."

source $::env(PROJECT_DIR)/flow/ctc_top/pins.tcl
