source $::env(PROJECT_DIR)/flow/scripts/scan_swap.tcl

# The buffers that ABC left go before the outline is sized from the cell area.
remove_buffers

# OUTLINE
# The die is sized for TILE_UTILIZATION of its core with the scan flops in, near-square, and no taller than
# TILE_MAX_HEIGHT (the SRAM beside it). Both sides are half a track pitch (M4, M5: 0.048 um) over a whole number of
# pitches, so that the pins of a mirrored copy stay on the top's tracks. The core keeps a margin of one row, which
# keeps the outer rails and their vias inside the die and the supply straps clear of the edge pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch 0.048

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin $row_height

proc half_pitch_below {length pitch} {
  return [format %.3f [expr {(floor(($length - $pitch / 2) / $pitch) + 0.5) * $pitch}]]
}

set core_area [expr {$cell_area * 100.0 / $::env(TILE_UTILIZATION)}]
set side [expr {sqrt($core_area)}]
set rows [expr {int(round(min($side, $::env(TILE_MAX_HEIGHT) - 2 * $margin) / $row_height))}]
set height [half_pitch_below [expr {$rows * $row_height + 2 * $margin + $pitch}] $pitch]
if {$height > $::env(TILE_MAX_HEIGHT)} {
  set rows [expr {$rows - 1}]
  set height [half_pitch_below [expr {$rows * $row_height + 2 * $margin + $pitch}] $pitch]
}
set width [half_pitch_below [expr {$core_area / ($rows * $row_height) + 2 * $margin + $pitch}] $pitch]

if {$side + 2 * $margin > $::env(TILE_MAX_HEIGHT)} {
  utl::warn FLW 902 [format "Tile: %.0f um2 of cells need %.0f um2 of core, more than fits a square of %.0f um." \
    $cell_area $core_area $::env(TILE_MAX_HEIGHT)]
}
utl::info FLW 903 [format "Tile outline %.3f x %.3f um, %d rows, for %.1f um2 of cells." \
  $width $height $rows $cell_area]

set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
