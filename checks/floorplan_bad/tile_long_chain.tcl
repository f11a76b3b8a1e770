source [file dirname [info script]]/chain_edit.tcl
read_db $::env(BAD_SOURCE)

# Chain 1 follows chain 0, which ends at scan_out[0], and scan_in[1] drives scan_out[1] alone.
set first [chain_flops 0]
set second [chain_flops 1]
set head [[lindex $second 0] findITerm SI]
set input_net [$head getNet]
reconnect $head [output_net [lindex $first end]]
reconnect [scan_out_input 0] [output_net [lindex $second end]]
reconnect [scan_out_input 1] $input_net
puts "chain 0 now [expr {[llength $first] + [llength $second]}] flops"

write_db $::env(BAD_OUTPUT)
