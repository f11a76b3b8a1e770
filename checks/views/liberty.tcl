set passed 0
set failed 0
source [file join [file dirname [info script]] ports.tcl]
set level $::env(VIEWS_LEVEL)
set views $::env(VIEWS_DIR)
set supplies $::env(VIEWS_SUPPLIES)

check "$level netlist" {
  set ports [netlist_ports $views/$level.v $level]
  list 1 "[dict size $ports] port bits in $level.v"
}
stop_on_failure

# {name direction} of a cell's pins, bus members one by one
proc liberty_pins {cell} {
  set pins {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {![$port is_bus]} {
      dict set pins [$port name] [sta::liberty_port_direction $port]
      continue
    }
    set members [$port member_iterator]
    while {[$members has_next]} {
      set member [$members next]
      dict set pins [$member name] [sta::liberty_port_direction $member]
    }
    $members finish
  }
  $iterator finish
  return $pins
}

# OpenSTA makes every member of a bus from its type, pin group or not, so the groups are counted in the text as well.
proc pin_groups {file} {
  set groups {}
  set number 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    incr number
    if {![regexp {\mpin\s*\(} $line]} continue
    if {![regexp {^\s*pin\s*\(\s*"?([^"\s()]+)"?\s*\)\s*\{\s*$} $line -> name]} {
      close $channel
      error "unparsed line $number of [file tail $file]: [string trim $line]"
    }
    dict set groups $name ""
  }
  close $channel
  return $groups
}

# CORNERS
foreach corner $::env(VIEWS_CORNERS) {
  check "$level Liberty $corner" {
    set file $views/${level}_$corner.lib
    if {![file readable $file]} {
      error "cannot read $file"
    }
    read_liberty $file
    set library [sta::find_liberty ${level}_$corner]
    if {$library eq "NULL" || $library eq ""} {
      error "no library ${level}_$corner in [file tail $file]"
    }
    set cell [$library find_liberty_cell $level]
    if {$cell eq "NULL" || $cell eq ""} {
      error "no cell $level in [file tail $file]"
    }
    lassign [compare_pins pins $ports [liberty_pins $cell] $supplies] ok figure
    set names [dict map {name direction} $ports {set direction ""}]
    lassign [compare_pins "pin groups" $names [pin_groups $file] $supplies] groups_ok groups_figure
    set problems {}
    if {!$ok} {
      lappend problems $figure
    }
    if {!$groups_ok} {
      lappend problems $groups_figure
    }
    if {[llength $problems]} {
      list 0 [join $problems "; "]
    } else {
      list 1 "$figure, each in a pin group"
    }
  }
}

finish
