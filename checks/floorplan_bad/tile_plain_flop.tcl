read_db $::env(BAD_SOURCE)

# One scan flop goes back to the plain flop it was swapped from.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDFHx1_* [[$inst getMaster] getName]]} {
    break
  }
}
set name [$inst getName]
set location [$inst getLocation]
set nets [lmap pin {D CLK QN} {[$inst findITerm $pin] getNet}]
odb::dbInst_destroy $inst
set plain [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] $name]
foreach pin {D CLK QN} net $nets {
  [$plain findITerm $pin] connect $net
}
$plain setLocation {*}$location
$plain setPlacementStatus PLACED
puts "$name is a DFFHQNx1"

write_db $::env(BAD_OUTPUT)
