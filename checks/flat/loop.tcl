source [file join [file dirname [info script]] load.tcl]

set report_file $::env(FLAT_REPORT)
set table_file $::env(FLAT_TABLE)
set loop_blocks $::env(FLAT_LOOP_BLOCKS)

if {$mode ne "func" || $corner ne "slow"} {
  fail "the loop report is made in func at slow, not $mode at $corner"
}
if {![llength $loop_blocks]} {
  fail "no accumulate blocks named"
}

# LOOP REGISTERS
# The tile's netlist keeps each accumulate block's name in its cells' names (u_real_accumulate/accumulator[0]_reg).
# A loop path starts at one of their registers and ends at the data pin of one.
set registers {}
foreach register [all_registers -cells] {
  dict set registers [get_full_name $register] $register
}

proc relative {tile pin_name} {
  set name [string range $pin_name [string length $tile/] end]
  return [file dirname $name]
}

set rows {}
set paths {}
sta::set_report_path_format full_clock
foreach name $tile_names {
  set loop_registers {}
  set accumulators {}
  foreach cell [dict get $tile_cells $name] {
    set full [get_full_name $cell]
    if {![dict exists $registers $full]} {
      continue
    }
    set local [string range $full [string length $name/] end]
    foreach block $loop_blocks {
      if {[string first $block/ $local] == 0} {
        lappend loop_registers $cell
        if {[string first $block/accumulator\[ $local] == 0} {
          lappend accumulators $cell
        }
        break
      }
    }
  }
  if {![llength $loop_registers]} {
    fail "loop: no registers of $loop_blocks in $name"
  }
  set data_pins [get_pins -quiet -of_objects $loop_registers -filter "name == D"]
  if {[llength $data_pins] != [llength $loop_registers]} {
    fail "loop: [llength $data_pins] data pins on [llength $loop_registers] registers in $name"
  }

  set worst ""
  foreach end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 \
                 -from $loop_registers -to $data_pins] {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    fail "loop: no loop path in $name"
  }
  set slack [ps [$worst slack]]
  if {![string is double -strict $slack] || abs($slack) > 1e9} {
    fail "loop: no finite slack in $name"
  }
  set startpoint [relative $name [get_full_name [get_property $worst startpoint]]]
  set endpoint [relative $name [get_full_name [get_property $worst endpoint]]]
  sta::redirect_string_begin
  sta::report_path_ends [list $worst]
  set text [sta::redirect_string_end]
  if {[string trim $text] eq ""} {
    fail "loop: empty path report in $name"
  }
  dict set paths $name $text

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
  lappend rows [list $name $slack $startpoint $endpoint [llength $loop_registers] $feedback]
  elapsed "loop of $name"
}

# REPORT
set worst_row [lindex [lsort -real -index 1 $rows] 0]
set text {}
lappend text "Accumulate loop of each tile instance, func at SS with the SDC's 5% derates, flat"
lappend text ""
lappend text "top netlist      $::env(FLAT_TOP_NETLIST)"
lappend text "tile netlist     $::env(FLAT_TILE_NETLIST)"
lappend text "top parasitics   [expr {$::env(FLAT_TOP_SPEF) eq "" ? "none (development run)" : $::env(FLAT_TOP_SPEF)}]"
lappend text "tile parasitics  $::env(FLAT_TILE_SPEF), read under each tile instance"
lappend text "constraints      $::env(FLAT_SDC)"
lappend text "parasitics       $annotation_note"
lappend text "loop registers   registers of $loop_blocks in each tile, to their D pins"
lappend text ""
lappend text [format "%-18s %9s %10s %9s  %-44s %s" instance registers "slack (ps)" feedback startpoint endpoint]
foreach row $rows {
  lassign $row name slack startpoint endpoint count feedback
  lappend text [format "%-18s %9d %10s %9s  %-44s %s" $name $count $slack $feedback $startpoint $endpoint]
}
lappend text ""
lappend text "Slack is the worst over every loop path of the instance. Feedback is the worst from an accumulator"
lappend text "register back to one, through the shifter and the adder."
lappend text ""
lappend text "WORST LOOP PATH ([lindex $worst_row 0])"
lappend text [string trimright [dict get $paths [lindex $worst_row 0]]]

set handle [open $report_file w]
puts $handle [join $text "\n"]
close $handle

set table {}
lappend table "==============="
lappend table "Accumulate loop"
lappend table "==============="
lappend table ""
lappend table "The worst setup slack of the accumulate loop in each tile instance, from flat timing of the top with"
lappend table "the tile's netlist and parasitics under each instance, in func mode at SS with the SDC's 5% derates."
lappend table "A loop path starts at a register of the tile's accumulate blocks and ends at the data pin of one."
if {$development} {
  lappend table "A development run: the top's netlist was written from its placed database, before its clock tree,"
  lappend table "and was timed without top parasitics. These figures check the script, not the design."
}
lappend table ""
lappend table ".. list-table::"
lappend table "   :header-rows: 1"
lappend table ""
lappend table "   * - instance"
lappend table "     - worst loop slack (ps)"
lappend table "     - startpoint"
lappend table "     - endpoint"
foreach row $rows {
  lassign $row name slack startpoint endpoint
  lappend table "   * - ``$name``"
  lappend table "     - $slack"
  lappend table "     - ``$startpoint``"
  lappend table "     - ``$endpoint``"
}
set handle [open $table_file w]
puts $handle [join $table "\n"]
close $handle
elapsed report
puts "PASS loop report: worst [lindex $worst_row 1] ps in [lindex $worst_row 0]"
