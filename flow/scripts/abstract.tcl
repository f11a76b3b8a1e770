# Views of a hardened level for the level above: its LEF, and the Liberty of the one corner named in CORNERS.
# Each corner gets a session of its own, since with several loaded every view takes the slow clock-to-output.
# The SDC is read again without driving cells, which the timing model would count into every arc.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[llength $::env(CORNERS)] != 1} {
  error "abstract: CORNERS must name one corner, not '$::env(CORNERS)'"
}
set corner $::env(CORNERS)
set results $::env(RESULTS_DIR)

read_db $results/6_final.odb
set ::clock_tree_built 1
set ::env(NO_DRIVING_CELLS) 1
read_sdc $::env(CTC_SDC)
read_spef $results/6_final.spef
set_propagated_clock [all_clocks]

# The timing model would otherwise include the source latency.
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner $results/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $results/$::env(DESIGN_NAME).lef
