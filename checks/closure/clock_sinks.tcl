# Clock pins of registers and clock gates of a top stage's database: slew and arrival at the slow corner, and each
# clock net's driver, fanout and extent. Run in an ORFS session of the stage's flow variant (checks/closure.mk).
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CLOSURE_STAGE)
load_design $stage.odb $stage.sdc
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
if {$stage eq "6_final"} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
} elseif {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(CLOSURE_OUT) w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master] && ![string match ICG* $master] && ![string match DFF* $master]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set pin [get_pins [$inst getName]/CLK]
  puts $out "SINK [[$iterm getNet] getName] [$inst getName] [get_property $pin slew_max] [get_property $pin arrival_max_rise]"
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set box [$net getTermBBox]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]"
    }
  }
  puts $out "NET [$net getName] [llength [$net getITerms]] [expr {([$box xMax] - [$box xMin]) / double($dbu)}] \
[expr {([$box yMax] - [$box yMin]) / double($dbu)}] $driver"
}
close $out
