# Hold buffers of a layout by the class of path that they delay. A hold buffer is an instance named hold*, as the
# resizer names them; the chain it belongs to is followed through buffers to its loads, and back to the cell that
# drives it.
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst] && ![[$inst getMaster] isBlock]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend loads {*}[chain_loads [$output getNet]]
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads port
  }
  return $loads
}

proc chain_source {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return port
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [$inst getMaster]
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc load_class {load source} {
  if {$load eq "port"} {
    return output
  }
  set master [[$load getInst] getMaster]
  set source_sram [expr {$source ne "port" && [string match fakeram* [$source getName]]}]
  if {[string match fakeram* [$master getName]]} {
    return sram_input
  }
  if {[$master getName] eq "ctc_tile"} {
    return [expr {$source_sram ? "sram_to_tile" : "tile_input"}]
  }
  if {[[$load getMTerm] getName] in {SE SI}} {
    return scan
  }
  return top_internal
}

set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr total
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set source [chain_source $input]
  set classes {}
  foreach load [chain_loads $output] {
    lappend classes [load_class $load $source]
  }
  set classes [lsort -unique $classes]
  set class [expr {[llength $classes] == 1 ? [lindex $classes 0] : [join $classes +]}]
  dict incr counts $class
}
puts "hold_buffers $total"
dict for {class count} $counts {
  puts "class $class $count"
}
if {$total == 0} {
  error "hold_classes: no hold buffer in $::env(HOLD_DB)"
}
