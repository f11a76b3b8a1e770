# Where an M5 strap of the core grid ends on an M2 rail of its own net a few nm short of the via's pad, pdngen
# leaves out the stack from M2 to M5, and that rail is then fed only from its ends (4.56% drop on 52 um of one rail
# under a tile, in the flow's report of top-final-6). The macros' halo of 0.5 um ends the straps below the lower
# tiles and SRAMs 18 to 21 nm past a rail's centre, 2 to 5 nm short of the pad's 23 nm. The strap is lengthened to
# the pad's edge and the stack is added as elsewhere on the rail.
proc rail_stack_vias {names} {
  set block [ord::get_db_block]
  set stack {}
  foreach name $names {
    set via [$block findVia $name]
    if {$via eq "NULL"} {
      error "rail_stacks: no via $name in the block"
    }
    lappend stack $via
  }
  return $stack
}

# Half the height of the top via's M5 pad, which the strap must reach beyond the rail's centre
proc rail_stack_reach {via} {
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M5"} {
      return [expr {([$box yMax] - [$box yMin] + 1) / 2}]
    }
  }
  error "rail_stacks: via [$via getName] has no M5 pad"
}

# Crossings of a net's M5 straps with its M2 rails that have no stack; with fix 1 each is mended. Returns the
# count found.
proc rail_stacks {net_name names fix} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set stack [rail_stack_vias $names]
  set top_via [lindex $stack end]
  set half [rail_stack_reach $top_via]

  set rails {}
  set stacks [dict create]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        if {[$box getBlockVia] eq $top_via} {
          dict set stacks "[expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]" 1
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M2" && [$box getDX] > [$box getDY]} {
        lappend rails [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
      } elseif {$layer eq "M5" && [$box getDY] > [$box getDX]} {
        lappend straps [list $swire $box]
      }
    }
  }

  set found 0
  foreach item $straps {
    lassign $item swire box
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach rail $rails {
      lassign $rail x0 x1 y
      if {$x <= $x0 || $x >= $x1 || [dict exists $stacks "$x $y"]} {
        continue
      }
      set low [expr {[$box yMin] > $y - $half && [$box yMin] <= $y}]
      set high [expr {[$box yMax] < $y + $half && [$box yMax] >= $y}]
      if {!$low && !$high} {
        continue
      }
      incr found
      if {!$fix} {
        continue
      }
      set y0 [expr {$low ? $y - $half : [$box yMin]}]
      set y1 [expr {$high ? $y + $half : [$box yMax]}]
      set x_low [$box xMin]
      set x_high [$box xMax]
      set layer [$box getTechLayer]
      set type [$box getWireShapeType]
      set direction [$box getDirection]
      odb::dbSBox_destroy $box
      set box [odb::dbSBox_create $swire $layer $x_low $y0 $x_high $y1 $type $direction]
      foreach via $stack {
        odb::dbSBox_create $swire $via $x $y $type
      }
      dict set stacks "$x $y" 1
    }
  }
  return $found
}
