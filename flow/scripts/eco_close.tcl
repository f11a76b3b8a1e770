# The closing ECO of the top: one round on the routed database that mends the last misses and routes the signal nets
# again on their guides. It writes 6_1_fill.odb of its own flow variant, from which ORFS's final report and GDS run
# unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) $::env(ECO_IN_SDC)

# The flow leaves scan_en free so that shift paths get hold repair, and its SDC then times scan_en as a clk input
# into the cfg_clk domain. Sign-off's modes hold scan_en constant, so the ECO reads the functional SDC.
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
read_sdc $::env(CTC_SDC)
set_propagated_clock [all_clocks]

set summary [open $::env(ECO_SUMMARY) w]
proc eco_report {label} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach {check min_max} {setup max hold min} {
      puts $::summary "$label $corner ${check}_ps [sta::format_time [sta::worst_slack_scene $scene $min_max] 2]"
    }
  }
  puts $::summary "$label slew_violations [sta::max_slew_violation_count]"
  puts $::summary "$label capacitance_violations [sta::max_capacitance_violation_count]"
  puts $::summary "$label instances [llength [[ord::get_db_block] getInsts]]"
  flush $::summary
}
eco_report routed

# SNAPSHOT
# Each instance's master, place and orientation, and each net's pins, so that the cells and nets that the repairs
# touch can be found afterwards
proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc inst_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set block [ord::get_db_block]
set before_insts [dict create]
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [inst_state $inst]
}
set before_nets [dict create]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [iterm_name $iterm]
  }
  dict set before_nets [$net getName] [lsort $pins]
}

# REPAIRS
# Unchanged nets keep their extracted parasitics, and a net that a repair makes or changes is timed without its wire
# until the final report extracts the layout again, so the margins allow for that.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -skip_last_gasp
repair_timing -hold -hold_margin 12 -setup_margin 0 -max_buffer_percent 5
eco_report repaired

# PLACEMENT
# Unchanged cells are locked, so that only new and resized ones move.
set locked {}
set fresh 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name] && [lindex [dict get $before_insts $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr fresh
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts $summary "cells_placed $fresh"

# ROUTE
# Every signal net loses its wires and is routed again on the incremental global route's guides. A route of the
# changed nets alone stopped on DRT-1231 (a pin with no access point) at cells and nets that the ECO had not touched
# (top-eco-14), and routing every net from its guides has routed clean in each ECO round since.
set changed 0
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set pins {}
  set moved 0
  foreach iterm [$net getITerms] {
    lappend pins [iterm_name $iterm]
    set inst [$iterm getInst]
    if {![dict exists $before_insts [$inst getName]] || [dict get $before_insts [$inst getName]] ne [inst_state $inst]} {
      set moved 1
    }
  }
  set name [$net getName]
  if {$moved || ![dict exists $before_nets $name] || [dict get $before_nets $name] ne [lsort $pins]} {
    incr changed
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts $summary "changed_nets $changed"
puts $summary "rerouted_nets $rerouted"
flush $summary
global_route -end_incremental
set report $::env(REPORTS_DIR)/eco_drc.rpt
detailed_route -output_drc $report -output_maze $::env(RESULTS_DIR)/eco_maze.log -droute_end_iter 64 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts $summary "route_violations $violations"
flush $summary

# Nets that a marker names are routed once more on their guides
if {$violations != 0} {
  set marked [dict create]
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![regexp {^net:(.+)$} $source -> net_name]} {
        continue
      }
      set net [$block findNet [string map {\\ {}} $net_name]]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set marked $net_name $net
      }
    }
  }
  close $handle
  set marked [dict values $marked]
  puts $summary "marker_nets [llength $marked]"
  foreach net $marked {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  file rename -force $report $report.1
  detailed_route -output_drc $report -output_maze $::env(RESULTS_DIR)/eco_maze.log -droute_end_iter 64 -verbose 1
  set violations [drt::detailed_route_num_drvs]
  puts $summary "retry_route_violations $violations"
  flush $summary
}
if {$violations != 0} {
  orfs_write_db $::env(RESULTS_DIR)/6_0_eco_violations.odb
  error "eco_close: $violations routing violations, database in 6_0_eco_violations.odb"
}

# FINISH
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/5_route.sdc
close $summary
