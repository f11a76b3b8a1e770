read_db $::env(BAD_SOURCE)

# ld_valid moves from the west edge to the north edge, on an M5 track near the middle.
set block [ord::get_db_block]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer M5]
set tracks [[$block findTrackGrid $layer] getGridX]
set x [lindex $tracks [expr {[llength $tracks] / 2 + 1}]]
set half_width [expr {[$layer getWidth] / 2}]
set bterm [$block findBTerm ld_valid]
odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {$x - $half_width}] [expr {[$die yMax] - 96}] [expr {$x + $half_width}] [$die yMax]
$bpin setPlacementStatus PLACED

write_db $::env(BAD_OUTPUT)
