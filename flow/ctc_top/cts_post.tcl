# SRAM CLOCK PINS
# Each SRAM clock pin joins the register tree at the buffer output whose arrival at the slow corner best matches
# the registers' mean arrival, counting 2 ps for each um of distance and then measured on the pin (below), so that
# its data meet the registers as theirs do. The tiles' clock pins are left to the trunk (clock_trunk.tcl), which taps them early by the tile's
# insertion delay, read from its slow view.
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
if {![regexp $pattern $text -> ::tile_insertion]} {
  error "cts_post: no clock insertion delay in ctc_tile_slow.lib"
}

# The net at the head of a run of buffers: the clock pin's net, or a clock gate's output. A tap may only serve a
# sink whose branch has the same head, or the sink would change clock gate.
proc clock_head {net} {
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {} || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Taps: every clock buffer output of the tree, with the head of its branch
proc clock_taps {} {
  set block [ord::get_db_block]
  set taps {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    set box [$inst getBBox]
    set net [[$inst findITerm [get_property $output lib_pin_name]] getNet]
    lappend taps [list $net [get_property $output arrival_max_rise] [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}] [clock_head $net]]
  }
  if {[llength $taps] == 0} {
    error "cts_post: the clock tree has no buffers to tap"
  }
  return $taps
}
set taps [clock_taps]
set clock_port_net [[$block findBTerm clk] getNet]

# LATE LEAVES
# The tree builder reaches a few small clusters far from the die's centre through long branches that its own
# repair then buffers again, up to 140 ps after the registers' mean. Each leaf buffer whose registers arrive more
# than 30 ps after the mean moves to the tap that brings them nearest it, and the buffers it leaves without a
# load are removed.
proc leaf_sinks_arrival {net} {
  set total 0.0
  set count 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && ([string match SDF* $master] || [string match ICG* $master])} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : {}}]
}

proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return
    }
    set upstream [$input getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf* [$inst getName]]} {
    continue
  }
  set sinks [leaf_sinks_arrival [[$inst findITerm Y] getNet]]
  if {$sinks eq {} || $sinks <= $mean + 30} {
    continue
  }
  set input_arrival [get_property [get_pins [$inst getName]/A] arrival_max_rise]
  set target [expr {$mean - ($sinks - $input_arrival)}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set old [[$inst findITerm A] getNet]
  set head [clock_head $old]
  set best {}
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y tap_head
    if {$net eq [[$inst findITerm Y] getNet] || $net eq $old || $tap_head ne $head} {
      continue
    }
    set cost [expr {abs($arrival - $target) + 2.0 * (abs($tap_x - $x) + abs($tap_y - $y)) / $dbu}]
    if {$best eq {} || $cost < [lindex $best 1]} {
      set best [list $net $cost $arrival]
    }
  }
  if {$best eq {}} {
    continue
  }
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect [lindex $best 0]
  remove_unloaded $old
  incr moved
  utl::info FLW 913 [format "Clock: %s moved to %s, registers at %.0f ps for %.0f." [$inst getName] \
    [[lindex $best 0] getName] $sinks $mean]
}
utl::info FLW 914 "Clock: $moved late leaves moved."
estimate_parasitics -placement
set taps [clock_taps]

# A tap's own arrival leaves out the wire to the SRAM's pin and the pin's 25 fF, which a cost of 2 ps a um
# underestimated: after a placement that differed only by the repairs of the level's transition limit, the A SRAMs
# of tiles 6 and 7 shared a leaf at 425 ps and were clocked at 692 ps (161 ps of wire at FF), 211 ps after their
# write data registers at FF, and hold repair after the tree stopped at its buffer limit (RSZ-0060, -178 ps left).
# Measured on the pin alone, the chosen leaves then came late by up to 119 ps, and their own registers with them.
# So each SRAM clock pin gets a buffer of its own just outside the macro, and the candidate taps of lowest cost
# (counting the buffer's delay) are each tried on that buffer; the one whose measured arrival at the pin is nearest
# the mean is kept.
set sram_clock_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set sram_buffer_delay 25.0
set sram_tries 6
set sram_close 15.0
set sram_index 0
foreach entry $::macro_clock_pins {
  lassign $entry name
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] eq "ctc_tile"} {
    continue
  }
  set target $mean
  set box [[$inst findITerm clk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set macro [$inst getBBox]
  if {$x - [$macro xMin] < [$macro xMax] - $x} {
    set buffer_x [expr {[$macro xMin] / double($dbu) - 2.0}]
  } else {
    set buffer_x [expr {[$macro xMax] / double($dbu) + 1.0}]
  }
  set buffer [odb::dbInst_create $block $sram_clock_master clkbuf_sram_$sram_index]
  $buffer setLocation [expr {round($buffer_x * $dbu)}] $y
  $buffer setPlacementStatus PLACED
  set buffer_net [odb::dbNet_create $block clknet_sram_$sram_index]
  $buffer_net setSigType CLOCK
  [$buffer findITerm Y] connect $buffer_net
  [$inst findITerm clk] connect $buffer_net
  incr sram_index
  set bx [expr {round($buffer_x * $dbu)}]
  set candidates {}
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y tap_head
    if {$tap_head ne $clock_port_net} {
      continue
    }
    set cost [expr {abs($arrival + $sram_buffer_delay - $target) + 2.0 * (abs($tap_x - $bx) + abs($tap_y - $y)) / $dbu}]
    lappend candidates [list $net $cost]
  }
  if {[llength $candidates] == 0} {
    error "cts_post: no tap on the clock port's branch for $name"
  }
  set input [$buffer findITerm A]
  set best {}
  foreach candidate [lrange [lsort -real -index 1 $candidates] 0 [expr {$sram_tries - 1}]] {
    set net [lindex $candidate 0]
    $input connect $net
    estimate_parasitics -placement
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    if {$arrival eq ""} {
      error "cts_post: no clock arrival at $name/clk"
    }
    $input disconnect
    if {$best eq {} || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
      set best [list $net $arrival]
    }
    if {abs($arrival - $target) <= $sram_close} {
      break
    }
  }
  $input connect [lindex $best 0]
  estimate_parasitics -placement
  utl::info FLW 908 [format "Clock: %s on %s through %s, arrival %.0f ps for %.0f." $name \
    [[lindex $best 0] getName] [$buffer getName] [lindex $best 1] $target]
}
foreach entry $::macro_clock_pins {
  lassign $entry name
  if {[[[$block findInst $name] getMaster] getName] ne "ctc_tile"} {
    utl::info FLW 915 [format "Clock: %s at %.0f ps once every SRAM is tapped." $name \
      [get_property [get_pins $name/clk] arrival_max_rise]]
  }
}

source $::env(PROJECT_DIR)/flow/ctc_top/clock_trunk.tcl
source $::env(PROJECT_DIR)/flow/scripts/post_cts.tcl
