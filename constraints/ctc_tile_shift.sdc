# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SCAN ENABLE
# Shift mode holds scan_en high, so every register takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
# The tile's views are written without driving cells (NO_DRIVING_CELLS), which the timing model would otherwise
# count into every arc.
if {![info exists ::env(NO_DRIVING_CELLS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The data inputs come from the same registers beside the tile as in functional mode, 25 ps of wire away, and
# their D pins keep a hold check although the scan mux ignores them. scan_in comes from the top's scan ports.
set inputs [get_ports {rst_n gate_enable a_data[*] b_data[*] b_valid b_first b_last}]
set_input_delay {*}$outside -max 8000 $inputs
set_input_delay {*}$outside -min 25 $inputs

set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max 8000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs

set outputs [get_ports {out_valid out_data[*] scan_out[*]}]
set_output_delay {*}$outside -max 8000 $outputs
set_output_delay {*}$outside -min 0 $outputs
