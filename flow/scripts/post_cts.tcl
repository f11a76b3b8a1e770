# Port budgets count from the mean clock arrival at the registers, which exists only now. The SDC is read again
# with the tree built, and timing is repaired against it here instead of in the clock tree step.
set ::clock_tree_built 1
read_sdc $::env(CTC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
global_connect
report_worst_slack -max
report_worst_slack -min
