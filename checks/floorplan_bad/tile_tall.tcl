read_db $::env(BAD_SOURCE)

# The die grows to 90 um tall.
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + 90 * [$block getDbUnitsPerMicron]}]]

write_db $::env(BAD_OUTPUT)
