yosys -import

set top $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# LIBRARIES
set liberty_args {}
foreach lib $::env(LIB_FILES) {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}

# DESIGN
read_rtlil $results/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $top

# COARSE SYNTHESIS
synth -top $top -flatten -run :fine

# FINE SYNTHESIS
synth -top $top -noabc -run fine:check -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge
yosys rename -wire -suffix _reg {t:$_*DFF*}

# CLOCK GATES
# Each group of at least CLOCK_GATE_MIN_FLOPS registers that share an enable gets an ICG.
# Its test enable is tied low here and moved to scan_en by the scan insertion script.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# FLIP-FLOPS
# Only the primary threshold's sequential library is offered, so every register is LVT.
dfflibmap -liberty [lindex $::env(WC_NLDM_DFF_LIB_FILE) 0] {*}$dont_use_args
opt

# COMBINATIONAL MAPPING
# Cells named in SYNTH_EXCLUDED_CELLS (the SLVT flavour) are left to timing repair, which uses them only where needed.
foreach cell $::env(SYNTH_EXCLUDED_CELLS) {
  lappend dont_use_args -dont_use $cell
}
setundef -zero
set constraints $::env(OBJECTS_DIR)/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $file "set_load $::env(ABC_LOAD_IN_FF)"
close $file
abc -script $::env(SCRIPTS_DIR)/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $constraints -D $::env(ABC_CLOCK_PERIOD_IN_PS)

# CLEAN UP
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat {*}$liberty_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $results/1_2_yosys.v
