# The clk pin of the view loses its timing groups, the clock tree paths among them.
set channel [open $::env(BAD_SOURCE)]
set text [read $channel]
close $channel

if {![regexp -indices {pin\s*\(\s*"?clk"?\s*\)\s*\{} $text start]} {
  error "view_no_insertion: no pin clk in $::env(BAD_SOURCE)"
}
set timing [string first "timing()" $text [lindex $start 1]]
set depth 1
for {set index [expr {[lindex $start 1] + 1}]} {$depth > 0 && $index < [string length $text]} {incr index} {
  switch -- [string index $text $index] {
    "\{" {incr depth}
    "\}" {incr depth -1}
  }
}
set close [expr {$index - 1}]
if {$timing < 0 || $timing > $close} {
  error "view_no_insertion: pin clk has no timing group in $::env(BAD_SOURCE)"
}

file mkdir [file dirname $::env(BAD_OUTPUT)]
set channel [open $::env(BAD_OUTPUT) w]
set cut [string last "\n" $text $timing]
set resume [string last "\n" $text $close]
puts -nonewline $channel "[string range $text 0 [expr {$cut - 1}]][string range $text $resume end]"
close $channel
