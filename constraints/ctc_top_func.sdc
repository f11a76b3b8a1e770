# CLOCKS
create_clock -name clk -period 1176 [get_ports clk]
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
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
  # Functional mode holds scan_en low. The flow sets SCAN_ENABLE_FREE and leaves it free, so that shift paths
  # get hold repair.
  set_case_analysis 0 [get_ports scan_en]
}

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

set load_inputs [get_ports {ld_valid ld_addr[*] ld_data[*]}]
set_input_delay {*}$core -max 765 $load_inputs
set_input_delay {*}$core -min 0 $load_inputs
set_output_delay {*}$core -max 765 [get_ports ld_ready]
set_output_delay {*}$core -min 0 [get_ports ld_ready]

set_input_delay {*}$core -max 530 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -max 530 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

set register_inputs [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$config -max 5000 $register_inputs
set_input_delay {*}$config -min 0 $register_inputs
set register_outputs [get_ports {csr_ack csr_rdata[*]}]
set_output_delay {*}$config -max 5000 $register_outputs
set_output_delay {*}$config -min 0 $register_outputs

# Scan ports carry no functional data, and half the cycle is left to the tester side. Chain 71 is on cfg_clk.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 71} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 588 [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max 588 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$config -max 5000 [get_ports {scan_in[71]}]
set_input_delay {*}$config -min 0 [get_ports {scan_in[71]}]
set_output_delay {*}$config -max 5000 [get_ports {scan_out[71]}]
set_output_delay {*}$config -min 0 [get_ports {scan_out[71]}]

# scan_en is set well ahead of any shift or capture edge and spreads across the whole die to every tile, which
# itself allows half a cycle outside, so the pin takes none of the cycle.
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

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
