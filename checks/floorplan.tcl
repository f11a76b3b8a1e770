# TARGETS
# The aspect bounds are ours. The tile is square to within a row until it reaches TILE_MAX_HEIGHT and then grows in
# width only, here by a tenth at most. The top is sized at half its width, which track rounding moves far less than 5%.
set utilization_tolerance 1.0                     ;# percentage points, see the utilization check
set tile_height_limit 84.0                        ;# um, the 256x128 SRAM beside the tile
set tile_aspect_limit 1.10
set tile_signal_layer_limit M6
set tile_supply_pin_layer M6
set tile_count 8
set tile_chain_count 8
set top_aspect 2.0
set top_aspect_tolerance 0.05                     ;# fraction of top_aspect
set top_signal_layer_limit M7
set top_mesh_layers {M8 M9}
set top_chain_count 72
set chain_flop_limit 500
set channel_limit 12.0                            ;# um
set tile_pin_edges {b_* south gate_enable south rst_n south clk south a_data* east out_* north}
set top_pin_edges {ld_* west res_* east csr_* south cfg_clk south}
set row_orients {R0 MY R0 MY MX R180 MX R180}    ;# tile t and A SRAM t, tiles 0 to 3 in the upper row

set repeaters {}
set passed 0
set failed 0

source [file join [file dirname [info script]] layout_common.tcl]

# HELPERS
# Checks of the stitched chains
proc chain_check {name body} {
  if {$::placed} {
    check $name $body
  } else {
    check $name {list 0 "not checked without the placed database"}
  }
}

proc setting {name} {
  if {![dict exists $::settings $name] || [dict get $::settings $name] eq ""} {
    error "setting $name is not set in $::env(CHECK_CONFIG)"
  }
  return [dict get $::settings $name]
}

proc routing_level {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    error "$name is not a routing layer"
  }
  return [$layer getRoutingLevel]
}

# Die edges of a pin
proc pin_edge {bterm} {
  set die [$::block getDieArea]
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == [$die xMin]} {
        lappend edges west
      } elseif {[$box xMax] == [$die xMax]} {
        lappend edges east
      } elseif {[$box yMin] == [$die yMin]} {
        lappend edges south
      } elseif {[$box yMax] == [$die yMax]} {
        lappend edges north
      } else {
        lappend edges inside
      }
    }
  }
  return [lsort -unique $edges]
}

# Pins off their edges
proc misplaced_pins {rules {every 1}} {
  set wrong {}
  set held 0
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set expected {}
    foreach {pattern edge} $rules {
      if {[string match $pattern $name]} {
        set expected $edge
        break
      }
    }
    if {$expected eq ""} {
      if {$every} {
        lappend wrong "$name has no edge"
      }
      continue
    }
    incr held
    set edge [pin_edge $bterm]
    if {$edge ne $expected} {
      lappend wrong "$name [expr {$edge eq {} ? {unplaced} : $edge}] not $expected"
    }
  }
  return [list $held $wrong]
}

# Macro by kind and index
proc macro {key} {
  if {![dict exists $::macros $key]} {
    error "no macro $key"
  }
  return [dict get $::macros $key]
}

# Macro edges nearest its pins
proc facing_edge {inst pattern} {
  set box [$inst getBBox]
  set edges {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || ![string match $pattern [$mterm getName]]} {
      continue
    }
    set pin [$iterm getBBox]
    set distances [list [expr {[$pin xMin] - [$box xMin]}] west [expr {[$box xMax] - [$pin xMax]}] east \
      [expr {[$pin yMin] - [$box yMin]}] south [expr {[$box yMax] - [$pin yMax]}] north]
    lappend edges [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
  }
  return [lsort -unique $edges]
}

# Buffers and inverters
proc is_repeater {master} {
  if {[dict exists $::repeaters $master]} {
    return [dict get $::repeaters $master]
  }
  if {[$master isBlock] || [$master isSequential]} {
    dict set ::repeaters $master 0
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
    }
  }
  dict set ::repeaters $master [expr {$inputs == 1 && $outputs == 1}]
  return [dict get $::repeaters $master]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Scan sinks through repeaters
proc scan_sinks {net} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend sinks [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[$master isBlock] && [string match scan_in* $pin]} {
      lappend sinks [list block $inst $pin]
    } elseif {[$master isSequential] && $pin eq "SI"} {
      lappend sinks [list flop $inst]
    } elseif {[is_repeater $master]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend sinks {*}[scan_sinks $next]
      }
    }
  }
  return $sinks
}

# Chain from scan_in[index] as {flops blocks end}
proc trace_chain {index} {
  set bterm [$::block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL"} {
    return [list {} {} "no port scan_in\[$index\]"]
  }
  set net [$bterm getNet]
  set flops {}
  set blocks {}
  set seen {}
  while {1} {
    if {$net eq "NULL"} {
      return [list $flops $blocks "an open output"]
    }
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      return [list $flops $blocks "[llength $sinks] scan sinks on [$net getName]"]
    }
    lassign [lindex $sinks 0] kind object pin
    switch $kind {
      port {
        return [list $flops $blocks $object]
      }
      block {
        if {[llength $blocks] > 100} {
          return [list $flops $blocks "a loop"]
        }
        lappend blocks [list $object $pin]
        set net [[$object findITerm [string map {scan_in scan_out} $pin]] getNet]
      }
      flop {
        if {[dict exists $seen $object]} {
          return [list $flops $blocks "a loop at [$object getName]"]
        }
        dict set seen $object 1
        lappend flops $object
        set net [output_net $object]
      }
    }
  }
}

# Clock port of a pin
proc clock_root {iterm} {
  set net [$iterm getNet]
  set visited {}
  set root unconnected
  while {$net ne "NULL"} {
    if {[dict exists $::clock_roots $net]} {
      set root [dict get $::clock_roots $net]
      break
    }
    if {$net in $visited} {
      set root "a loop at [$net getName]"
      break
    }
    lappend visited $net
    set driver NULL
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver $bterm
      }
    }
    if {$driver ne "NULL"} {
      set root [$driver getName]
      break
    }
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      set root "undriven [$net getName]"
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_repeater $master]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          set net [$input getNet]
        }
      }
    } elseif {[is_clock_gate $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set root "[$inst getName] ([$master getName])"
      break
    }
  }
  foreach net $visited {
    dict set ::clock_roots $net $root
  }
  return $root
}

proc is_clock_gate {master} {
  return [string match ICG* [$master getName]]
}

proc is_scan_flop {master} {
  return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}

# INPUTS
check "inputs" {
  set missing {}
  foreach name {CHECK_LEVEL CHECK_ODB CHECK_FLOORPLAN_ODB CHECK_CONFIG FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      lappend missing $name
    }
  }
  set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : ""}]
  list [expr {[llength $missing] == 0 && $level in {ctc_tile ctc_top}}] "level $level[first $missing]"
}
if {$failed > 0} {
  puts "$passed passed, $failed failed"
  exit 1
}

# SETTINGS
# Read through the flow's own make, so that defaults and derived values are the flow's.
set names {MAX_ROUTING_LAYER SCAN_CHAINS SCAN_CHAIN_MAX_FLOPS SCAN_PIN_EDGE SCAN_LAST_EXCLUDE TILE_UTILIZATION
  TILE_MAX_HEIGHT MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y}
set settings {}
check "settings" {
  set settings [flow_settings $::env(CHECK_CONFIG) $names]
  list [expr {[dict size $settings] == [llength $names]}] "[dict size $settings] of [llength $names] read from $::env(CHECK_CONFIG)"
}

# DATABASES
# The placed database is checked whole. Without it, the layout checks run on the floorplan and the scan checks fail.
set placed 0
check "placed database" {
  if {![file readable $::env(CHECK_ODB)]} {
    error "cannot read $::env(CHECK_ODB)"
  }
  read_db $::env(CHECK_ODB)
  set placed 1
  list 1 $::env(CHECK_ODB)
}

set floorplan NULL
if {$level eq "ctc_tile" || !$placed} {
  check "floorplan database" {
    if {![file readable $::env(CHECK_FLOORPLAN_ODB)]} {
      error "cannot read $::env(CHECK_FLOORPLAN_ODB)"
    }
    set floorplan_db [odb::dbDatabase_create]
    odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN_ODB)
    set floorplan [[$floorplan_db getChip] getBlock]
    list 1 $::env(CHECK_FLOORPLAN_ODB)
  }
}
if {!$placed && $floorplan ne "NULL"} {
  read_db $::env(CHECK_FLOORPLAN_ODB)
  puts "NOTE layout checks run on $::env(CHECK_FLOORPLAN_ODB)"
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "$passed passed, $failed failed"
  exit 1
}
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

if {$level eq "ctc_tile"} {
  # TILE OUTLINE
  # Sizing rounds the rows and the width to the track pitch, under 0.1 point, and the tap cells add about half a
  # point, so a figure more than a point away means the outline was not sized from these cells.
  check "utilization at floorplan" {
    set area 0.0
    foreach inst [$floorplan getInsts] {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set floorplan_core [$floorplan getCoreArea]
    set utilization [expr {100.0 * $area / ([$floorplan_core dx] * double([$floorplan_core dy]))}]
    set target [setting TILE_UTILIZATION]
    list [expr {abs($utilization - $target) <= $utilization_tolerance}] \
      [format "%.2f%% of the core, TILE_UTILIZATION %s +- %.1f" $utilization $target $utilization_tolerance]
  }

  check "tile height" {
    set height [um [$die dy]]
    set limit [setting TILE_MAX_HEIGHT]
    list [expr {$height <= $limit && $limit <= $tile_height_limit}] \
      [format "%.3f um, TILE_MAX_HEIGHT %s, at most %.0f um" $height $limit $tile_height_limit]
  }

  check "tile aspect" {
    set aspect [expr {double(max([$die dx], [$die dy])) / min([$die dx], [$die dy])}]
    list [expr {$aspect <= $tile_aspect_limit}] \
      [format "%.3f x %.3f um, sides %.3f to 1, at most %.2f" [um [$die dx]] [um [$die dy]] $aspect $tile_aspect_limit]
  }

  # TILE PINS
  check "tile pin edges" {
    lassign [misplaced_pins [concat $tile_pin_edges [list scan_* [setting SCAN_PIN_EDGE]]]] held wrong
    list [expr {[llength $wrong] == 0}] "[expr {$held - [llength $wrong]}] of $held on their edges[first $wrong]"
  }
} else {
  # TOP OUTLINE
  check "top aspect" {
    set aspect [expr {double([$die dx]) / [$die dy]}]
    list [expr {abs($aspect - $top_aspect) <= $top_aspect * $top_aspect_tolerance}] \
      [format "%.3f x %.3f um, %.3f to 1, %.1f +- %.0f%%" [um [$die dx]] [um [$die dy]] $aspect $top_aspect \
        [expr {100 * $top_aspect_tolerance}]]
  }

  # MACROS
  # Tiles and A SRAMs by their generate block
  set macros [top_macros $block]

  check "macro count" {
    set expected {}
    for {set index 0} {$index < $tile_count} {incr index} {
      lappend expected tile$index sram$index
    }
    lappend expected bank0 bank1 fifo
    set missing {}
    foreach key $expected {
      if {![dict exists $macros $key]} {
        lappend missing $key
      }
    }
    set extra {}
    foreach key [dict keys $macros] {
      if {$key ni $expected} {
        lappend extra $key
      }
    }
    list [expr {[llength $missing] == 0 && [llength $extra] == 0}] \
      "[dict size $macros] macros, [llength $expected] expected[first [concat $missing $extra]]"
  }

  check "tile rows" {
    set wrong {}
    set columns [expr {$tile_count / 2}]
    for {set column 0} {$column < $columns} {incr column} {
      set under [expr {$column + $columns}]
      set upper [[macro tile$column] getBBox]
      set lower [[macro tile$under] getBBox]
      if {[$upper xMin] != [$lower xMin]} {
        lappend wrong "tile$under not under tile$column"
      }
      if {[$upper yMin] != [[[macro tile0] getBBox] yMin] || [$lower yMax] != [[[macro tile$columns] getBBox] yMax]} {
        lappend wrong "tile$column or tile$under out of its row"
      }
      if {[$lower yMax] > [$upper yMin]} {
        lappend wrong "tile$under not below tile$column"
      }
      if {$column > 0 && [$upper xMin] <= [[[macro tile[expr {$column - 1}]] getBBox] xMax]} {
        lappend wrong "tile$column not east of tile[expr {$column - 1}]"
      }
    }
    list [expr {[llength $wrong] == 0}] "two rows of $columns, west to east[first $wrong]"
  }

  check "macro orientations" {
    set wrong {}
    for {set index 0} {$index < $tile_count} {incr index} {
      set expected [lindex $row_orients $index]
      foreach kind {tile sram} {
        set orient [[macro $kind$index] getOrient]
        if {$orient ne $expected} {
          lappend wrong "$kind$index $orient not $expected"
        }
      }
    }
    list [expr {[llength $wrong] == 0}] "tiles and A SRAMs [join $row_orients /][first $wrong]"
  }

  # SRAM and tile pins face each other
  check "A SRAMs beside tiles" {
    set wrong {}
    for {set index 0} {$index < $tile_count} {incr index} {
      set tile [macro tile$index]
      set sram [macro sram$index]
      set tile_box [$tile getBBox]
      set sram_box [$sram getBBox]
      set sram_edge [facing_edge $sram *]
      set tile_edge [facing_edge $tile a_data*]
      if {[$sram_box yMax] <= [$tile_box yMin] || [$sram_box yMin] >= [$tile_box yMax]} {
        lappend wrong "sram$index not level with tile$index"
      } elseif {!($sram_edge eq "east" && $tile_edge eq "west" && [$sram_box xMax] <= [$tile_box xMin]) &&
                !($sram_edge eq "west" && $tile_edge eq "east" && [$sram_box xMin] >= [$tile_box xMax])} {
        lappend wrong "sram$index pins $sram_edge, tile$index A pins $tile_edge"
      } else {
        set low [expr {min([$sram_box xMax], [$tile_box xMax])}]
        set high [expr {max([$sram_box xMin], [$tile_box xMin])}]
        foreach other [dict values $macros] {
          set box [$other getBBox]
          if {$other ni [list $tile $sram] && [$box xMin] < $high && [$box xMax] > $low &&
              [$box yMin] < [$tile_box yMax] && [$box yMax] > [$tile_box yMin]} {
            lappend wrong "[$other getName] between sram$index and tile$index"
          }
        }
      }
    }
    list [expr {[llength $wrong] == 0}] "$tile_count SRAMs with pins towards their tiles[first $wrong]"
  }

  check "B banks in the centre column" {
    set west [expr {max([[[macro tile1] getBBox] xMax], [[[macro tile5] getBBox] xMax])}]
    set east [expr {min([[[macro tile2] getBBox] xMin], [[[macro tile6] getBBox] xMin])}]
    set upper [[macro bank0] getBBox]
    set lower [[macro bank1] getBBox]
    set ok [expr {[$upper xMin] >= $west && [$upper xMax] <= $east && [$lower xMin] == [$upper xMin] &&
      [$upper yMin] >= [[[macro tile1] getBBox] yMin] && [$lower yMax] <= [[[macro tile5] getBBox] yMax]}]
    list $ok [format "banks at x %.3f and %.3f um, between tiles at %.3f and %.3f um" \
      [um [$upper xMin]] [um [$lower xMin]] [um $west] [um $east]]
  }

  # Gap between the rows
  check "channel" {
    lassign [row_channel $macros $tile_count] channel_bottom channel_top
    set width [um [expr {$channel_top - $channel_bottom}]]
    list [expr {$width > 0 && $width <= $channel_limit}] [format "%.3f um, at most %.0f um" $width $channel_limit]
  }

  check "result FIFO at the east end" {
    set fifo [[macro fifo] getBBox]
    set east 0
    foreach {key inst} $macros {
      if {$key ne "fifo"} {
        set east [expr {max($east, [[$inst getBBox] xMax])}]
      }
    }
    list [expr {[$fifo xMin] >= $east && [$fifo yMin] < $channel_top && [$fifo yMax] > $channel_bottom}] \
      [format "FIFO from x %.3f um, other macros end at %.3f um, level with the channel" [um [$fifo xMin]] [um $east]]
  }

  check "macros in the core" {
    set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
    set wrong {}
    foreach inst [dict values $macros] {
      set box [$inst getBBox]
      lassign [$inst getOrigin] x y
      if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
          [$box yMax] > [$core yMax]} {
        lappend wrong "[$inst getName] outside"
      }
      if {$x % $grid != 0 || $y % $grid != 0} {
        lappend wrong "[$inst getName] off the grid"
      }
    }
    list [expr {[llength $wrong] == 0}] [format "%d macros inside, on the %.3f um grid%s" [dict size $macros] \
      [um $grid] [first $wrong]]
  }

  # Rows are cut MACRO_ROWS_HALO_X and MACRO_ROWS_HALO_Y away from each macro. No row and no cell may enter that.
  check "macro halos" {
    set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
    set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu)}]
    set keepouts {}
    foreach inst [dict values $macros] {
      set box [$inst getBBox]
      lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    }
    set objects [$block getRows]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
        lappend objects $inst
      }
    }
    set wrong {}
    foreach object $objects {
      set box [$object getBBox]
      foreach keepout $keepouts {
        lassign $keepout name xMin yMin xMax yMax
        if {[$box xMin] < $xMax && [$box xMax] > $xMin && [$box yMin] < $yMax && [$box yMax] > $yMin} {
          lappend wrong "[$object getName] in the halo of $name"
        }
      }
    }
    list [expr {[llength $wrong] == 0}] [format "rows and cells %.2f x %.2f um clear of %d macros%s" \
      [um $halo_x] [um $halo_y] [llength $keepouts] [first $wrong]]
  }

  # TOP PINS
  # Only the port groups and cfg_clk are held to an edge here, not clk, rst_n or cfg_rst_n.
  check "top pin edges" {
    lassign [misplaced_pins [concat $top_pin_edges [list scan_* [setting SCAN_PIN_EDGE]]] 0] held wrong
    list [expr {$held > 0 && [llength $wrong] == 0}] "[expr {$held - [llength $wrong]}] of $held on their edges[first $wrong]"
  }
}

# PIN TRACKS
check "pins on tracks" {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set grid [$block findTrackGrid $layer]
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
          set tracks [$grid getGridY]
        } else {
          set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
          set tracks [$grid getGridX]
        }
        incr count
        if {$centre != round($centre) || [lsearch -sorted -integer $tracks [expr {round($centre)}]] < 0} {
          lappend wrong "[$bterm getName] [$layer getName] at [format %.3f [um $centre]]"
        }
      }
    }
  }
  list [expr {$count > 0 && [llength $wrong] == 0}] "[expr {$count - [llength $wrong]}] of $count pins[first $wrong]"
}

# LAYERS
set signal_limit [expr {$level eq "ctc_tile" ? $tile_signal_layer_limit : $top_signal_layer_limit}]
check "signal routing layers" {
  set layer [setting MAX_ROUTING_LAYER]
  list [expr {[routing_level $layer] <= [routing_level $signal_limit]}] "MAX_ROUTING_LAYER $layer, at most $signal_limit"
}

# Supply wires by layer
set supply_layers {}
set supply_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  incr supply_nets
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict lappend supply_layers [[$box getTechLayer] getName] [$net getName]
      }
    }
  }
}

if {$level eq "ctc_tile"} {
  check "supply pins" {
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
      }
      incr count
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] ne $tile_supply_pin_layer} {
            lappend wrong "[$bterm getName] on [[$box getTechLayer] getName]"
          }
        }
      }
    }
    list [expr {$count == 2 && [llength $wrong] == 0}] "$count supply pins on $tile_supply_pin_layer[first [lsort -unique $wrong]]"
  }
  set supply_limit $tile_supply_pin_layer
} else {
  check "supply mesh" {
    set missing {}
    foreach layer $top_mesh_layers {
      if {![dict exists $supply_layers $layer] || [llength [lsort -unique [dict get $supply_layers $layer]]] < 2} {
        lappend missing $layer
      }
    }
    list [expr {$supply_nets == 2 && [llength $missing] == 0}] "both rails on [join $top_mesh_layers { and }][first $missing]"
  }
  set supply_limit [lindex $top_mesh_layers end]
}
check "supply layers" {
  set used [lsort -command {apply {{a b} {expr {[routing_level $a] - [routing_level $b]}}}} [dict keys $supply_layers]]
  list [expr {[llength $used] > 0 && [routing_level [lindex $used end]] <= [routing_level $supply_limit]}] \
    "[join $used { }], at most $supply_limit"
}

# SCAN
# The constraints name each clock after its port, so a chain's clock is the port its flops are clocked from.
set clock_roots {}
set flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [is_clock_gate $master]} {
    continue
  }
  if {[is_scan_flop $master]} {
    lappend flops $inst
  } else {
    lappend plain "[$inst getName] ([$master getName])"
  }
}

check "scan flops" {
  list [expr {[llength $flops] > 0 && [llength $plain] == 0}] "[llength $flops] scan flops, [llength $plain] plain flops[first $plain]"
}

set chain_count [expr {$level eq "ctc_tile" ? $tile_chain_count : $top_chain_count}]
set chain_clocks {}
check "scan chain settings" {
  foreach {clock indices} [setting SCAN_CHAINS] {
    foreach index $indices {
      dict set chain_clocks $index $clock
    }
  }
  set limit [setting SCAN_CHAIN_MAX_FLOPS]
  list [expr {$limit <= $chain_flop_limit}] "SCAN_CHAIN_MAX_FLOPS $limit, at most $chain_flop_limit"
}

set chains {}
set passes {}
set broken {}
set ports 0
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    incr ports
  }
}
for {set index 0} {$index < $chain_count} {incr index} {
  lassign [trace_chain $index] members blocks end
  dict set chains $index $members
  dict set passes $index $blocks
  if {$end ne "scan_out\[$index\]"} {
    lappend broken "scan_in\[$index\] to $end"
  }
}

chain_check "scan chains" {
  list [expr {$ports == $chain_count && [llength $broken] == 0}] \
    "[expr {$chain_count - [llength $broken]}] of $chain_count from scan_in\[i\] to scan_out\[i\], $ports scan_in ports[first $broken]"
}

chain_check "scan chain length" {
  set longest 0
  set over {}
  set limit [expr {min([setting SCAN_CHAIN_MAX_FLOPS], $chain_flop_limit)}]
  dict for {index members} $chains {
    set longest [expr {max($longest, [llength $members])}]
    if {[llength $members] > $limit} {
      lappend over "chain $index has [llength $members]"
    }
  }
  list [expr {[llength $over] == 0}] "longest $longest flops, at most $limit[first $over]"
}

chain_check "scan coverage" {
  set seen {}
  set repeated {}
  dict for {index members} $chains {
    foreach inst $members {
      if {[dict exists $seen $inst]} {
        lappend repeated [$inst getName]
      }
      dict set seen $inst 1
    }
  }
  list [expr {[dict size $seen] == [llength $flops] && [llength $repeated] == 0}] \
    "[dict size $seen] of [llength $flops] scan flops on a chain[first $repeated]"
}

chain_check "scan clock domains" {
  set wrong {}
  dict for {index members} $chains {
    if {[llength $members] == 0} {
      continue
    }
    set roots [lsort -unique [lmap inst $members {clock_root [$inst findITerm CLK]}]]
    set expected [expr {[dict exists $chain_clocks $index] ? [dict get $chain_clocks $index] : "none"}]
    if {$roots ne [list $expected]} {
      lappend wrong "chain $index on [join $roots { and }], SCAN_CHAINS gives $expected"
    }
  }
  set domains [lsort -unique [dict values $chain_clocks]]
  list [expr {[llength $wrong] == 0}] "every chain on one clock of [join $domains {, }][first $wrong]"
}

if {$level eq "ctc_top"} {
  # Synchronizer first stages
  chain_check "scan chain ends" {
    set patterns [setting SCAN_LAST_EXCLUDE]
    set wrong {}
    dict for {index members} $chains {
      foreach pattern $patterns {
        if {[llength $members] > 0 && [string match $pattern [[lindex $members end] getName]]} {
          lappend wrong "chain $index ends on [[lindex $members end] getName]"
        }
      }
    }
    list [expr {[llength $wrong] == 0}] "no chain ends on SCAN_LAST_EXCLUDE $patterns[first $wrong]"
  }

  # Chains without a clock in SCAN_CHAINS are the tiles', scan_in[8t+i] through scan_in[i] of tile t alone.
  check "tile scan chains" {
    set wrong {}
    set count 0
    for {set index 0} {$index < $chain_count} {incr index} {
      if {[dict exists $chain_clocks $index]} {
        continue
      }
      incr count
      set expected [list [macro tile[expr {$index / $tile_chain_count}]] "scan_in\[[expr {$index % $tile_chain_count}]\]"]
      if {[llength [dict get $chains $index]] > 0 || [dict get $passes $index] ne [list $expected]} {
        lappend wrong "chain $index through [lmap pass [dict get $passes $index] {[lindex $pass 0] getName}]"
      }
    }
    list [expr {$count == $tile_count * $tile_chain_count && [llength $wrong] == 0}] \
      "$count chains each through its own tile[first $wrong]"
  }
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
