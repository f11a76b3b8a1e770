# The tree builder leaves leaf wires of up to 80 um behind a few gates, over the clock slew bar, and balances
# the clock gates' branches against the free registers only coarsely: whole gated groups came 100 ps early or 60 to
# 140 ps late at the slow corner (top-final-14). Both are mended here, on placement parasitics, before cts_post.tcl
# taps the SRAMs, builds the tiles' trunk and repairs timing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source /opt/signoff/sdc.tcl

set ::slew_target 40.0
set ::cluster_radius 10.0
set ::cluster_size 12
set ::copy_step 40.0
set ::copy_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set ::gate_tolerance 25.0
set ::gate_tries 4
set ::port_net [[$block findBTerm clk] getNet]

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_clock_sink {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  return [expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && \
    ([string match SDF* $master] || [string match DFF* $master] || [string match ICG* $master])}]
}

# The net at the head of a run of buffers: a clock pin's net or a clock gate's output
proc branch_head {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Register and gate clock pins below a net, through buffers only
proc branch_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[is_clock_sink $iterm]} {
      lappend sinks $iterm
    } elseif {[$iterm isOutputSignal] || [$iterm isInputSignal] == 0} {
      continue
    } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend sinks {*}[branch_sinks [$output getNet]]
      }
    }
  }
  return $sinks
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [get_property [get_pins [pin_name $iterm]] arrival_max_rise]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# CLOCK SLEW
# Register and gate sinks of a slow net are clustered (within twice the radius of the farthest one left). The
# cluster nearest the driver stays on the net, and every other one gets a run of repeaters from the driver, one at
# most copy_step apart, the last at its centre. Buffers on the net, such as an SRAM's, stay where they are.
# The repeaters are named clkrep, not clkbuf, so that cts_post.tcl never takes one as a tap: a leaf moved onto a
# repeater below itself would close a loop.
proc slow_clock_nets {} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[is_clock_sink $iterm] && [$iterm getNet] ne "NULL"} {
        set slew [get_property [get_pins [pin_name $iterm]] slew_max]
        if {$slew > $::slew_target} {
          dict set nets [[$iterm getNet] getName] 1
        }
      }
    }
  }
  return [dict keys $nets]
}

proc clock_repeater {name x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block $::copy_master $name]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $output
}

# A gate's output alone is too weak for a cluster, which gets a buffer of its own.
proc is_buffer_driven {net} {
  set driver [net_driver $net]
  return [expr {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]}]
}

proc split_clock_net {net index} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    error "cts_balance: clock net [$net getName] has no driver"
  }
  lassign [iterm_centre $driver] dx dy
  set todo {}
  foreach iterm [$net getITerms] {
    if {[is_clock_sink $iterm]} {
      lassign [iterm_centre $iterm] x y
      lappend todo [list $iterm $x $y [expr {abs($x - $dx) + abs($y - $dy)}]]
    }
  }
  set todo [lsort -real -decreasing -index 3 $todo]
  set clusters {}
  while {[llength $todo] > 0} {
    lassign [lindex $todo 0] seed sx sy
    set members {}
    set rest {}
    set cx 0.0
    set cy 0.0
    foreach item $todo {
      lassign $item iterm x y
      if {abs($x - $sx) + abs($y - $sy) <= 2 * $::cluster_radius && [llength $members] < $::cluster_size} {
        lappend members $iterm
        set cx [expr {$cx + $x}]
        set cy [expr {$cy + $y}]
      } else {
        lappend rest $item
      }
    }
    set cx [expr {$cx / [llength $members]}]
    set cy [expr {$cy / [llength $members]}]
    lappend clusters [list [expr {abs($cx - $dx) + abs($cy - $dy)}] $cx $cy $members]
    set todo $rest
  }
  set clusters [lsort -real -index 0 $clusters]
  if {[lindex $clusters 0 0] <= 2 * $::cluster_radius && ([llength $clusters] > 1 || [is_buffer_driven $net])} {
    set clusters [lrange $clusters 1 end]
  }

  set added 0
  foreach cluster $clusters {
    lassign $cluster distance cx cy members
    set stages [expr {max(1, int(ceil($distance / $::copy_step)))}]
    set input $net
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set x [expr {$dx + ($cx - $dx) * $stage / double($stages)}]
      set y [expr {$dy + ($cy - $dy) * $stage / double($stages)}]
      set input [clock_repeater clkrep_${index}_$added $x $y $input]
      incr added
    }
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $input
    }
  }
  return $added
}

proc repair_clock_slew {pass} {
  set added 0
  set nets [slow_clock_nets]
  set block [ord::get_db_block]
  set index 0
  foreach name $nets {
    incr added [split_clock_net [$block findNet $name] ${pass}_$index]
    incr index
  }
  estimate_parasitics -placement
  utl::info FLW 922 "Clock slew, pass $pass: [llength $nets] nets over $::slew_target ps, $added buffers added."
  return $added
}

for {set pass 0} {$pass < 3 && [repair_clock_slew $pass] > 0} {incr pass} {}

# CLOCK GATES
# Each gate of clk whose registers' mean arrival is off the mean of all by more than the tolerance moves to the
# free branch's tap that brings them nearest it. A few of the best-ranked taps are each measured, since the ranking
# counts the wire only at 2 ps a um and a tap on a trunk net also delays the registers below it; the one that
# leaves the least mean deviation over every register of clk is kept.
proc clock_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set next [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set next [[$inst findITerm GCLK] getNet]
    } else {
      if {[is_clock_sink $iterm]} {
        lappend pins [get_pins [pin_name $iterm]]
      }
      continue
    }
    if {$next ne "NULL"} {
      lappend pins {*}[clock_registers $next]
    }
  }
  return $pins
}

proc deviation {pins} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set total 0.0
  foreach arrival $arrivals {
    set total [expr {$total + abs($arrival - $mean)}]
  }
  return [expr {$total / [llength $arrivals]}]
}

proc free_taps {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL" || [branch_head [$output getNet]] ne $::port_net} {
      continue
    }
    lappend taps [list [$output getNet] [get_property [get_pins [$inst getName]/Y] arrival_max_rise] \
      {*}[iterm_centre $output]]
  }
  return $taps
}

# A buffer left without a load goes, and so does any run of buffers above it
proc remove_unloaded_buffers {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return
    }
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

set all_registers [clock_registers $::port_net]
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  set gated [[$inst findITerm GCLK] getNet]
  if {[$clock getNet] eq "NULL" || $gated eq "NULL" || [branch_head [$clock getNet]] ne $::port_net} {
    continue
  }
  set registers [branch_sinks $gated]
  if {[llength $registers] == 0} {
    continue
  }
  set mean [mean_clock_arrival clk slow]
  set offset [expr {[mean_arrival $registers] - $mean}]
  if {abs($offset) <= $::gate_tolerance} {
    continue
  }
  set target [expr {[get_property [get_pins [pin_name $clock]] arrival_max_rise] - $offset}]
  lassign [iterm_centre $clock] gx gy
  set ranked {}
  foreach tap [free_taps] {
    lassign $tap net arrival x y
    lappend ranked [list $net [expr {abs($arrival - $target) + 2.0 * (abs($x - $gx) + abs($y - $gy))}]]
  }
  set original [$clock getNet]
  set before [deviation $all_registers]
  set best [list $original $before]
  foreach candidate [lrange [lsort -real -index 1 $ranked] 0 [expr {$::gate_tries - 1}]] {
    $clock disconnect
    $clock connect [lindex $candidate 0]
    estimate_parasitics -placement
    set trial [deviation $all_registers]
    if {$trial < [lindex $best 1]} {
      set best [list [lindex $candidate 0] $trial]
    }
  }
  $clock disconnect
  $clock connect [lindex $best 0]
  estimate_parasitics -placement
  if {[lindex $best 0] ne $original} {
    remove_unloaded_buffers $original
    estimate_parasitics -placement
    incr moved
  }
  utl::info FLW 923 [format "Clock gate %s: %d registers at %+.0f ps from the mean, now %+.0f on %s; deviation %.1f to %.1f ps." \
    [$inst getName] [llength $registers] $offset [expr {[mean_arrival $registers] - [mean_clock_arrival clk slow]}] \
    [[lindex $best 0] getName] $before [lindex $best 1]]
}
utl::info FLW 924 "Clock gates: $moved moved."

for {set pass 3} {$pass < 6 && [repair_clock_slew $pass] > 0} {incr pass} {}

source $::env(PROJECT_DIR)/flow/ctc_top/cts_post.tcl

# The SRAMs' and late leaves' moves in cts_post.tcl lengthen a few nets again. Their repeaters are legalised here,
# and the hold misses that they leave are repaired at global route.
for {set pass 6} {$pass < 9 && [repair_clock_slew $pass] > 0} {incr pass} {}
detailed_placement
check_placement -verbose
