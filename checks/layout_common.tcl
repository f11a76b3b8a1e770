# One check, run in the global scope. Its body returns {ok figure}, and an error in it is a failure.
proc check {name body} {
  global passed failed
  if {[catch {uplevel #0 $body} result]} {
    set ok 0
    set figure "error: [lindex [split $result \n] 0]"
  } else {
    lassign $result ok figure
  }
  if {$ok} {
    incr passed
    puts "PASS $name: $figure"
  } else {
    incr failed
    puts "FAIL $name: $figure"
  }
}

# Summary and exit status of a script made of checks
proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

proc stop_on_failure {} {
  if {$::failed > 0} {
    finish
  }
}

# First problems of a list
proc first {items} {
  if {[llength $items] == 0} {
    return ""
  }
  set shown [join [lrange $items 0 2] ", "]
  if {[llength $items] > 3} {
    append shown " and [expr {[llength $items] - 3}] more"
  }
  return " ($shown)"
}

# Database units to um
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Flow settings of a level's configuration, read through the flow's own make so that defaults and derived values
# are the flow's. Extra words are make variables that override the configuration's.
proc flow_settings {config names args} {
  if {![file readable $config]} {
    error "cannot read $config"
  }
  set output [exec -ignorestderr env MAKEFLAGS= MAKELEVEL= make -s --no-print-directory -C $::env(FLOW_HOME) \
    DESIGN_CONFIG=[file normalize $config] {*}$args {*}[lmap name $names {set name print-$name}]]
  set settings {}
  foreach line [split $output \n] {
    if {[regexp {^([A-Z_]+): ?(.*)$} $line -> name value]} {
      dict set settings $name [string trim $value]
    }
  }
  return $settings
}

# Macros of the top: tileN and sramN by their generate block, bankN by its number, fifo, other:NAME for the rest
proc top_macros {block} {
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$master getName] eq "ctc_tile" && [regexp {g_tile\\?\[([0-9]+)\\?\]} $name -> index]} {
      dict set macros tile$index $inst
    } elseif {[$master getName] eq "fakeram_256x128" && [regexp {g_tile\\?\[([0-9]+)\\?\]} $name -> index]} {
      dict set macros sram$index $inst
    } elseif {[$master getName] eq "fakeram_256x128" && [regexp {u_b_bank([0-9]+)} $name -> index]} {
      dict set macros bank$index $inst
    } elseif {[$master getName] eq "fakeram_256x64"} {
      dict set macros fifo $inst
    } else {
      dict set macros other:$name $inst
    }
  }
  return $macros
}

# Channel between the two macro rows as {bottom top} in database units. Tiles 0 to tile_count/2-1, their A SRAMs
# and bank0 form the upper row, the other tiles, their SRAMs and bank1 the lower.
proc row_channel {macros tile_count} {
  set bottom {}
  set top {}
  for {set index 0} {$index < $tile_count} {incr index} {
    foreach kind {tile sram} {
      if {![dict exists $macros $kind$index]} {
        error "no macro $kind$index"
      }
      set box [[dict get $macros $kind$index] getBBox]
      if {$index < $tile_count / 2} {
        lappend top [$box yMin]
      } else {
        lappend bottom [$box yMax]
      }
    }
  }
  foreach key {bank0 bank1} {
    if {![dict exists $macros $key]} {
      error "no macro $key"
    }
  }
  lappend top [[[dict get $macros bank0] getBBox] yMin]
  lappend bottom [[[dict get $macros bank1] getBBox] yMax]
  return [list [tcl::mathfunc::max {*}$bottom] [tcl::mathfunc::min {*}$top]]
}
