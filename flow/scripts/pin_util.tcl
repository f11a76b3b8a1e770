# Free track centres (um) for pins of one layer on one die edge: on the layer's track grid, at least corner um
# from the corners, and clear of any supply wire of that layer that reaches the edge.
proc edge_tracks {edge layer_name pin_length {corner 1.0}} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set grid [$block findTrackGrid $layer]
  set reach [expr {round(($pin_length + 0.1) * $dbu)}]
  set clearance [expr {round((0.072 + [$layer getWidth] / 2.0 / $dbu) * $dbu)}]
  set corner [expr {round($corner * $dbu)}]

  if {$edge in {south north}} {
    set tracks [$grid getGridX]
    set low [expr {[$die xMin] + $corner}]
    set high [expr {[$die xMax] - $corner}]
  } else {
    set tracks [$grid getGridY]
    set low [expr {[$die yMin] + $corner}]
    set high [expr {[$die yMax] - $corner}]
  }

  set blocked {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        set touches [switch $edge {
          south {expr {[$box yMin] < [$die yMin] + $reach}}
          north {expr {[$box yMax] > [$die yMax] - $reach}}
          west {expr {[$box xMin] < [$die xMin] + $reach}}
          east {expr {[$box xMax] > [$die xMax] - $reach}}
        }]
        if {!$touches} {
          continue
        }
        if {$edge in {south north}} {
          lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        } else {
          lappend blocked [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        }
      }
    }
  }

  set free {}
  foreach track $tracks {
    if {$track < $low || $track > $high} {
      continue
    }
    set clear 1
    foreach span $blocked {
      if {$track > [lindex $span 0] && $track < [lindex $span 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free [expr {double($track) / $dbu}]
    }
  }
  return $free
}

# One pin on a die edge, centred on a track at position (um along the edge).
proc place_edge_pin {name edge layer_name position pin_length} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {double([[[ord::get_db_tech] findLayer $layer_name] getWidth]) / $dbu}]
  set half [expr {$pin_length / 2.0}]
  switch $edge {
    south {set location [list $position [expr {[$die yMin] / double($dbu) + $half}]]}
    north {set location [list $position [expr {[$die yMax] / double($dbu) - $half}]]}
    west {set location [list [expr {[$die xMin] / double($dbu) + $half}] $position]}
    east {set location [list [expr {[$die xMax] / double($dbu) - $half}] $position]}
  }
  if {$edge in {south north}} {
    set size [list $width $pin_length]
  } else {
    set size [list $pin_length $width]
  }
  place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
}

# Pins in the given order along an edge, spread evenly over its free tracks, or over those between from and to (um).
proc spread_edge_pins {names edge layer_name pin_length {from {}} {to {}}} {
  set free [edge_tracks $edge $layer_name $pin_length]
  if {$from ne {}} {
    set free [lmap track $free {
      if {$track < $from || $track > $to} {
        continue
      }
      set track
    }]
  }
  set count [llength $names]
  if {$count > [llength $free]} {
    error "spread_edge_pins: $count pins for [llength $free] free $layer_name tracks on the $edge edge"
  }
  set step [expr {double([llength $free]) / $count}]
  set index 0
  foreach name $names {
    place_edge_pin $name $edge $layer_name [lindex $free [expr {int(($index + 0.5) * $step)}]] $pin_length
    incr index
  }
}

proc bus_bits {name low high} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
