read_db $::env(BAD_SOURCE)

# The floorplan's core loses a tenth of its width, which lifts the utilization by about 6 points.
set block [ord::get_db_block]
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] - [$core dx] / 10}] [$core yMax]]

write_db $::env(BAD_OUTPUT)
