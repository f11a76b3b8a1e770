# Writes, for every clock sink of a database, the source of its branch: the clock port or the clock gate that
# drives it through buffers only. Two databases of one level must give the same list, or a sink has changed its
# clock gate.
read_db $::env(HEADS_DB)
set block [ord::get_db_block]

proc branch_head {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
      return "port:[[lindex [$net getBTerms] 0] getName]"
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      return "undriven"
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return "undriven"
    }
  }
}

set lines {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set pin clk
  } elseif {[string match SDF* $name] || [string match DFF* $name] || [string match ICG* $name]} {
    set pin CLK
  } else {
    continue
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "clock_heads: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  lappend lines "[$inst getName]/$pin [expr {$net eq {NULL} ? {unconnected} : [branch_head $net]}]"
}
if {[llength $lines] == 0} {
  error "clock_heads: no clock sink in $::env(HEADS_DB)"
}
set output [open $::env(HEADS_OUT) w]
puts $output [join [lsort $lines] \n]
close $output
puts "clock_heads: [llength $lines] sinks written"
