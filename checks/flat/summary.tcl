set table_file [lindex $argv 0]
set figure_files [lrange $argv 1 end]
set columns {
  setup_wns "setup WNS" setup_tns "setup TNS" hold_wns "hold WNS" hold_tns "hold TNS"
  setup_inside_wns "setup inside tiles" setup_between_wns "setup top and tiles"
  hold_inside_wns "hold inside tiles" hold_between_wns "hold top and tiles"
}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

if {![llength $figure_files]} {
  fail "no figures named"
}

# FIGURES
set runs {}
set development {}
foreach path $figure_files {
  if {![file isfile $path]} {
    fail "$path is missing"
  }
  set handle [open $path]
  set figures {}
  foreach line [split [string trim [read $handle]] "\n"] {
    if {![regexp {^(\S+)\t(.+)$} $line -> key value]} {
      fail "$path: unparsed line '$line'"
    }
    dict set figures $key $value
  }
  close $handle
  foreach key [concat {mode corner development} [dict keys $columns]] {
    if {![dict exists $figures $key]} {
      fail "$path: no $key"
    }
  }
  foreach key [dict keys $columns] {
    if {![string is double -strict [dict get $figures $key]]} {
      fail "$path: $key is not a number"
    }
  }
  lappend development [dict get $figures development]
  lappend runs $figures
}
if {[llength [lsort -unique $development]] != 1} {
  fail "the figures mix development and final runs"
}

# TABLE
set lines {}
lappend lines "==========="
lappend lines "Flat timing"
lappend lines "==========="
lappend lines ""
if {[lindex $development 0]} {
  lappend lines "A development run: the top's netlist was written from its placed database, before its clock tree,"
  lappend lines "and was timed without top parasitics. These figures check the scripts, not the design."
} else {
  lappend lines "The top's final netlist, with the tile's final netlist under each of its eight instances, timed in"
  lappend lines "OpenSTA with the top's parasitics and the tile's read under each instance."
}
lappend lines "Each mode and corner is a session of its own, with propagated clocks and the top's SDC of the mode."
lappend lines "Slacks are in ps. Inside tiles counts paths that start and end in one tile, and top and tiles those"
lappend lines "that cross a tile's edge."
lappend lines ""
lappend lines ".. list-table::"
lappend lines "   :header-rows: 1"
lappend lines ""
lappend lines "   * - mode"
lappend lines "     - corner"
foreach {key title} $columns {
  lappend lines "     - $title"
}
foreach figures $runs {
  lappend lines "   * - [dict get $figures mode]"
  lappend lines "     - [dict get $figures corner]"
  foreach key [dict keys $columns] {
    lappend lines "     - [dict get $figures $key]"
  }
}

set handle [open $table_file w]
puts $handle [join $lines "\n"]
close $handle
puts "PASS summary of [llength $runs] runs in $table_file"
