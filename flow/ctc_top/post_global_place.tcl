# The reset and load port control were held beside ld_ready through global placement (port_control.tcl), and
# legalisation and repair may now move them.
set block [ord::get_db_block]
set released 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
if {$released == 0} {
  error "post_global_place: no port control instance was held"
}
utl::info FLW 912 "Port control: $released instances released."

source $::env(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
