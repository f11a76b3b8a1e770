read_db $::env(BAD_SOURCE)

# Two of every five LVT logic cells take their SLVT twin, which brings SLVT to about 40% of the logic cells.
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regsub {_ASAP7_75t_L$} [$master getName] _ASAP7_75t_SL name]} {
    continue
  }
  if {[incr count] % 5 >= 2} {
    continue
  }
  set twin [[ord::get_db] findMaster $name]
  if {$twin eq "NULL"} {
    error "tile_slvt: no master $name"
  }
  $inst swapMaster $twin
}

write_db $::env(BAD_OUTPUT)
