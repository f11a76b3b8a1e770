set clock_name clk
set tile_master ctc_tile
set corners {slow typical fast}
set view_tolerance 1.0                            ;# ps between the tile's views and its database

set passed 0
set failed 0
source [file join [file dirname [info script]] layout_common.tcl]

proc ps {value} {
  return [expr {[sta::time_ui_sta $value] * 1e12}]
}

# Arrivals as {early late} pairs: {count earliest mean latest}, the mean taken midway between early and late
proc spread {arrivals} {
  set count [llength $arrivals]
  if {$count == 0} {
    error "no arrivals"
  }
  set low [tcl::mathfunc::min {*}[lmap pair $arrivals {lindex $pair 0}]]
  set high [tcl::mathfunc::max {*}[lmap pair $arrivals {lindex $pair 1}]]
  set sum [tcl::mathop::+ {*}[lmap pair $arrivals {expr {([lindex $pair 0] + [lindex $pair 1]) / 2}}]]
  return [list $count $low [expr {$sum / $count}] $high]
}

proc spread_text {arrivals} {
  lassign [spread $arrivals] count low mean high
  return [format "%d at %.1f / %.1f / %.1f ps (min / mean / max), skew %.1f ps" $count $low $mean $high \
    [expr {$high - $low}]]
}

# Clock tree paths of the clk pin in a Liberty view, in ps, as {min max}
proc insertion_delay {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
    error "no time_unit of 1ps or 1ns in $file"
  }
  set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
  if {![regexp -indices {pin\s*\(\s*"?clk"?\s*\)\s*\{} $text start]} {
    error "no pin clk in $file"
  }
  set group [string range $text [lindex $start 1] end]
  if {[regexp -indices {\n\s*pin\s*\(} $group next]} {
    set group [string range $group 0 [lindex $next 0]]
  }
  set delays {}
  foreach side {min max} {
    set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)} $side]
    if {![regexp $pattern $group -> value]} {
      error "no ${side}_clock_tree_path rise on pin clk in $file"
    }
    lappend delays [expr {$value * $scale}]
  }
  return $delays
}

# INPUTS
check "inputs" {
  set missing {}
  foreach name {CLOCK_LEVEL CLOCK_CORNER CLOCK_ODB CLOCK_SPEF CLOCK_SDC CLOCK_CONFIG FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      lappend missing $name
    }
  }
  set level [expr {[info exists ::env(CLOCK_LEVEL)] ? $::env(CLOCK_LEVEL) : ""}]
  set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : ""}]
  list [expr {[llength $missing] == 0 && $level in {ctc_tile ctc_top} && $corner in $corners}] \
    "level $level at $corner[first $missing]"
}
stop_on_failure

# The tile's views come from TILE_VIEWS, which CLOCK_TILE_VIEWS overrides.
set overrides {}
set views ""
if {[info exists ::env(CLOCK_TILE_VIEWS)] && $::env(CLOCK_TILE_VIEWS) ne ""} {
  set views [file join [pwd] $::env(CLOCK_TILE_VIEWS)]
  lappend overrides TILE_VIEWS=$views
}
set libraries_name [string toupper $corner]_LIB_FILES
set settings {}
check "settings" {
  set settings [flow_settings $::env(CLOCK_CONFIG) [list $libraries_name PLATFORM_DIR LAYER_PARASITICS_FILE] {*}$overrides]
  if {![dict exists $settings $libraries_name] || [dict get $settings $libraries_name] eq ""} {
    error "$libraries_name is not set in $::env(CLOCK_CONFIG)"
  }
  list 1 "[llength [dict get $settings $libraries_name]] Liberty files of $libraries_name"
}
stop_on_failure

# LIBRARIES
set tile_view ""
check "libraries" {
  foreach file [dict get $settings $libraries_name] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
    if {[file tail $file] eq "${tile_master}_$corner.lib"} {
      set tile_view $file
    }
    read_liberty $file
  }
  list 1 "read [llength [dict get $settings $libraries_name]] files"
}
stop_on_failure

# At the top the loaded view gives the insertion delay. At the tile the views are compared with the tree below.
set view_delays {}
if {$level eq "ctc_top" || $views ne ""} {
  check "tile view" {
    if {$level eq "ctc_tile"} {
      set tile_view $views/${tile_master}_$corner.lib
    }
    if {$tile_view eq ""} {
      error "no ${tile_master}_$corner.lib among $libraries_name"
    }
    if {![file readable $tile_view]} {
      error "cannot read $tile_view"
    }
    set view_delays [insertion_delay $tile_view]
    list 1 [format "%s, clock tree paths %.1f to %.1f ps" $tile_view {*}$view_delays]
  }
  stop_on_failure
}

# DATABASE AND CONSTRAINTS
# The tile is timed without driving cells, as its views were written, so that its figures and theirs count from
# an ideal edge at the clk pin.
check "database" {
  foreach name {CLOCK_ODB CLOCK_SDC} {
    if {![file readable $::env($name)]} {
      error "cannot read $::env($name)"
    }
  }
  read_db $::env(CLOCK_ODB)
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne $level} {
    error "no block $level in $::env(CLOCK_ODB)"
  }
  if {$level eq "ctc_tile"} {
    set ::env(NO_DRIVING_CELLS) 1
  }
  read_sdc $::env(CLOCK_SDC)
  list 1 "$::env(CLOCK_ODB), $::env(CLOCK_SDC)"
}
stop_on_failure

# Placement alone gives estimated parasitics, for trying the script before the tree is built.
check "parasitics" {
  if {$::env(CLOCK_SPEF) eq "placement"} {
    foreach name {PLATFORM_DIR LAYER_PARASITICS_FILE} {
      set ::env($name) [dict get $settings $name]
    }
    set ::env(PROJECT_DIR) [pwd]
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
    set source "estimated from placement, not extracted"
  } else {
    if {![file readable $::env(CLOCK_SPEF)]} {
      error "cannot read $::env(CLOCK_SPEF)"
    }
    read_spef $::env(CLOCK_SPEF)
    set source $::env(CLOCK_SPEF)
  }
  list 1 $source
}
stop_on_failure

# A SPEF of another design leaves nets bare without an error. Drivers of no load, such as the tree's dummy loads,
# need no parasitics. The loads listed under a partly annotated driver are skipped, since their driver fails.
if {$::env(CLOCK_SPEF) ne "placement"} {
  check "annotation" {
    sta::redirect_string_begin
    set status [catch {report_parasitic_annotation -report_unannotated} message]
    set text [sta::redirect_string_end]
    if {$status} {
      error $message
    }
    set listed 0
    set found 0
    set bare {}
    foreach line [split $text \n] {
      if {[regexp {^Found ([0-9]+) (partially )?unannotated drivers\.$} $line -> count]} {
        incr found $count
      } elseif {[regexp {^ (\S+)$} $line -> name]} {
        incr listed
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
          set port [get_ports -quiet $name]
          if {[llength $port] != 1} {
            error "no pin $name"
          }
          set pin [sta::get_port_pin $port]
        }
        set net [$pin net]
        if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
          lappend bare $name
        }
      } elseif {[regexp {^  \S+$} $line]} {
        continue
      } elseif {[string trim $line] ne ""} {
        error "unread line '$line'"
      }
    }
    if {$listed != $found} {
      error "$listed drivers listed for $found found"
    }
    list [expr {[llength $bare] == 0}] [format "%d driven nets without parasitics, %d bare drivers of no load%s" \
      [llength $bare] [expr {$found - [llength $bare]}] [first $bare]]
  }
  stop_on_failure
}

# Derates are removed, as the views' clock tree paths have none. Early and late arrivals still differ by the
# libraries' ranges of pin capacitance.
unset_timing_derate
set_propagated_clock [all_clocks]

# CLOCK PINS
# Registers by their active clock edge. A macro's clock pin stands for the registers inside it.
set registers {}
set register_nets {}
set srams {}
set tiles {}
check "clock pins" {
  set clock [get_clocks $clock_name]
  set falling [all_registers -clock_pins -fall_clock $clock]
  if {[llength $falling] > 0} {
    error "[llength $falling] clock pins on the falling edge of $clock_name, which this script does not measure"
  }
  set port [sta::get_port_pin [get_ports $clock_name]]
  set origin [list [ps [get_property $port arrival_min_rise]] [ps [get_property $port arrival_max_rise]]]
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    set name [get_full_name $pin]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      error "no clock arrival at $name"
    }
    set latency [list [expr {[ps $early] - [lindex $origin 0]}] [expr {[ps $late] - [lindex $origin 1]}]]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [$inst getMaster]
    if {![$master isBlock]} {
      lappend registers $latency
      lappend register_nets [get_full_name [get_nets -of_objects $pin]]
    } elseif {[$master getName] eq $tile_master} {
      dict set tiles [$inst getName] $latency
    } else {
      lappend srams $latency
    }
  }
  list [expr {[llength $registers] > 0}] [format "%d registers, %d SRAMs, %d tiles on %s, from the port at %.1f to %.1f ps" \
    [llength $registers] [llength $srams] [dict size $tiles] $clock_name {*}$origin]
}
stop_on_failure

# FIGURES
check "registers" {
  list 1 [spread_text $registers]
}
lassign [spread $registers] count low mean high

# Registers more than a tenth of the period's half from the mean, by the clock net that drives them
set off_limit 60.0
check "registers off the mean" {
  set off [dict create]
  foreach latency $registers net $register_nets {
    set offset [expr {([lindex $latency 0] + [lindex $latency 1]) / 2 - $mean}]
    if {abs($offset) > $off_limit} {
      dict lappend off $net $offset
    }
  }
  set listed {}
  set total 0
  dict for {net offsets} $off {
    incr total [llength $offsets]
    lappend listed [format "%s %d at %+.1f ps" $net [llength $offsets] \
      [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]]
  }
  list 1 [format "%d of %d registers more than %.0f ps from the mean%s" $total [llength $registers] $off_limit \
    [expr {$total ? ": [join $listed {; }]" : ""}]]
}

if {$level eq "ctc_tile"} {
  if {[llength $view_delays] == 2} {
    check "views against the tree" {
      lassign $view_delays view_low view_high
      list [expr {abs($view_low - $low) <= $view_tolerance && abs($view_high - $high) <= $view_tolerance}] \
        [format "views %.1f to %.1f ps, tree %.1f to %.1f ps, within %.1f ps" $view_low $view_high $low $high \
          $view_tolerance]
    }
  }
  set hierarchy [list $low $high]
} else {
  lassign $view_delays view_low view_high
  set hierarchy [list $low $high]

  check "SRAM clock pins" {
    lassign [spread $srams] sram_count sram_low sram_mean sram_high
    lappend hierarchy $sram_low $sram_high
    list 1 [format "%s, mean %+.1f ps from the registers'" [spread_text $srams] [expr {$sram_mean - $mean}]]
  }

  # A tile's registers arrive after its clk pin by its clock tree paths.
  foreach {name latency} $tiles {
    lassign $latency early late
    check "tile [string map {\\ {}} $name]" {
      lappend hierarchy [expr {$early + $view_low}] [expr {$late + $view_high}]
      list 1 [format "clk pin %.1f to %.1f ps, registers %.1f to %.1f ps, latest %+.1f ps from the registers' mean" \
        $early $late [expr {$early + $view_low}] [expr {$late + $view_high}] [expr {$late + $view_high - $mean}]]
    }
  }
  if {[dict size $tiles] == 0} {
    check "tiles" {
      list 0 "no $tile_master clock pin on $clock_name"
    }
  }
}

check "hierarchy" {
  set hierarchy_low [tcl::mathfunc::min {*}$hierarchy]
  set hierarchy_high [tcl::mathfunc::max {*}$hierarchy]
  list 1 [format "%s at %s: %.1f to %.1f ps, skew %.1f ps" $level $corner $hierarchy_low $hierarchy_high \
    [expr {$hierarchy_high - $hierarchy_low}]]
}

finish
