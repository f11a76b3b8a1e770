# The SPEF keeps its header and the first half of its nets.
set channel [open $::env(BAD_SOURCE)]
set text [read $channel]
close $channel

set starts [regexp -all -indices -inline {\n\*D_NET } $text]
if {[llength $starts] < 2} {
  error "spef_half: no nets in $::env(BAD_SOURCE)"
}
set cut [lindex $starts [expr {[llength $starts] / 2}] 0]

set channel [open $::env(BAD_OUTPUT) w]
puts $channel [string range $text 0 $cut]
close $channel
