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
repair_design -slew_margin 10 -cap_margin 10

# SLEW
# repair_design times nets that have extracted parasitics by wire load models and leaves long wires over the limit.
# Each signal pin still over its limit therefore gets a buffer of its own: a load pin a repeater halfway between its
# net's driver and itself, driving it alone, and a driver pin a buffer beside it that takes all its loads. Clock
# nets are left alone: a new net is timed without its wire until the final report extracts it, and repeaters on
# three clock nets of the base layout took 119 ps of wire out of the tree, so that setup repair then missed by
# 17.5 ps and hold repair stopped on RSZ-0060 at -71.5 ps.
proc eco_pin_centre {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_text [sta::redirect_string_end]
set slew_pins {}
foreach line [split $slew_text "\n"] {
  if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    if {$iterm eq "NULL" || $iterm eq ""} {
      error "eco_close: no pin $pin_name of the slew report in the block"
    }
    lappend slew_pins $iterm
  } elseif {[string match *VIOLATED* $line]} {
    error "eco_close: unparsed line of the slew report: $line"
  }
}
set repeaters 0
foreach iterm $slew_pins {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver $pin
    }
  }
  if {$driver eq ""} {
    continue
  }
  set buffer_cell BUFx12f_ASAP7_75t_L
  set name eco_slew_$repeaters
  set net_pins [get_pins [iterm_name $driver]]
  if {[$iterm isOutputSignal]} {
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [get_pins [iterm_name $load]]
      }
    }
    insert_buffer -net [get_nets -of_objects $net_pins] -load_pins $loads -buffer_cell $buffer_cell \
      -location [eco_pin_centre $iterm] -buffer_name $name -net_name ${name}_net
  } else {
    lassign [eco_pin_centre $driver] dx dy
    lassign [eco_pin_centre $iterm] lx ly
    insert_buffer -net [get_nets -of_objects $net_pins] -load_pins [get_pins [iterm_name $iterm]] \
      -buffer_cell $buffer_cell -location [list [expr {($dx + $lx) / 2.0}] [expr {($dy + $ly) / 2.0}]] \
      -buffer_name $name -net_name ${name}_net
  }
  incr repeaters
}
puts $summary "slew_pins [llength $slew_pins]"
puts $summary "slew_repeaters $repeaters"
flush $summary
repair_timing -setup -setup_margin 5 -skip_last_gasp
repair_timing -hold -hold_margin 12 -setup_margin 0 -max_buffer_percent 5

# HOLD AT THE TILES' OUTPUTS
# repair_timing left hold misses of up to 34 ps at FF on paths from a tile's output pin into the result chains,
# whose setup at SS has over 800 ps to spare: the tiles are clocked early by their insertion delay, and the
# resizer puts no buffer on a net that a block drives. Each endpoint still short of the margin gets buffers in
# front of its pin, one per 10 ps, unless its setup at SS has less than three times that to spare.
set hold_margin 12.0
set hold_step 10.0
set hold_cell BUFx2_ASAP7_75t_L
set hold_buffers 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set short {}
  foreach end [find_timing_paths -path_delay min -scenes fast -group_path_count 500 -endpoint_path_count 1 \
                 -slack_max $hold_margin -sort_by_slack] {
    set pin [get_property $end endpoint]
    if {[get_property $pin direction] eq "input"} {
      lappend short [list $pin [sta::time_sta_ui [$end slack]]]
    }
  }
  puts $summary "hold_pass$pass endpoints [llength $short]"
  if {![llength $short]} {
    break
  }
  foreach item $short {
    lassign $item pin slack
    set count [expr {int(ceil(($hold_margin - $slack) / $hold_step))}]
    set setup_end [lindex [find_timing_paths -path_delay max -scenes slow -to $pin -group_path_count 1] 0]
    if {$setup_end eq "" || [sta::time_sta_ui [$setup_end slack]] < 3 * $count * $hold_step} {
      continue
    }
    set location [eco_pin_centre [sta::sta_to_db_pin $pin]]
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      set name eco_hold_$hold_buffers
      insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell $hold_cell \
        -location $location -buffer_name $name -net_name ${name}_net
      incr hold_buffers
    }
  }
}
puts $summary "hold_buffers $hold_buffers"
eco_report repaired

# PLACEMENT
# Unchanged cells, and cells resized to a master of the same width (a Vt swap), are locked, so that only new and
# wider cells move.
set locked {}
set fresh 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set same_width 0
  if {[dict exists $before_insts $name]} {
    set old_master [[ord::get_db] findMaster [lindex [dict get $before_insts $name] 0]]
    set same_width [expr {$old_master ne "NULL" && [$old_master getWidth] == [[$inst getMaster] getWidth]}]
  }
  if {$same_width} {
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
# Every signal net, and every clock net that the ECO changed, loses its wires and is routed again from a new global
# route of the whole block. A route of the changed nets alone stopped on DRT-1231 (a pin with no access point) at
# cells and nets that the ECO had not touched (top-eco-14). An incremental global route kept the unchanged nets'
# guides and sent changed nets in the full west margin out over tile 0 (top-eco-21: net166, two pins 7 um apart,
# from 3.2 fF to 52.1 fF), so the whole block is routed again and shares the margin's tracks afresh.
set changed 0
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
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
  set net_changed [expr {$moved || ![dict exists $before_nets $name] || [dict get $before_nets $name] ne [lsort $pins]}]
  if {$net_changed} {
    incr changed
  }
  # A clock net keeps its wires unless its pins changed or moved
  if {[$net getSigType] eq "CLOCK" && !$net_changed} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts $summary "changed_nets $changed"
puts $summary "rerouted_nets $rerouted"
flush $summary
global_route -congestion_iterations 30 -verbose -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# DETOURS
# Each net's guides are measured against the box of its pins, and a net whose guides reach more than detour_limit
# (um) past that box on any side is listed. The global route's own parasitics are not read here: it leaves the
# clock nets, which keep their wires, without any.
set detour_limit 20.0
set dbu [$block getDbUnitsPerMicron]
set detours {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getGuides]] == 0} {
    continue
  }
  set pin_box {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pin_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pin_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $pin_box] < 2} {
    continue
  }
  set pin_x1 [tcl::mathfunc::min {*}[lmap box $pin_box {lindex $box 0}]]
  set pin_y1 [tcl::mathfunc::min {*}[lmap box $pin_box {lindex $box 1}]]
  set pin_x2 [tcl::mathfunc::max {*}[lmap box $pin_box {lindex $box 2}]]
  set pin_y2 [tcl::mathfunc::max {*}[lmap box $pin_box {lindex $box 3}]]
  set reach 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set reach [tcl::mathfunc::max $reach [expr {$pin_x1 - [$box xMin]}] [expr {[$box xMax] - $pin_x2}] \
      [expr {$pin_y1 - [$box yMin]}] [expr {[$box yMax] - $pin_y2}]]
  }
  set reach [expr {$reach / double($dbu)}]
  if {$reach > $detour_limit} {
    lappend detours [list [$net getName] $reach]
  }
}
set detours [lsort -real -decreasing -index 1 $detours]
puts $summary "detoured_nets [llength $detours]"
foreach item [lrange $detours 0 9] {
  puts $summary "detour [lindex $item 0] [format %.1f [lindex $item 1]]"
}

set report $::env(REPORTS_DIR)/eco_drc.rpt
detailed_route -output_drc $report -output_maze $::env(RESULTS_DIR)/eco_maze.log -droute_end_iter 64 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts $summary "route_violations $violations"
flush $summary

# MARKERS
# The M6 blockages along the tiles' edges (flow/ctc_top/pdn_post.tcl) are routing aids and no part of the layout:
# the nearest drawn M6 is the tile's own, at least 0.45 um further in. A marker between a wire and such a blockage
# alone is therefore written to a report of its own and left, and the blockages are removed before the database is
# written, so that sign-off's routing check judges the drawn wires against the tiles' own obstructions. The router
# kept one such marker through all its passes in every ECO round (net11237, a via from M7 whose M6 end lies 67 nm
# from tile 0's west blockage, top-eco-16 to -18), and keeping vias out of strips beside the blockages left six to
# nineteen markers of other kinds (top-eco-19 and -20). Every other marker's nets are routed once more on their
# guides, and a marker left after that stops the round.
set m6_blockages {}
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
    lappend m6_blockages $obstruction
  }
}
if {[llength $m6_blockages] != 32} {
  error "eco_close: [llength $m6_blockages] M6 blockages along the tiles' edges, expected 32"
}

# Reads a marker report and returns the nets of the markers that are not against a blockage alone, writing those
# that are to blockage_report
proc eco_read_markers {report blockage_report} {
  global block m6_blockages
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round(0.1 * $dbu)}]
  set marked [dict create]
  set other 0
  set beside 0
  set handle [open $report]
  set out [open $blockage_report w]
  set lines {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^violation type:} $line]} {
      set lines [list $line]
      continue
    }
    lappend lines $line
    if {![regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> \
            x1 y1 x2 y2 layer_name]} {
      continue
    }
    set sources [lindex [regexp -inline {^\s*srcs:(.*)$} [lindex $lines 1]] 1]
    set nets {}
    set others 0
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.+)$} $source -> net_name]} {
        lappend nets $net_name
      } elseif {$source ne "obstruction:"} {
        incr others
      }
    }
    set against_blockage 0
    if {$layer_name eq "M6" && [string match *obstruction:* $sources] && $others == 0} {
      foreach obstruction $m6_blockages {
        set box [$obstruction getBBox]
        if {[$box xMin] - $reach <= round($x2 * $dbu) && [$box xMax] + $reach >= round($x1 * $dbu) &&
            [$box yMin] - $reach <= round($y2 * $dbu) && [$box yMax] + $reach >= round($y1 * $dbu)} {
          set against_blockage 1
        }
      }
    }
    if {$against_blockage} {
      puts $out [join $lines "\n"]
      incr beside
      continue
    }
    incr other
    foreach net_name $nets {
      set net [$block findNet [string map {\\ {}} $net_name]]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set marked $net_name $net
      }
    }
  }
  close $handle
  close $out
  return [list $beside $other [dict values $marked]]
}

set blockage_report $::env(REPORTS_DIR)/eco_drc_blockages.rpt
if {$violations == 0 && ![file exists $report]} {
  close [open $report w]
}
lassign [eco_read_markers $report $blockage_report] beside other marked
if {$beside + $other != $violations} {
  error "eco_close: $violations routing violations, [expr {$beside + $other}] markers read from $report"
}
puts $summary "blockage_markers $beside"
puts $summary "other_markers $other"
if {$other != 0} {
  puts $summary "marker_nets [llength $marked]"
  foreach net $marked {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  file rename -force $report $report.1
  detailed_route -output_drc $report -output_maze $::env(RESULTS_DIR)/eco_maze.log -droute_end_iter 64 -verbose 1
  set violations [drt::detailed_route_num_drvs]
  lassign [eco_read_markers $report $blockage_report] beside other marked
  if {$beside + $other != $violations} {
    error "eco_close: $violations routing violations, [expr {$beside + $other}] markers read from $report"
  }
  puts $summary "retry_blockage_markers $beside"
  puts $summary "retry_other_markers $other"
}
flush $summary
if {$other != 0} {
  orfs_write_db $::env(RESULTS_DIR)/6_0_eco_violations.odb
  error "eco_close: $other routing markers, database in 6_0_eco_violations.odb"
}
foreach obstruction $m6_blockages {
  odb::dbObstruction_destroy $obstruction
}

# FINISH
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/5_route.sdc
close $summary
