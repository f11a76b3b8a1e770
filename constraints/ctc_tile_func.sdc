# CLOCK
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SCAN ENABLE
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
  # Functional mode holds scan_en low. The flow sets SCAN_ENABLE_FREE and leaves it free, so that shift paths
  # get hold repair.
  set_case_analysis 0 [get_ports scan_en]
}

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

# Registers in the top drive every functional input, so none changes sooner after the clock than a register's
# clock-to-output at FF (about 25 ps).
set inputs [get_ports {gate_enable a_data[*] b_data[*] b_first b_last}]
set_input_delay {*}$outside -max 940 $inputs
set_input_delay {*}$outside -min 25 $inputs

# b_valid also enables the clock gate of the A register, which is clocked ahead of the registers by the insertion
# delay of the branch behind it, so the tile keeps 30% of the cycle for it.
set_input_delay {*}$outside -max 823 [get_ports b_valid]
set_input_delay {*}$outside -min 25 [get_ports b_valid]

# rst_n also opens the root clock gate, whose enable is timed against the tile's clock pin, ahead of the registers
# by the tile's insertion delay. The top drives it from a register beside the tile, so it needs little of the cycle.
set_input_delay {*}$outside -max 353 [get_ports rst_n]
set_input_delay {*}$outside -min 25 [get_ports rst_n]

set outputs [get_ports {out_valid out_data[*] scan_out[*]}]
set_output_delay {*}$outside -max 940 $outputs
set_output_delay {*}$outside -min 0 $outputs

set_input_delay {*}$outside -max 940 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]

# scan_en only changes between shift and capture, so the top gets half the cycle to spread it.
set_input_delay {*}$outside -max 588 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
