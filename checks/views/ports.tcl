source [file join [file dirname [info script]] .. layout_common.tcl]

# {name direction} of each port bit in the header of a module written by write_verilog. Any line of the header that
# is not a port name or a declaration stops the check.
proc netlist_ports {netlist module} {
  set channel [open $netlist]
  set lines [split [read $channel] \n]
  close $channel
  set start [lsearch -regexp $lines "^module $module \\("]
  if {$start < 0} {
    error "no module $module in [file tail $netlist]"
  }

  set names {}
  set number $start
  set header [regsub "^module $module \\(" [lindex $lines $start] ""]
  while 1 {
    if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s*(,|\);)\s*$} $header -> name end]} {
      error "unparsed line [expr {$number + 1}] of [file tail $netlist]: [string trim [lindex $lines $number]]"
    }
    lappend names $name
    if {$end eq ");"} break
    incr number
    set header [lindex $lines $number]
  }

  set ports {}
  set declared {}
  for {incr number} {[string trim [lindex $lines $number]] ne ""} {incr number} {
    set line [lindex $lines $number]
    if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_$]*)\s*;\s*$} $line -> \
            direction msb lsb name]} {
      error "unparsed line [expr {$number + 1}] of [file tail $netlist]: [string trim $line]"
    }
    lappend declared $name
    if {$msb eq ""} {
      dict set ports $name $direction
      continue
    }
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
      dict set ports "$name\[$bit\]" $direction
    }
  }

  if {[lsort $names] ne [lsort $declared]} {
    error "the header of $module lists [llength $names] ports and declares [llength $declared]"
  }
  return $ports
}

# {ok figure} for the pins of a view against the netlist's ports and the supplies
proc compare_pins {what netlist found supplies} {
  set missing {}
  set extra {}
  set turned {}
  dict for {name direction} $netlist {
    if {![dict exists $found $name]} {
      lappend missing $name
    } elseif {[dict get $found $name] ne $direction} {
      lappend turned "$name [dict get $found $name]"
    }
  }
  foreach supply $supplies {
    if {![dict exists $found $supply]} {
      lappend missing $supply
    }
  }
  dict for {name direction} $found {
    if {![dict exists $netlist $name] && $name ni $supplies} {
      lappend extra $name
    }
  }
  if {[llength $missing] + [llength $extra] + [llength $turned] == 0} {
    return [list 1 "[dict size $netlist] port bits and [llength $supplies] supplies as in the netlist"]
  }
  set problems {}
  foreach {label names} [list missing $missing extra $extra "other direction" $turned] {
    if {[llength $names]} {
      lappend problems "[llength $names] $label[first $names]"
    }
  }
  return [list 0 "$what: [join $problems {; }]"]
}
