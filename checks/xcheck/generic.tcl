yosys -import

# LEAF CELLS
# The SRAMs enter as their Liberty views and the clock gate as an empty module, so that each is
# kept as an instance and bound to its simulation model.
read_liberty -lib {*}$::env(XCHECK_SRAM_LIBS)
read_verilog -lib $::env(XCHECK_CELL_STUBS)

# DESIGN
set blackboxes {}
foreach module [concat ctc_tile [tee -q -s result.string select -list-mod =A:blackbox]] {
  lappend blackboxes --blackboxed-module $module
}
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top ctc_top \
  {*}$blackboxes {*}$::env(XCHECK_FILES)

# Initial values are dropped as the flow drops them, so every flop powers up unknown.
setattr -unset init
hierarchy -check -top ctc_top
set ::env(SYNTH_BLACKBOXES) ctc_tile
source flow/ctc_top/synth_blackboxes.tcl
opt_clean -purge

# GENERIC SYNTHESIS
synth -top ctc_top -flatten

# The simulation models of the flops with enable or synchronous reset ignore an unknown enable
# or reset (the flop holds, or takes D). They are unmapped to plain flops behind multiplexers,
# so an unknown enable or reset reaches the flop as gates would pass it.
dffunmap
opt_clean

tee -o $::env(XCHECK_STAT) stat
write_verilog -noattr -noexpr $::env(XCHECK_OUTPUT)
