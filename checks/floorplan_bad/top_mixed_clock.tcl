source [file dirname [info script]]/chain_edit.tcl
read_db $::env(BAD_SOURCE)

# The first flop of the cfg_clk chain (71) moves to the head of clk chain 70.
set config_chain [chain_flops 71]
set clock_chain [chain_flops 70]
set moved [lindex $config_chain 0]
set moved_input [$moved findITerm SI]
set successor [[lindex $config_chain 1] findITerm SI]
set head [[lindex $clock_chain 0] findITerm SI]
set config_net [$moved_input getNet]
set clock_net [$head getNet]
reconnect $successor $config_net
reconnect $moved_input $clock_net
reconnect $head [output_net $moved]
puts "[$moved getName] heads chain 70"

write_db $::env(BAD_OUTPUT)
