read_db $::env(BAD_SOURCE)

# VDD gets a pin shape on M7 over its first M6 shape.
set block [ord::get_db_block]
set bpin [lindex [[$block findBTerm VDD] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M7] [$box xMin] [$box yMin] [$box xMax] [$box yMax]

write_db $::env(BAD_OUTPUT)
