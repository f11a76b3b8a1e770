set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set development [expr {[info exists ::env(FLAT_DEVELOPMENT)] && $::env(FLAT_DEVELOPMENT) eq "1"}]
set tile_cell ctc_tile
set tile_count $::env(FLAT_TILES)
set sram_cells {fakeram_256x128 fakeram_256x64}
set threshold_voltages {LVT SLVT}
set liberty_families {AO INVBUF OA SEQ SIMPLE}
set corner_tags {slow SS fast FF}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc require_file {what path} {
  if {$path eq ""} {
    fail "$what: no file named"
  }
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$what: $path is missing or empty"
  }
}

# Runs a command with its report captured, and fails on any warning or error in it
proc quiet {what command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set captured [sta::redirect_string_end]
  set problems [lsearch -all -inline -regexp [split $captured "\n"] {^(Warning|Error)}]
  if {$failed} {
    lappend problems $message
  }
  if {[llength $problems]} {
    foreach problem [lrange $problems 0 19] {
      puts "  $problem"
    }
    fail "$what: [llength $problems] warnings or errors"
  }
  return $captured
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

set started [clock seconds]
proc elapsed {step} {
  puts "NOTE $step done at [expr {[clock seconds] - $::started}] s"
}

# INPUTS
if {$mode ni {func shift}} {
  fail "mode '$mode' is neither func nor shift"
}
if {![dict exists $corner_tags $corner]} {
  fail "corner '$corner' is neither slow nor fast"
}
require_file "top netlist" $::env(FLAT_TOP_NETLIST)
require_file "tile netlist" $::env(FLAT_TILE_NETLIST)
require_file "tile parasitics" $::env(FLAT_TILE_SPEF)
if {$::env(FLAT_TOP_SPEF) ne "" || !$development} {
  require_file "top parasitics" $::env(FLAT_TOP_SPEF)
}
if {![llength $::env(FLAT_SDC)]} {
  fail "no SDC named for $mode"
}
foreach sdc $::env(FLAT_SDC) {
  require_file "$mode constraints" $sdc
}

# LIBERTY
# The standard cells come first, so that the session counts in their picoseconds like the SDC. The SRAMs have a
# typical view only; the SDC derates them.
set library_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach threshold $threshold_voltages {
  foreach family $liberty_families {
    set found [glob -nocomplain $library_folder/asap7sc7p5t_${family}_${threshold}_[dict get $corner_tags $corner]_nldm_*.lib*]
    if {[llength $found] != 1} {
      fail "Liberty: [llength $found] files of $family $threshold at $corner in $library_folder"
    }
    lappend libraries [lindex $found 0]
  }
}
foreach cell $sram_cells {
  lappend libraries $library_folder/$cell.lib
}

# The kit's cells carry timing groups on output pins, which the reader ignores. clk and cfg_clk have no common
# period, of which OpenSTA warns on each path between them that the SDC bounds by set_max_delay.
suppress_msg 1212 1010
foreach library $libraries {
  require_file Liberty $library
  quiet "read_liberty $library" [list read_liberty $library]
}
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
  fail "the session does not count in picoseconds"
}
elapsed Liberty

# NETLISTS
quiet "read_verilog tile" [list read_verilog $::env(FLAT_TILE_NETLIST)]
quiet "read_verilog top" [list read_verilog $::env(FLAT_TOP_NETLIST)]
quiet "link_design" {link_design ctc_top}

set tiles {}
set top_cells {}
set children [[sta::top_instance] child_iterator]
while {[$children has_next]} {
  set child [$children next]
  if {[[$child cell] name] eq $tile_cell} {
    lappend tiles $child
  } else {
    lappend top_cells $child
  }
}
$children finish
if {[llength $tiles] != $tile_count} {
  fail "the top holds [llength $tiles] instances of $tile_cell, not $tile_count"
}
set tiles [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $tiles]
set tile_names [lmap tile $tiles {get_full_name $tile}]
elapsed link

# Leaf instances of each tile, which the tile's own netlist keeps flat
foreach tile $tiles name $tile_names {
  set leaves {}
  set children [$tile child_iterator]
  while {[$children has_next]} {
    set child [$children next]
    if {![$child is_leaf]} {
      fail "$name has a hierarchical instance [get_full_name $child]; the tile's netlist is expected flat"
    }
    lappend leaves $child
  }
  $children finish
  dict set tile_cells $name $leaves
}

# PARASITICS
if {$::env(FLAT_TOP_SPEF) ne ""} {
  quiet "read_spef top" [list read_spef $::env(FLAT_TOP_SPEF)]
}
foreach name $tile_names {
  quiet "read_spef $name" [list read_spef -path $name $::env(FLAT_TILE_SPEF)]
}
elapsed parasitics

# Every driver with loads must reach all of them through parasitics. In development, with no top parasitics, a net
# that the top drives is not annotated and a tile's output reaches its loads in the top without them, so only the
# tiles' own nets are judged.
proc tile_of {pin_name} {
  foreach name $::tile_names {
    set prefix [string map {[ \\[ ] \\]} $name]/
    if {[string first $prefix $pin_name] == 0} {
      return $name
    }
  }
  return ""
}

proc has_loads {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    fail "parasitics: the report names a pin $pin_name that the session can't find"
  }
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} {
    return 0
  }
  set pins [$net pin_iterator]
  set loads 0
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load]} {
      incr loads
    }
  }
  $pins finish
  return [expr {$loads > 0}]
}

set captured [quiet "report_parasitic_annotation" {report_parasitic_annotation -report_unannotated}]
set section ""
set driver ""
set unannotated {}
set partial {}
set top_unannotated 0
set top_partial 0
foreach line [split $captured "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    set unannotated_count $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    set partial_count $count
  } elseif {[regexp {^ (\S.*)$} $line -> driver]} {
    if {$section eq "unannotated"} {
      set tile [tile_of $driver]
      if {$tile eq ""} {
        incr top_unannotated
        if {!$development && [has_loads $driver]} {
          dict lappend unannotated top $driver
        }
      } elseif {[has_loads $driver]} {
        dict lappend unannotated $tile $driver
      }
    } elseif {$section eq "partial" && [tile_of $driver] eq ""} {
      incr top_partial
    }
  } elseif {[regexp {^  (\S.*)$} $line -> load] && $section eq "partial"} {
    set tile [tile_of $driver]
    if {!$development || ($tile ne "" && [tile_of $load] eq $tile)} {
      dict lappend partial [expr {$tile eq "" ? "top" : $tile}] "$driver -> $load"
    }
  } elseif {[string trim $line] ne ""} {
    fail "parasitics: unparsed line '$line' in report_parasitic_annotation"
  }
}
if {![info exists unannotated_count] || ![info exists partial_count]} {
  fail "parasitics: report_parasitic_annotation gave no counts"
}
set problems {}
dict for {tile drivers} $unannotated {
  lappend problems "$tile: [llength $drivers] loaded drivers without parasitics, such as [join [lrange $drivers 0 4] {, }]"
}
dict for {tile loads} $partial {
  lappend problems "$tile: [llength $loads] loads outside the parasitics, such as [join [lrange $loads 0 4] {, }]"
}
if {[llength $problems]} {
  foreach problem $problems {
    puts "  $problem"
  }
  fail "parasitics: [llength $problems] instances with unannotated nets"
}
set annotation_note "every loaded net of the tiles annotated"
if {$development} {
  append annotation_note "; development run: $top_unannotated top drivers unannotated, $top_partial partly"
} else {
  append annotation_note " and every net of the top"
}

# CONSTRAINTS
# The SDC counts the port budgets from the mean arrival of the built tree.
set ::clock_tree_built 1

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which would leave every gated register
# unclocked in shift mode. The gates' SE pins are held at 0 instead, so that those registers are timed. The pin's
# constraint wins over the 1 that scan_en propagates, of which OpenSTA warns on each pin.
set released_gates 0
if {$mode eq "shift"} {
  suppress_msg 1521
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
  set released_gates [llength $gates]
  set_case_analysis 0 [get_pins -of_objects $gates -filter "direction == input && name == SE"]
}

# Sign-off reads the top with the tiles and SRAMs as macros, whose pins are no sinks of the tree, so its port
# budgets count from the top's own registers. The clock pins of the tiles' first cells and of the SRAMs are cut
# while the SDC picks its reference register, and joined again after.
proc pattern {name} {
  return [string map {[ \\[ ] \\] * \\* ? \\?} $name]
}

set hidden_clock_pins {}
foreach name $tile_names {
  foreach pin [get_pins -quiet -of_objects [get_nets [pattern $name/clk]]] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
      lappend hidden_clock_pins $pin
    }
  }
}
set srams [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*" *]
foreach pin [get_pins -quiet -of_objects $srams -filter "name == clk"] {
  lappend hidden_clock_pins $pin
}
if {[llength $hidden_clock_pins] < [llength $tile_names] + [llength $srams]} {
  fail "found [llength $hidden_clock_pins] clock pins of tiles and SRAMs to cut while the SDC reads"
}
set_disable_timing $hidden_clock_pins

foreach sdc $::env(FLAT_SDC) {
  quiet "read_sdc $sdc" [list read_sdc $sdc]
}
if {![array exists ::clock_arrival::chosen] || ![array size ::clock_arrival::chosen]} {
  fail "the SDC chose no reference register for its port budgets"
}
set references {}
foreach key [array names ::clock_arrival::chosen] {
  lassign [split $key ,] clock label
  if {[tile_of [pattern $label]] ne ""} {
    fail "the SDC took $label inside a tile as the reference of $clock"
  }
  dict set references $clock $::clock_arrival::chosen($key)
}
unset_disable_timing $hidden_clock_pins
set_propagated_clock [all_clocks]
elapsed constraints

set captured [string trim [quiet "check_setup" {check_setup -verbose}]]
if {$captured ne ""} {
  puts $captured
  fail "check_setup in $mode at $corner"
}
elapsed check_setup
