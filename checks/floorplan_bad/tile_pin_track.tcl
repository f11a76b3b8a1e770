read_db $::env(BAD_SOURCE)

# out_data[0] moves half an M5 pitch along the north edge, between two tracks.
set block [ord::get_db_block]
set bterm [$block findBTerm "out_data\[0\]"]
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set layer [$box getTechLayer]
set shift [expr {[$layer getPitch] / 2}]
set corners [list [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]
odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer {*}$corners
$bpin setPlacementStatus PLACED

write_db $::env(BAD_OUTPUT)
