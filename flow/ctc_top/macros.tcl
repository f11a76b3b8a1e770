source $::env(PROJECT_DIR)/flow/ctc_top/layout.tcl

# INSTANCES BY KIND
# Tiles and A SRAMs by the index of their generate block, B banks by their number, the FIFO alone.
set block [ord::get_db_block]
set found {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "ctc_tile" && [regexp {g_tile\\?\[([0-9]+)\\?\]} $name -> index]} {
    dict set found tile$index $inst
  } elseif {$master eq "fakeram_256x128" && [regexp {g_tile\\?\[([0-9]+)\\?\]} $name -> index]} {
    dict set found sram$index $inst
  } elseif {$master eq "fakeram_256x128" && [regexp {u_b_bank([0-9]+)} $name -> index]} {
    dict set found bank$index $inst
  } elseif {$master eq "fakeram_256x64"} {
    dict set found fifo0 $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "macros: [$inst getName] ($master) has no place in the layout"
  }
}
if {[dict size $found] != [llength $layout]} {
  error "macros: [dict size $found] macros found for [llength $layout] places"
}

# PLACEMENT
foreach entry $layout {
  lassign $entry kind index x y orient
  set inst [dict get $found $kind$index]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# PINS ON TRACKS
# Every signal pin of every macro must sit on a track of its layer, the mirrored ones included.
set dbu [$block getDbUnitsPerMicron]
set misplaced {}
foreach inst [dict values $found] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      set tracks [$grid getGridY]
    } else {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set tracks [$grid getGridX]
    }
    if {[lsearch -sorted -integer $tracks $centre] < 0} {
      lappend misplaced "[$inst getName]/[[$iterm getMTerm] getName] at [expr {double($centre) / $dbu}]"
    }
  }
}
if {[llength $misplaced] > 0} {
  error "macros: [llength $misplaced] pins off their tracks, first [lrange $misplaced 0 4]"
}
utl::info FLW 906 "Macros: [dict size $found] placed, every pin on its track."
