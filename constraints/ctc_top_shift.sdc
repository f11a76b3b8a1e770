# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk cfg_clk}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# SCAN ENABLE
# Shift mode holds scan_en high, so every register takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# TRANSITION LIMIT
# The cells' libraries bar transitions over 320 ps at their pins, but the tile's views and the SRAMs' state no limit,
# so without this line nothing judged the tiles' input pins: on ECO round 5 of top-eco-13, 1,089 of the 3,976 were
# over 288 ps at SS, the broadcast b_data nets up to 1.88 ns, and flat timing missed setup by 19.4 ps through them.
# The whole level takes the cells' limit, so that repair and sign-off see those pins too.
set_max_transition 320 [current_design]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

set core_inputs [get_ports {ld_valid ld_addr[*] ld_data[*] res_ready}]
set core_outputs [get_ports {ld_ready res_valid res_data[*]}]
set config_inputs [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*] scan_in[71]}]
set config_outputs [get_ports {csr_ack csr_rdata[*] scan_out[71]}]
for {set chain 0} {$chain < 71} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 8000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 8000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$config -max 8000 $config_inputs
set_input_delay {*}$config -min 0 $config_inputs
set_output_delay {*}$config -max 8000 $config_outputs
set_output_delay {*}$config -min 0 $config_outputs

# RESETS
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$config 0 [get_ports cfg_rst_n]
# rst_n and cfg_rst_n are asynchronous and enter through two-flop synchronizers, so their paths are bounded by one
# clk period instead of timed against a clock.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# The reset pins are asynchronous to both clocks, so they have no hold requirement.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# CROSSINGS
# clk and cfg_clk are asynchronous. Only the register-port handshake and the reset flags cross, through two-flop
# synchronizers, with address and data held until the synchronized handshake has arrived.
# A crossing into cfg_clk is bounded by one clk period, shorter than the two cfg_clk cycles of its synchronizer.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# A crossing into clk is bounded by one clk period, half the two clk cycles of its synchronizer.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# A synchronizer resolves the arrival time of a crossing into cfg_clk, so it has no hold requirement.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
# Likewise for a crossing into clk.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
