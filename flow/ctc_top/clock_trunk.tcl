# CLOCK TRUNK
# A tile's registers sit behind its own root gate and tree, so its clock pin must see the clock earlier than the
# top's registers by the tile's insertion delay. The register tree has no early enough tap at the west and east
# ends, so the tiles get a trunk of their own: a repeated run from the clk pin down to the channel, and from there
# one repeated run along the channel to each tile column, whose last buffer drives the clock pins of both tiles
# that face it. Unbuffered, 190 um of clock wire costs about 70 ps, so repeaters stand every 80 um.
# Even so the outer columns need about 220 ps at the slow corner, so the register tree must start late enough:
# delay buffers go between the clk pin and the register tree until the latest tile meets its target, and pad
# buffers at the start of the other columns' runs then bring their tiles up to it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set repeater_step 80.0
set trunk_tolerance 6.0

proc trunk_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# A straight run of repeaters from one point to another, ending in a buffer at the far point
proc trunk_run {name master x0 y0 x1 y1 step input_net} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {max(1, int(ceil($length / $step)))}]
  set net $input_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$x0 + ($x1 - $x0) * $stage / double($stages)}]
    set y [expr {$y0 + ($y1 - $y0) * $stage / double($stages)}]
    set net [trunk_buffer ${name}_$stage $master $x $y $net]
  }
  return $net
}

proc pin_centre {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Tile columns, keyed by the x of their clock pins
set columns [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ctc_tile"} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {[$iterm getNet] ne "NULL"} {
    error "clock_trunk: [$inst getName] clk is already connected"
  }
  lassign [pin_centre $iterm] x y
  dict lappend columns [expr {round($x)}] [list $inst $x $y]
}
if {[dict size $columns] != 4} {
  error "clock_trunk: expected four tile columns, found [dict size $columns]"
}

# The channel between the rows is midway between the two rows' clock pins.
set channel_y 0.0
set pins 0
dict for {key tiles} $columns {
  foreach tile $tiles {
    set channel_y [expr {$channel_y + [lindex $tile 2]}]
    incr pins
  }
}
set channel_y [expr {$channel_y / $pins}]

set port [$block findBTerm clk]
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {[$port_box yMin] / double($dbu)}]

set root_net [trunk_buffer clock_trunk_root $trunk_master $port_x [expr {$port_y - 2.0}] [$port getNet]]
set centre_net [trunk_run clock_trunk_down $trunk_master $port_x [expr {$port_y - 2.0}] $port_x $channel_y \
  $repeater_step $root_net]

set column_runs {}
dict for {key tiles} $columns {
  set x [lindex $tiles 0 1]
  set name clock_trunk_column_$key
  set net [trunk_run $name $trunk_master $port_x $channel_y $x $channel_y $repeater_step $centre_net]
  foreach tile $tiles {
    [[lindex $tile 0] findITerm clk] connect $net
  }
  lappend column_runs [list $key [$block findInst ${name}_1] $tiles]
}

# TREE DELAY
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
estimate_parasitics -placement

proc tile_arrival {tile} {
  return [get_property [get_pins [[lindex $tile 0] getName]/clk] arrival_max_rise]
}

proc trunk_lateness {column_runs} {
  set target [expr {[mean_clock_arrival clk slow] - $::tile_insertion}]
  set late -1e9
  foreach column $column_runs {
    set late [expr {max($late, [tile_arrival [lindex $column 2 0]] - $target)}]
  }
  return $late
}

# The register tree hangs from the clk pin beside the trunk's root.
set tree_loads {}
foreach iterm [[$port getNet] getITerms] {
  if {[[$iterm getInst] getName] ne "clock_trunk_root"} {
    lappend tree_loads $iterm
  }
}
for {set stage 0} {$stage < 12 && [trunk_lateness $column_runs] > $trunk_tolerance} {incr stage} {
  set delay [odb::dbInst_create $block $trunk_master clock_trunk_delay_$stage]
  $delay setLocation [expr {round($port_x * $dbu)}] [expr {round(($port_y - 4.0) * $dbu)}]
  $delay setPlacementStatus PLACED
  set source [[lindex $tree_loads 0] getNet]
  set net [odb::dbNet_create $block clock_trunk_delay_${stage}_clk]
  $net setSigType CLOCK
  foreach iterm $tree_loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$delay findITerm A] connect $source
  [$delay findITerm Y] connect $net
  set tree_loads [list [$delay findITerm A]]
  estimate_parasitics -placement
}

# PADS
set target [expr {[mean_clock_arrival clk slow] - $::tile_insertion}]
for {set round 0} {$round < 16} {incr round} {
  set added 0
  foreach column $column_runs {
    lassign $column key first tiles
    set arrival [tile_arrival [lindex $tiles 0]]
    if {$arrival >= $target - $trunk_tolerance} {
      continue
    }
    set input [[$first findITerm A] getNet]
    [$first findITerm A] disconnect
    set location [$first getLocation]
    set net [trunk_buffer clock_trunk_pad_${key}_$round $pad_master [expr {[lindex $location 0] / double($dbu)}] \
      [expr {[lindex $location 1] / double($dbu)}] $input]
    [$first findITerm A] connect $net
    incr added
  }
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}

foreach column $column_runs {
  foreach tile [lindex $column 2] {
    set arrival [tile_arrival $tile]
    utl::info FLW 909 [format "Clock trunk: %s clk at %.0f ps for %.0f." [[lindex $tile 0] getName] $arrival $target]
    if {$arrival > $target + 3 * $trunk_tolerance} {
      utl::warn FLW 910 [format "Clock trunk: %s clk is %.0f ps late." [[lindex $tile 0] getName] [expr {$arrival - $target}]]
    }
  }
}
