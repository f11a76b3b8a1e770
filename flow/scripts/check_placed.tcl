# Checks of a placed level for CI. CHECK_SDC is read in the mode CHECK_MODE (flow, func or shift); each check
# prints its result, and any failure, or a check that cannot run, stops the session with an error.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

set failures {}
proc result {name problems} {
  upvar failures failures
  if {[llength $problems] == 0} {
    puts "CHECK $name: PASS"
  } else {
    puts "CHECK $name: FAIL ([llength $problems])"
    foreach problem [lrange $problems 0 19] {
      puts "  $problem"
    }
    lappend failures $name
  }
}

# CONSTRAINTS
# Every warning while the SDC is read fails, a name that matches nothing among them.
if {$::env(CHECK_MODE) ne "flow"} {
  unset -nocomplain ::env(SCAN_ENABLE_FREE)
}
sta::redirect_string_begin
set read_error [catch {read_sdc $::env(CHECK_SDC)} message]
set captured [string trim [sta::redirect_string_end]]
set problems [lsearch -all -inline -regexp [split $captured "\n"] {WARNING|ERROR}]
if {$read_error} {
  lappend problems "read_sdc: $message"
}
result "sdc $::env(CHECK_MODE) [file tail $::env(CHECK_SDC)]" $problems

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which leaves every gated register unclocked
# in shift mode (sign-off times them). The gates' SE pins are released here so that those registers are clocked.
if {$::env(CHECK_MODE) eq "shift"} {
  suppress_message STA 1521
  set gates [get_cells -filter "ref_name =~ ICG*" *]
  set_case_analysis 0 [get_pins -of_objects $gates -filter "direction == input && name == SE"]
  puts "NOTE shift: SE released on [llength $gates] clock gates for check_setup"
}

estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose
set captured [string trim [sta::redirect_string_end]]
result "check_setup $::env(CHECK_MODE)" [expr {$captured eq "" ? {} : [split $captured "\n"]}]

# The layout is checked once, in the flow's own mode.
if {$::env(CHECK_MODE) eq "flow"} {
  # PLACEMENT
  set block [ord::get_db_block]
  set problems {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
      lappend problems "[$inst getName] is not placed"
    }
  }
  if {[catch {check_placement -verbose} message]} {
    lappend problems $message
  }
  result placement $problems

  # MACROS
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  set problems {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {[$inst getPlacementStatus] ni {LOCKED FIXED}} {
      lappend problems "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend problems "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend problems "$name is turned [$inst getOrient]"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend problems "$name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  result "macros ([llength $macros])" $problems

  # SUPPLIES
  # Every supply pin of every instance is on a supply net of its own kind, and each supply net reaches the grid.
  set problems {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      } elseif {[$net getSigType] ne $type} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      if {[catch {check_power_grid -net [$net getName]} message]} {
        lappend problems "[$net getName]: $message"
      }
    }
  }
  result supplies $problems
}

if {[llength $failures] > 0} {
  error "checks failed: [join $failures {, }]"
}
