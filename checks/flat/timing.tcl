source [file join [file dirname [info script]] load.tcl]

set report_file $::env(FLAT_REPORT)
set figures_file $::env(FLAT_FIGURES)
set listed_endpoints 20

# Runs a report command and returns its text, which must not be empty and must hold no warning or error
proc report_text {what command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    fail "$what: $message"
  }
  set problems [lsearch -all -inline -regexp [split $text "\n"] {^(Warning|Error)}]
  if {[llength $problems]} {
    fail "$what: [lindex $problems 0]"
  }
  if {[string trim $text] eq "" || [string match "*No paths found*" $text]} {
    fail "$what: empty report"
  }
  return $text
}

proc finite {what value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    fail "$what: no finite value ($value)"
  }
  return $value
}

# PATH SETS
# A path inside a tile starts and ends in the same tile. Every other path that touches a tile runs between the top
# and a tile.
set top_starts [concat $top_cells [all_inputs -no_clocks]]
foreach name $tile_names {
  dict set tile_set $name 1
}

# The tile that holds a pin, by its full name, or top
proc side_of {pin_name} {
  set head [lindex [split $pin_name /] 0]
  return [expr {[dict exists $::tile_set $head] ? $head : "top"}]
}

# One search from a set of startpoints. For each check and category of its paths, the worst path as {slack startpoint
# endpoint report} and the failing endpoints with their slacks. Path ends die with the next search, so everything
# is taken from them at once.
proc search {start_side from categories_name} {
  upvar 1 $categories_name categories
  set ends [find_timing_paths -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1 -from $from]
  if {![llength $ends]} {
    fail "no path starts in $start_side"
  }
  set worst {}
  foreach end $ends {
    set check [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
    set pin [get_full_name [$end pin]]
    set end_side [side_of $pin]
    if {$start_side eq "top"} {
      set category [expr {$end_side eq "top" ? "top" : "between"}]
    } else {
      set category [expr {$end_side eq $start_side ? "inside" : "between"}]
    }
    set slack [ps [$end slack]]
    foreach key [list "$check $category" "$check $category $start_side"] {
      if {$slack < 0 && (![dict exists $categories $key failing $pin] || $slack < [dict get $categories $key failing $pin])} {
        dict set categories $key failing $pin $slack
      }
      if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack $end]
      }
    }
  }
  dict for {key candidate} $worst {
    lassign $candidate slack end
    if {[dict exists $categories $key path] && [lindex [dict get $categories $key path] 0] <= $slack} {
      continue
    }
    sta::redirect_string_begin
    sta::report_path_ends [list $end]
    set text [sta::redirect_string_end]
    dict set categories $key path [list $slack [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]] $text]
  }
}

proc tns {categories key} {
  set total 0.0
  if {[dict exists $categories $key failing]} {
    foreach slack [dict values [dict get $categories $key failing]] {
      set total [expr {$total + $slack}]
    }
  }
  return [format %.1f $total]
}

proc failing {categories key} {
  return [expr {[dict exists $categories $key failing] ? [dict size [dict get $categories $key failing]] : 0}]
}

# TOTALS
set figures [dict create mode $mode corner $corner development $development]
set check_names {max setup min hold}
foreach {side check} $check_names {
  dict set figures ${check}_wns [format %.1f [finite "$check WNS" [worst_slack -$side]]]
  dict set figures ${check}_tns [format %.1f [finite "$check TNS" [total_negative_slack -$side]]]
}
elapsed totals

# CATEGORIES
sta::set_report_path_format full_clock
set categories {}
foreach name $tile_names {
  search $name [dict get $tile_cells $name] categories
  elapsed "paths from $name"
}
search top $top_starts categories
elapsed "paths from the top"

foreach check {setup hold} {
  foreach name $tile_names {
    if {![dict exists $categories "$check inside $name" path]} {
      fail "$check: no path inside $name"
    }
  }
  foreach category {inside between top} {
    set key "$check $category"
    if {![dict exists $categories $key path]} {
      fail "$check: no path in the category $category"
    }
    lassign [dict get $categories $key path] slack startpoint endpoint path_text
    dict set figures ${check}_${category}_wns $slack
    dict set figures ${check}_${category}_tns [tns $categories $key]
    dict set figures ${check}_${category}_failing [failing $categories $key]
    dict set figures ${check}_${category}_path "$startpoint -> $endpoint"
    set category_paths($check,$category) $path_text
  }
}

# CLOCK ARRIVALS
# Mean latency of the registers' active edges, as the SDC's helper measures it, over the top's own registers and
# over the tiles' registers
set arrivals [::clock_arrival::latencies $sram_cells]
set arrival_rows {}
dict for {clock pins} $arrivals {
  set sums {top 0.0 tiles 0.0}
  set counts {top 0 tiles 0}
  dict for {pin corners} $pins {
    set group [expr {[side_of [get_full_name $pin]] eq "top" ? "top" : "tiles"}]
    dict incr counts $group
    dict set sums $group [expr {[dict get $sums $group] + [lindex [dict values $corners] 0]}]
  }
  foreach group {top tiles} {
    if {[dict get $counts $group]} {
      set mean [ps [expr {[dict get $sums $group] / [dict get $counts $group]}]]
      lappend arrival_rows [format "%-8s %-6s %6d registers, mean latency %s ps" $clock $group [dict get $counts $group] $mean]
      dict set figures latency_${clock}_${group} $mean
    }
  }
}
dict for {clock pin} $references {
  set latency [ps [lindex [dict values [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]] 0]]
  lappend arrival_rows [format "%-8s reference %s, latency %s ps" $clock [get_full_name $pin] $latency]
  dict set figures latency_${clock}_reference $latency
}
elapsed "clock arrivals"

# REPORT
set text {}
lappend text "Flat timing of ctc_top with [llength $tile_names] tiles, mode $mode, corner $corner"
lappend text ""
lappend text "INPUTS"
lappend text "top netlist      $::env(FLAT_TOP_NETLIST)"
lappend text "tile netlist     $::env(FLAT_TILE_NETLIST)"
lappend text "top parasitics   [expr {$::env(FLAT_TOP_SPEF) eq "" ? "none (development run)" : $::env(FLAT_TOP_SPEF)}]"
lappend text "tile parasitics  $::env(FLAT_TILE_SPEF), read under each tile instance"
lappend text "constraints      $::env(FLAT_SDC)"
foreach library $libraries {
  lappend text "Liberty          $library"
}
lappend text "parasitics       $annotation_note"
lappend text "SRAM derate      the SDC's own, 0.90 early and 1.10 late on cell delays, for their single typical view"
if {$mode eq "shift"} {
  lappend text "clock gates      SE held at 0 on $released_gates ICGs, through which OpenSTA passes no edge at SE = 1"
}
lappend text ""
lappend text "CLOCK ARRIVALS"
lappend text {*}$arrival_rows
lappend text "The SDC's port budgets count from the reference register, which it picks among the top's own registers as"
lappend text "sign-off does."
lappend text ""
lappend text "SUMMARY (ps)"
lappend text [format "%-6s %-8s %10s %12s %9s  %s" check paths WNS TNS failing "worst path"]
foreach {side check} $check_names {
  lappend text [format "%-6s %-8s %10s %12s %9s" $check all [dict get $figures ${check}_wns] [dict get $figures ${check}_tns] ""]
  foreach category {inside between top} {
    lappend text [format "%-6s %-8s %10s %12s %9s  %s" $check $category [dict get $figures ${check}_${category}_wns] \
      [dict get $figures ${check}_${category}_tns] [dict get $figures ${check}_${category}_failing] \
      [dict get $figures ${check}_${category}_path]]
  }
}
lappend text ""
lappend text "Categories: inside = start and end in one tile; between = top to tile, tile to top or tile to tile;"
lappend text "top = neither end in a tile. TNS of a category sums the worst path of that category at each failing endpoint."
lappend text ""
lappend text "INSIDE EACH TILE (ps)"
lappend text [format "%-20s %10s %12s %10s %12s" instance "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach name $tile_names {
  set row [list $name]
  foreach check {setup hold} {
    set key "$check inside $name"
    lappend row [lindex [dict get $categories $key path] 0] [tns $categories $key]
  }
  lappend text [format "%-20s %10s %12s %10s %12s" {*}$row]
}

foreach {side check} $check_names {
  lappend text ""
  lappend text "WORST $listed_endpoints [string toupper $check] ENDPOINTS"
  lappend text [string trimright [report_text "$check endpoints" \
    [list report_checks -path_delay $side -format end -group_path_count $listed_endpoints -sort_by_slack -digits 1]]]
}

foreach {side check} $check_names {
  lappend text ""
  lappend text "WORST [string toupper $check] PATH OF EACH GROUP"
  lappend text [string trimright [report_text "$check paths" \
    [list report_checks -path_delay $side -format full_clock -fields {input_pin slew capacitance fanout} -digits 1]]]
  foreach category {inside between} {
    lappend text ""
    lappend text "WORST [string toupper $check] PATH [string toupper $category]"
    lappend text [string trimright $category_paths($check,$category)]
  }
}

set handle [open $report_file w]
puts $handle [join $text "\n"]
close $handle

set handle [open $figures_file w]
dict for {key value} $figures {
  puts $handle "$key\t$value"
}
close $handle
elapsed report
puts "PASS flat timing $mode $corner: setup [dict get $figures setup_wns] ps, hold [dict get $figures hold_wns] ps"
