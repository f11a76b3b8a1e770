source [file join [file dirname [info script]] load.tcl]

set report_file $::env(FLAT_REPORT)
set table_file $::env(FLAT_TABLE)
set loop_blocks $::env(FLAT_LOOP_BLOCKS)
set maximum_register $::env(FLAT_MAXIMUM_REGISTER)

if {$mode ne "func" || $corner ne "slow"} {
  fail "the loop report is made in func at slow, not $mode at $corner"
}
if {![llength $loop_blocks]} {
  fail "no accumulate blocks named"
}
if {$maximum_register eq ""} {
  fail "no running-maximum register named"
}

# LOOP REGISTERS
# The tile's netlist keeps each block's name in its cells' names (u_real_accumulate/accumulator[0]_reg). The
# running maximum's register is u_exponent's output, so it takes the tile's net name (exponent[0]_reg), and its
# D pin is fed from u_exponent.exponent_next through the compare and its select. The shift and add starts at a
# register of the accumulate blocks (the registered shift or the accumulator) and ends at one.
set registers {}
foreach register [all_registers -cells] {
  dict set registers [get_full_name $register] $register
}

proc relative {tile pin_name} {
  set name [string range $pin_name [string length $tile/] end]
  return [file dirname $name]
}

# Worst path from the registers to their own data pins: {slack report startpoint endpoint}. The path is read out
# here, since the next search frees it.
proc worst_loop {name what loop_registers} {
  set data_pins [get_pins -quiet -of_objects $loop_registers -filter "name == D"]
  if {[llength $data_pins] != [llength $loop_registers]} {
    fail "loop: [llength $data_pins] data pins on [llength $loop_registers] $what registers in $name"
  }
  set worst ""
  foreach end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 \
                 -from $loop_registers -to $data_pins] {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    fail "loop: no $what path in $name"
  }
  set slack [ps [$worst slack]]
  if {![string is double -strict $slack] || abs($slack) > 1e9} {
    fail "loop: no finite $what slack in $name"
  }
  sta::redirect_string_begin
  sta::report_path_ends [list $worst]
  set text [sta::redirect_string_end]
  if {[string trim $text] eq ""} {
    fail "loop: empty $what path report in $name"
  }
  set startpoint [relative $name [get_full_name [get_property $worst startpoint]]]
  set endpoint [relative $name [get_full_name [get_property $worst endpoint]]]
  return [list $slack $text $startpoint $endpoint]
}

set rows {}
set paths {}
sta::set_report_path_format full_clock
foreach name $tile_names {
  set maximum_registers {}
  set add_registers {}
  set accumulators {}
  foreach cell [dict get $tile_cells $name] {
    set full [get_full_name $cell]
    if {![dict exists $registers $full]} {
      continue
    }
    set local [string range $full [string length $name/] end]
    if {[string first $maximum_register\[ $local] == 0} {
      lappend maximum_registers $cell
      continue
    }
    foreach block $loop_blocks {
      if {[string first $block/ $local] == 0} {
        lappend add_registers $cell
        if {[string first $block/accumulator\[ $local] == 0} {
          lappend accumulators $cell
        }
        break
      }
    }
  }
  if {[llength $maximum_registers] != 7} {
    fail "loop: [llength $maximum_registers] running-maximum registers in $name, not 7"
  }
  if {![llength $add_registers]} {
    fail "loop: no registers of $loop_blocks in $name"
  }

  lassign [worst_loop $name running-maximum $maximum_registers] maximum_slack maximum_text
  lassign [worst_loop $name shift-and-add $add_registers] add_slack add_text add_start add_stop
  dict set paths $name maximum $maximum_text
  dict set paths $name add $add_text

  # The accumulator's own feedback, through the shifter and the adder
  set feedback ""
  if {[llength $accumulators]} {
    foreach end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 \
                   -from $accumulators -to [get_pins -of_objects $accumulators -filter "name == D"]] {
      set end_slack [ps [$end slack]]
      if {$feedback eq "" || $end_slack < $feedback} {
        set feedback $end_slack
      }
    }
  }
  if {$feedback eq ""} {
    fail "loop: no path from accumulator to accumulator in $name"
  }
  lappend rows [list $name $maximum_slack $add_slack $feedback $add_start $add_stop]
  elapsed "loops of $name"
}

# REPORT
set worst_maximum [lindex [lsort -real -index 1 $rows] 0]
set worst_add [lindex [lsort -real -index 2 $rows] 0]
set text {}
lappend text "Single-cycle loops of each tile instance, func at SS with the SDC's 5% derates, flat"
lappend text ""
lappend text "top netlist      $::env(FLAT_TOP_NETLIST)"
lappend text "tile netlist     $::env(FLAT_TILE_NETLIST)"
lappend text "top parasitics   [expr {$::env(FLAT_TOP_SPEF) eq "" ? "none (development run)" : $::env(FLAT_TOP_SPEF)}]"
lappend text "tile parasitics  $::env(FLAT_TILE_SPEF), read under each tile instance"
lappend text "constraints      $::env(FLAT_SDC)"
lappend text "parasitics       $annotation_note"
lappend text "running maximum  $maximum_register\[*\] in each tile, to their own D pins"
lappend text "shift and add    registers of $loop_blocks in each tile, to their D pins"
lappend text ""
lappend text [format "%-18s %9s %9s %9s  %-44s %s" instance maximum "shift+add" feedback "shift and add startpoint" endpoint]
foreach row $rows {
  lassign $row name maximum_slack add_slack feedback start stop
  lappend text [format "%-18s %9s %9s %9s  %-44s %s" $name $maximum_slack $add_slack $feedback $start $stop]
}
lappend text ""
lappend text "Slacks in ps, each the worst over every path of its loop in the instance. Feedback is the worst from an"
lappend text "accumulator register back to one, through the shifter and the adder."
lappend text ""
lappend text "WORST RUNNING-MAXIMUM PATH ([lindex $worst_maximum 0])"
lappend text [string trimright [dict get $paths [lindex $worst_maximum 0] maximum]]
lappend text ""
lappend text "WORST SHIFT-AND-ADD PATH ([lindex $worst_add 0])"
lappend text [string trimright [dict get $paths [lindex $worst_add 0] add]]

set handle [open $report_file w]
puts $handle [join $text "\n"]
close $handle

set table {}
lappend table "======================"
lappend table "Accumulate-loop report"
lappend table "======================"
lappend table ""
lappend table "The worst setup slack of both single-cycle loops in each tile instance, from flat timing of the top"
lappend table "with the tile's netlist and parasitics under each instance, in func mode at SS with the SDC's 5%"
lappend table "derates. The running maximum runs from the 7-bit exponent register through the compare back to it."
lappend table "The shift and add starts at a register of the tile's accumulate blocks (the registered shift or the"
lappend table "41-bit accumulator) and ends at the data pin of one."
if {$development} {
  lappend table "A development run: the top's netlist was written from its placed database, before its clock tree,"
  lappend table "and was timed without top parasitics. These figures check the script, not the design."
}
lappend table ""
lappend table ".. list-table::"
lappend table "   :header-rows: 1"
lappend table ""
lappend table "   * - instance"
lappend table "     - running maximum (ps)"
lappend table "     - shift and add (ps)"
lappend table "     - shift and add startpoint"
lappend table "     - shift and add endpoint"
foreach row $rows {
  lassign $row name maximum_slack add_slack feedback start stop
  lappend table "   * - ``$name``"
  lappend table "     - $maximum_slack"
  lappend table "     - $add_slack"
  lappend table "     - ``$start``"
  lappend table "     - ``$stop``"
}
set handle [open $table_file w]
puts $handle [join $table "\n"]
close $handle
elapsed report

# Every instance must meet setup on both loops
set missed {}
foreach row $rows {
  lassign $row name maximum_slack add_slack
  if {$maximum_slack < 0} {
    lappend missed "$name running maximum $maximum_slack ps"
  }
  if {$add_slack < 0} {
    lappend missed "$name shift and add $add_slack ps"
  }
}
if {[llength $missed]} {
  fail "loop: setup missed on [join $missed {, }]"
}
puts "PASS loop report: running maximum worst [lindex $worst_maximum 1] ps in [lindex $worst_maximum 0],\
  shift and add worst [lindex $worst_add 2] ps in [lindex $worst_add 0]"
