source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
set level $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)

# Liberty sessions take one corner each: with several loaded, write_timing_model gives every corner the slow
# clock-to-output, and the fast view then hides hold misses at the level above.
if {$::env(VIEWS_WRITE) eq "liberty" && [llength $::env(CORNERS)] != 1} {
  error "views: CORNERS must name one corner, not '$::env(CORNERS)'"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# ABSTRACT AND NETLIST
if {$::env(VIEWS_WRITE) eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/$level.v
  exit
}

# LIBERTY
# The top's SDC sets its driving cells whatever NO_DRIVING_CELLS says, so set_driving_cell does nothing while the
# constraints are read: the timing model would count the driver into every input arc.
set corner $::env(CORNERS)
set ::clock_tree_built 1
set ::env(NO_DRIVING_CELLS) 1
rename set_driving_cell set_driving_cell_muted
proc set_driving_cell {args} {}
read_sdc $::env(CTC_SDC)
rename set_driving_cell {}
rename set_driving_cell_muted set_driving_cell

read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner -library_name ${level}_$corner $views/${level}_$corner.lib
