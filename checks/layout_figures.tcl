# TARGETS
set slvt_limit 32.0                               ;# percent of a level's cells
set channel_limit 12.0                            ;# um
set tile_count 8

# Fill and decap cells are CORE_SPACER, tap cells CORE_WELLTAP. None of them is logic.
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP*}
set flavours {L R SL}

set passed 0
set failed 0
source [file join [file dirname [info script]] layout_common.tcl]

proc percent {part whole} {
  return [expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Area covered by a list of {xMin yMin xMax yMax}, overlaps counted once
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs $i+1]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y0 [lindex $ys $j]
      set y1 [lindex $ys $j+1]
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 <= $x0 && $bx1 >= $x1 && $by0 <= $y0 && $by1 >= $y1} {
          set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
          break
        }
      }
    }
  }
  return $area
}

# Nearest macro east of each macro with a common span in y, or north with a common span in x, as
# {gap first second side}. Gaps are in database units.
proc macro_gaps {macros} {
  set gaps {}
  foreach {key inst} $macros {
    set box [$inst getBBox]
    foreach side {east north} {
      set nearest {}
      foreach {other_key other} $macros {
        set other_box [$other getBBox]
        if {$side eq "east"} {
          set gap [expr {[$other_box xMin] - [$box xMax]}]
          set overlap [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
        } else {
          set gap [expr {[$other_box yMin] - [$box yMax]}]
          set overlap [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
        }
        if {$other_key eq $key || $gap < 0 || $overlap <= 0} {
          continue
        }
        if {$nearest eq {} || $gap < [lindex $nearest 0]} {
          set nearest [list $gap $key $other_key $side]
        }
      }
      if {$nearest ne {}} {
        lappend gaps $nearest
      }
    }
  }
  return $gaps
}

# INPUTS
check "inputs" {
  set missing {}
  foreach name {LAYOUT_LEVEL LAYOUT_ODB LAYOUT_CONFIG FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      lappend missing $name
    }
  }
  set level [expr {[info exists ::env(LAYOUT_LEVEL)] ? $::env(LAYOUT_LEVEL) : ""}]
  list [expr {[llength $missing] == 0 && $level in {ctc_tile ctc_top}}] "level $level[first $missing]"
}
stop_on_failure

set settings {}
check "settings" {
  set settings [flow_settings $::env(LAYOUT_CONFIG) {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y}]
  list 1 "read from $::env(LAYOUT_CONFIG)"
}

set block NULL
check "database" {
  if {![file readable $::env(LAYOUT_ODB)]} {
    error "cannot read $::env(LAYOUT_ODB)"
  }
  read_db $::env(LAYOUT_ODB)
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "no block in $::env(LAYOUT_ODB)"
  }
  if {[$block getName] ne $level} {
    error "the block is [$block getName], not $level"
  }
  list 1 $::env(LAYOUT_ODB)
}
stop_on_failure
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# CELLS
# Standard cells by flavour, logic cells apart from the physical ones
set cells {}
set logic {}
set physical {}
set unknown {}
set macro_list {}
set logic_area 0.0
set tap_area 0.0
foreach flavour $flavours {
  dict set cells $flavour 0
  dict set logic $flavour 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macro_list $inst
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set type [$master getType]
  set is_physical 0
  foreach pattern $physical_types {
    if {[string match $pattern $type]} {
      set is_physical 1
    }
  }
  if {$is_physical} {
    dict incr physical $type
    if {$type eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    }
  } else {
    set logic_area [expr {$logic_area + $area}]
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    lappend unknown [$master getName]
    continue
  }
  dict incr cells $flavour
  if {!$is_physical} {
    dict incr logic $flavour
  }
}
set cell_count [tcl::mathop::+ {*}[dict values $cells]]
set logic_count [tcl::mathop::+ {*}[dict values $logic]]
set physical_count [tcl::mathop::+ 0 {*}[dict values $physical]]

proc flavour_counts {counts} {
  return [join [lmap flavour $::flavours {format "%s %d" $flavour [dict get $counts $flavour]}] ", "]
}

check "Vt of logic cells" {
  list [expr {$logic_count > 0 && [llength $unknown] == 0}] \
    "[flavour_counts $logic] of $logic_count, without fill, decap and tap cells[first [lsort -unique $unknown]]"
}

check "Vt of all cells" {
  set kinds [join [lmap {type count} $physical {format "%d %s" $count $type}] ", "]
  list [expr {$cell_count > 0 && [llength $unknown] == 0}] \
    "[flavour_counts $cells] of $cell_count, with $physical_count physical cells ([expr {$kinds eq {} ? {none} : $kinds}])"
}

check "SLVT share" {
  set logic_share [percent [dict get $logic SL] $logic_count]
  set all_share [percent [dict get $cells SL] $cell_count]
  list [expr {$logic_count > 0 && [llength $unknown] == 0 && $logic_share <= $slvt_limit && $all_share <= $slvt_limit}] \
    [format "%.2f%% of logic cells, %.2f%% of all cells, at most %.0f%%" $logic_share $all_share $slvt_limit]
}

# UTILIZATION
# Logic and tap cells over the core less the macros and their row halos; fill and decap cells are left out.
check "utilization" {
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set blocked {}
  if {[llength $macro_list] > 0} {
    foreach name {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
      if {![dict exists $settings $name] || [dict get $settings $name] eq ""} {
        error "$name is not set in $::env(LAYOUT_CONFIG)"
      }
    }
    set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
    set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
    foreach inst $macro_list {
      lassign [box_list [$inst getBBox]] x0 y0 x1 y1
      lappend blocked [list [expr {max($x0 - $halo_x, [$core xMin])}] [expr {max($y0 - $halo_y, [$core yMin])}] \
        [expr {min($x1 + $halo_x, [$core xMax])}] [expr {min($y1 + $halo_y, [$core yMax])}]]
    }
    set halos [format "%d macros with %.2f x %.2f um halos" [llength $macro_list] [um $halo_x] [um $halo_y]]
  }
  set blocked_area [union_area $blocked]
  set free_area [expr {$core_area - $blocked_area}]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  }
  set area [expr {$logic_area + $tap_area}]
  set utilization [percent $area $free_area]
  set square [expr {double($dbu) * $dbu}]
  if {[llength $macro_list] > 0} {
    set room [format "the core's %.1f um2 less %.1f um2 of %s" [expr {$core_area / $square}] \
      [expr {$blocked_area / $square}] $halos]
  } else {
    set room "the whole core, no macros"
  }
  list [expr {$free_area > 0 && $area > 0 && $utilization <= 100.0}] \
    [format "%.2f%%, %.1f um2 of logic and %.1f um2 of tap cells in %.1f um2, %s, rows %.1f um2, fill and decap left out" \
      $utilization [expr {$logic_area / $square}] [expr {$tap_area / $square}] [expr {$free_area / $square}] $room \
      [expr {$row_area / $square}]]
}

# CHANNELS
if {$level eq "ctc_top"} {
  set macros [top_macros $block]

  check "channel between the rows" {
    lassign [row_channel $macros $tile_count] channel_bottom channel_top
    set width [um [expr {$channel_top - $channel_bottom}]]
    list [expr {$width > 0 && $width <= $channel_limit}] [format "%.3f um, at most %.0f um" $width $channel_limit]
  }

  # Macros that overlap have no gap and fail here.
  set gaps {}
  check "channels between adjacent macros" {
    set wrong {}
    set keys [dict keys $macros]
    for {set i 0} {$i < [llength $keys]} {incr i} {
      set box [[dict get $macros [lindex $keys $i]] getBBox]
      for {set j [expr {$i + 1}]} {$j < [llength $keys]} {incr j} {
        set other [[dict get $macros [lindex $keys $j]] getBBox]
        if {min([$box xMax], [$other xMax]) > max([$box xMin], [$other xMin]) &&
            min([$box yMax], [$other yMax]) > max([$box yMin], [$other yMin])} {
          lappend wrong "[lindex $keys $i] over [lindex $keys $j]"
        }
      }
    }
    set gaps [lsort -integer -index 0 -decreasing [macro_gaps $macros]]
    if {[llength $gaps] == 0} {
      error "no two macros face each other"
    }
    foreach gap $gaps {
      if {[um [lindex $gap 0]] > $channel_limit} {
        lappend wrong "[lindex $gap 1] to [lindex $gap 2]"
      }
    }
    lassign [lindex $gaps 0] widest first_key second_key
    list [expr {[llength $wrong] == 0}] [format "%d gaps, widest %.3f um from %s to %s, at most %.0f um%s" \
      [llength $gaps] [um $widest] $first_key $second_key $channel_limit [first $wrong]]
  }
  foreach gap [lsort -dictionary -index 1 $gaps] {
    lassign $gap width first_key second_key side
    puts [format "  %-6s %-6s %-6s %8.3f um" $first_key $side $second_key [um $width]]
  }
}

finish
