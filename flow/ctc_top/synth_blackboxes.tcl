# The parser passes a black box's inner parameters (localparams, genvars) to its instances, and a netlist reader
# refuses them. They are removed from every instance of each module in SYNTH_BLACKBOXES.
foreach module $::env(SYNTH_BLACKBOXES) {
  set dump [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}
