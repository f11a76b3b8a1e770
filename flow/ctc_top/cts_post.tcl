# MACRO CLOCK PINS
# Each macro clock pin joins the register tree at the buffer output whose arrival at the slow corner best matches
# its target, counting 2 ps for each um of distance. An SRAM's target is the registers' mean arrival, so that its
# data meet the registers as theirs do. A tile's registers sit behind its own root gate and tree, so its clock
# pin is tapped early by the tile's insertion delay, read from its slow view.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source /opt/signoff/sdc.tcl
set mean [mean_clock_arrival clk slow]

set view [open $::env(TILE_VIEWS)/ctc_tile_slow.lib]
set text [read $view]
close $view
set pattern {pin\("clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)}
if {![regexp $pattern $text -> insertion]} {
  error "cts_post: no clock insertion delay in ctc_tile_slow.lib"
}

# Taps: every clock buffer output of the tree
set taps {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set box [$inst getBBox]
  lappend taps [list [[$inst findITerm [get_property $output lib_pin_name]] getNet] \
    [get_property $output arrival_max_rise] [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $taps] == 0} {
  error "cts_post: the clock tree has no buffers to tap"
}

foreach entry $::macro_clock_pins {
  lassign $entry name
  set inst [$block findInst $name]
  set target [expr {[[$inst getMaster] getName] eq "ctc_tile" ? $mean - $insertion : $mean}]
  set box [[$inst findITerm clk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    set cost [expr {abs($arrival - $target) + 2.0 * (abs($tap_x - $x) + abs($tap_y - $y)) / $dbu}]
    if {$best eq {} || $cost < [lindex $best 1]} {
      set best [list $net $cost $arrival]
    }
  }
  [$inst findITerm clk] connect [lindex $best 0]
  utl::info FLW 908 [format "Clock: %s on %s, arrival %.0f ps for %.0f." $name [[lindex $best 0] getName] \
    [lindex $best 2] $target]
}

source $::env(PROJECT_DIR)/flow/scripts/post_cts.tcl
