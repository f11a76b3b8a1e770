read_db $::env(BAD_SOURCE)

# The result FIFO moves 3 um west, over rows and cells that kept clear of it.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x - 3 * [$block getDbUnitsPerMicron]}] $y
    $inst setPlacementStatus $status
  }
}

write_db $::env(BAD_OUTPUT)
