read_db $::env(BAD_SOURCE)

# Every macro of the upper row moves up by 1 um, so the channel grows to about 12.9 um.
set block [ord::get_db_block]
set lift [expr {1 * [$block getDbUnitsPerMicron]}]
set middle [expr {[[$block getDieArea] yCenter]}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] > $middle} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y + $lift}]
    $inst setPlacementStatus $status
  }
}

write_db $::env(BAD_OUTPUT)
