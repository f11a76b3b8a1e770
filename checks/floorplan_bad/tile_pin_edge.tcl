read_db $::env(BAD_SOURCE)

# a_data[5] moves from the east edge to the west edge at the same height.
set block [ord::get_db_block]
set bterm [$block findBTerm "a_data\[5\]"]
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set layer [$box getTechLayer]
set y_min [$box yMin]
set y_max [$box yMax]
set length [expr {[$box xMax] - [$box xMin]}]
odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer 0 $y_min $length $y_max
$bpin setPlacementStatus PLACED

write_db $::env(BAD_OUTPUT)
