# Buffers and inverters: one signal input, one signal output, no state.
proc is_repeater {master} {
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      switch [$mterm getIoType] {
        INPUT {incr inputs}
        OUTPUT {incr outputs}
      }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The scan input that a net reaches, through buffers and inverters.
proc next_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {[is_repeater [$inst getMaster]] && [output_net $inst] ne "NULL"} {
      set found [next_scan_input [output_net $inst]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}

proc chain_flops {index} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {[set scan_input [next_scan_input $net]] ne "NULL"} {
    lappend flops [$scan_input getInst]
    set net [output_net [$scan_input getInst]]
  }
  if {[llength $flops] < 2} {
    error "chain $index has [llength $flops] flops"
  }
  return $flops
}

proc reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# The input of the buffer that drives scan_out[index], as the flow's stitching names it.
proc scan_out_input {index} {
  set buffer [[ord::get_db_block] findInst scan_out_buffer_$index]
  if {$buffer eq "NULL"} {
    error "no scan_out_buffer_$index"
  }
  return [$buffer findITerm A]
}
