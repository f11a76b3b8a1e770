source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# CELLS
set block [ord::get_db_block]
set cells 0
set area 0.0
set slvt 0
set scan 0
set gates 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name]} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[string match SDFH* $name]} {
    incr scan
  }
  if {[string match ICG* $name]} {
    incr gates
  }
}
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "Cells %d, area %.1f um2, SLVT %.1f%%, scan flops %d, clock gates %d" \
  $cells $area [expr {100.0 * $slvt / $cells}] $scan $gates]
puts [format "Outline %.3f x %.3f um, core utilization %.1f%%" [expr {[$die dx] / double($dbu)}] \
  [expr {[$die dy] / double($dbu)}] [expr {100.0 * $area * $dbu * $dbu / ([$core dx] * double([$core dy]))}]]

# TIMING
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -format end
