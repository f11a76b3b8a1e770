# Macro layout of the top, shared by the outline and the macro placement. Two rows of four tiles face a channel,
# each A SRAM beside its tile with its pins towards it, the B banks and the feeder in the centre column and the
# result FIFO at the east end, level with the channel. Lengths are in um.

# Gaps
set channel 11.88      ;# B broadcast and flags, about 215 nets on M4 and M6
set pin_gap 5.94       ;# tile A pins to SRAM pins: 140 SRAM inputs routed down, their hold buffers
set centre_gap 11.88   ;# tile scan edge to the B bank pins: feeder, bank read and write muxes
set back_gap 2.16      ;# B bank's back to the next tile's scan edge: 17 scan wires
set fifo_gap 5.94      ;# last tile's scan edge to the FIFO pins: result chains and FIFO port
set west_margin 10.8   ;# load port pins, skid buffer and write launch
set east_margin 4.32   ;# result port pins
set pitch 0.048        ;# M4 and M5 track pitch

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "layout: no master $name"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# The smallest multiple of pitch, plus offset, at or above length.
proc on_pitch {length pitch {offset 0.0}} {
  return [format %.3f [expr {ceil(($length - $offset) / $pitch - 1e-6) * $pitch + $offset}]]
}

lassign [master_size ctc_tile] tile_width tile_height
lassign [master_size fakeram_256x128] sram_width sram_height
lassign [master_size fakeram_256x64] fifo_width fifo_height
set row_height [expr {max($tile_height, $sram_height)}]

# Columns, west to east: {kind index-in-upper-row index-in-lower-row gap-before}
set columns [list \
  [list tile 0 4 $west_margin] [list sram 0 4 $pin_gap] [list sram 1 5 0] [list tile 1 5 $pin_gap] \
  [list bank 0 1 $centre_gap] [list tile 2 6 $back_gap] [list sram 2 6 $pin_gap] [list sram 3 7 0] \
  [list tile 3 7 $pin_gap]]

# Upper row orientations face each SRAM's pins to its tile. The lower row is the upper row mirrored about x.
set upper_orient {tile0 R0 sram0 R0 sram1 MY tile1 MY bank0 R0 tile2 R0 sram2 R0 sram3 MY tile3 MY}
proc lower_orient {orient} {
  return [dict get {R0 MX MY R180} $orient]
}

set x 0.0
set placements {}
foreach column $columns {
  lassign $column kind upper lower gap
  set x [on_pitch [expr {$x + $gap}] $pitch]
  set width [expr {$kind eq "tile" ? $tile_width : $sram_width}]
  lappend placements [list $kind $upper $x upper [dict get $upper_orient $kind$upper]]
  lappend placements [list $kind $lower $x lower [lower_orient [dict get $upper_orient $kind$upper]]]
  set x [expr {$x + $width}]
}
set fifo_x [on_pitch [expr {$x + $fifo_gap}] $pitch]
set width [on_pitch [expr {$fifo_x + $fifo_width + $east_margin}] $pitch]

# The die is twice as wide as it is tall. The upper row stands on the channel at a whole pitch and the lower row
# hangs from it at half a pitch, which keeps the pins of both rows, mirrored or not, on the M4 tracks.
set height [on_pitch [expr {$width / 2}] $pitch]
set lower_top [on_pitch [expr {($height - 2 * $row_height - $channel) / 2 + $row_height}] $pitch [expr {$pitch / 2}]]
set upper_bottom [on_pitch [expr {$lower_top + $channel}] $pitch]
set channel_middle [expr {($lower_top + $upper_bottom) / 2}]
set fifo_y [on_pitch [expr {$channel_middle - $fifo_height / 2}] $pitch]

# Each entry: kind, index, x, y, orientation
set layout {}
foreach placement $placements {
  lassign $placement kind index x row orient
  set size [expr {$kind eq "tile" ? $tile_height : $sram_height}]
  set y [expr {$row eq "upper" ? $upper_bottom : $lower_top - $size}]
  lappend layout [list $kind $index $x [format %.3f $y] $orient]
}
lappend layout [list fifo 0 $fifo_x $fifo_y R0]
