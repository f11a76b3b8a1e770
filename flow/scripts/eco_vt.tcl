# Closing Vt swap on the routed top, a stage of its own after the ECO round (flow/scripts/eco_close.tcl).
# It reads the round's final database and the parasitics of its final report, constrains it afresh from the
# functional-mode SDC (the port budgets' reference pin is then chosen on this tree, as sign-off chooses it), and
# swaps the logic cells of each path still short of eco_vt_setup_margin at the slow corner to their SLVT twins, and
# of each path into a tile's input pin short of eco_vt_tile_pin_margin.
# A twin has the same outline and pins (checked here), so no wire changes and no route runs: the swap needs only the
# final report and a new GDS. A swapped cell whose output then has less hold slack than eco_vt_hold_floor at any
# corner, and less than before, is swapped back. Clock-tree cells, sequential cells and macros are never swapped.
# Settings are in ECO_VT_SETTINGS; figures go to ECO_SUMMARY, one line a figure.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) $::env(ECO_IN_SDC)
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
source $::env(ECO_VT_SETTINGS)
set summary [open $::env(ECO_SUMMARY) w]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
read_sdc $::env(CTC_SDC)
set_propagated_clock [all_clocks]

proc vt_report {label} {
  global summary
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach {check min_max} {setup max hold min} {
      puts $summary "$label $corner ${check}_ps [sta::format_time [sta::worst_slack_scene $scene $min_max] 2]"
    }
  }
  puts $summary "$label slew_violations [sta::max_slew_violation_count]"
  puts $summary "$label capacitance_violations [sta::max_capacitance_violation_count]"
  flush $summary
}

# The SLVT twin of a master (NAME_ASAP7_75t_L or _R), or "" if there is none or it differs in outline or pins
proc vt_twin {master} {
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem flavour]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return ""
  }
  foreach mterm [$master getMTerms] {
    set other [$twin findMTerm [$mterm getName]]
    if {$other eq "NULL" || [vt_pin_boxes $mterm] ne [vt_pin_boxes $other]} {
      return ""
    }
  }
  if {[llength [$master getMTerms]] != [llength [$twin getMTerms]]} {
    return ""
  }
  return $twin
}

proc vt_pin_boxes {mterm} {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $boxes]
}

# Cells that may be swapped: logic cells off the clock network, neither sequential nor fixed
proc vt_candidate {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch] || [$master isSequential]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# The hold slack at a cell's outputs (ps, the worst corner)
proc vt_hold_slacks {inst} {
  set slacks {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend slacks [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slack_min]
    }
  }
  return $slacks
}

# The cells of the given paths, in path order
proc vt_path_insts {ends} {
  set insts {}
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_hierarchical]} {
        lappend insts [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      }
    }
  }
  return $insts
}

vt_report before
# The tiles' input pins: the tiles' views give their constraints as scalars, whatever the transition at the pin
set tile_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $eco_vt_tile_master" *] \
  -filter "direction == input"]
puts $summary "tile_input_pins [llength $tile_pins]"
set swapped [dict create]
set block [ord::get_db_block]
for {set pass 1} {$pass <= $eco_vt_passes} {incr pass} {
  # A search frees the paths of the one before, and a swap invalidates the timing graph that they point into, so
  # each search's cells are gathered at once, before the next search and any swap
  set ends [find_timing_paths -path_delay max -scenes slow -group_path_count $eco_vt_paths -endpoint_path_count 1 \
    -slack_max $eco_vt_setup_margin -sort_by_slack]
  set short [llength $ends]
  set insts [vt_path_insts $ends]
  # Paths into a tile's input pins count as short under the larger margin eco_vt_tile_pin_margin
  if {[llength $tile_pins] > 0} {
    set ends [find_timing_paths -path_delay max -scenes slow -to $tile_pins -group_path_count $eco_vt_paths \
      -endpoint_path_count 1 -slack_max $eco_vt_tile_pin_margin -sort_by_slack]
    incr short [llength $ends]
    lappend insts {*}[vt_path_insts $ends]
  }
  # Each cell's hold slack is read before the pass swaps any
  set todo [dict create]
  foreach inst $insts {
    if {$inst eq "NULL" || $inst eq "" || [dict exists $swapped [$inst getName]] ||
        [dict exists $todo [$inst getName]] || ![vt_candidate $inst]} {
      continue
    }
    set twin [vt_twin [$inst getMaster]]
    if {$twin ne ""} {
      dict set todo [$inst getName] [list $inst $twin [vt_hold_slacks $inst]]
    }
  }
  set added 0
  dict for {name item} $todo {
    lassign $item inst twin before
    dict set swapped $name [list [[$inst getMaster] getName] $before]
    $inst swapMaster $twin
    incr added
  }
  puts $summary "pass$pass paths_short $short"
  puts $summary "pass$pass cells_swapped $added"
  flush $summary
  if {$added == 0} {
    break
  }
}

# Hold: a swapped cell whose output now has less hold slack than the floor, and less than before, goes back
set reverted 0
dict for {name record} $swapped {
  lassign $record original before
  set inst [$block findInst $name]
  set after [vt_hold_slacks $inst]
  set worst_after [tcl::mathfunc::min {*}$after 1e9]
  set worst_before [tcl::mathfunc::min {*}$before 1e9]
  if {$worst_after < $eco_vt_hold_floor && $worst_after < $worst_before} {
    $inst swapMaster [[ord::get_db] findMaster $original]
    dict unset swapped $name
    incr reverted
  }
}
puts $summary "cells_reverted_for_hold $reverted"
puts $summary "cells_swapped [dict size $swapped]"
foreach name [lsort [dict keys $swapped]] {
  puts $summary "swapped $name [lindex [dict get $swapped $name] 0] [[[$block findInst $name] getMaster] getName]"
}
vt_report after

# A swap moves no cell and changes no wire: the placement and routes stand as the last round left them
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/5_route.sdc
close $summary
