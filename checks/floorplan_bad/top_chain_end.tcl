source [file dirname [info script]]/chain_edit.tcl
read_db $::env(BAD_SOURCE)

# A synchronizer's first stage moves from inside its chain to the chain's end.
foreach index {64 65 66 67 68 69 70 71} {
  set flops [chain_flops $index]
  set position [lsearch -glob [lmap inst [lrange $flops 0 end-1] {$inst getName}] *_sync.meta_reg]
  if {$position >= 0} {
    break
  }
}
if {$position < 0} {
  error "no synchronizer inside a top chain"
}
set moved [lindex $flops $position]
set moved_input [$moved findITerm SI]
reconnect [[lindex $flops [expr {$position + 1}]] findITerm SI] [$moved_input getNet]
reconnect $moved_input [output_net [lindex $flops end]]
reconnect [scan_out_input $index] [output_net $moved]
puts "[$moved getName] ends chain $index"

write_db $::env(BAD_OUTPUT)
