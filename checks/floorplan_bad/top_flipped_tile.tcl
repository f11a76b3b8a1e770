read_db $::env(BAD_SOURCE)

# Tile 1 turns from MY to R0 in place.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ctc_tile" && [regexp {g_tile\\?\[1\\?\]} [$inst getName]]} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus $status
    puts "[$inst getName] now [$inst getOrient]"
  }
}

write_db $::env(BAD_OUTPUT)
