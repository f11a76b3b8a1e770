# ECO on a routed level: the last violations are mended on the routed database, as a stage of its own.
# It reads the final database and its extracted parasitics, and writes 6_1_fill.odb of another flow variant, from
# which ORFS's final report and GDS stages run unchanged.
# Its settings are in the Tcl file ECO_SETTINGS. OpenROAD reads this script while it runs it, so a round runs a copy
# taken at its start: rounds 3 and 4, whose script was edited while they ran, ended on garbled command names.
# A round mends, in this order:
#   - long clock wires: a clock net with a sink slower than eco_clock_slew (at the slow corner; the wire dominates,
#     so the typical corner is within 5% of it) gets a buffer for each cluster of its sinks, and repeaters along any
#     run longer than eco_clock_step;
#   - port skew: early leaves get buffers in front of their registers, late port registers move up their branch;
#   - signal slew: a repeater on each net with a pin near the limit, then repair_design for capacitance;
#   - setup, then hold, by repair_timing.
# From round eco_extracted_round on, the steps that read timing run on the last extraction, ahead of any edit that
# would leave their nets unextracted: hold repair first, then port skew, then clock slew. A late port register that
# moves up, and a cluster of slow clock sinks far from its driver, are fed by a copy of the driver of the net they
# belong on (eco_copy_driver), and a slew pin's driver is upsized before a repeater is tried. No resizer repair
# follows these edits. From round eco_unfold_round on, the copies give way to a buffer at their loads
# (eco_unfold_copies), slew drivers are upsized as before, the port step is left out and hold repair comes last.
# Unchanged nets keep their extracted parasitics, and changed ones are timed without their wires until the round
# extracts again; the margins allow for that. A round places only new and resized cells, destroys the wires of nets
# whose pins changed or moved (with eco_route_from_guides, of every signal net), routes them again (incremental global
# route, then detailed route on its guides, round obstructions at the markers that the chain's earlier routes left; a
# route that leaves markers runs again, up to eco_route_retries times, with the wires of the nets that they name
# destroyed and their guides moved out of gcells that the edge of a macro beside the marker cuts; markers still left
# end the session with the database written, and a repair session routes their nets again round obstructions) and
# extracts the whole level. A detailed route costs 30 to 80 minutes (the faster on the machine of top-final-14), so a
# further round runs only while something is still
# missed, up to eco_rounds. Each state's figures go to ECO_SUMMARY, one line a figure.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) $::env(ECO_IN_SDC)
# The flow leaves scan_en free so that shift paths get hold repair, and its SDC then times scan_en as a clk input
# into the cfg_clk domain (top-eco-9 round 1: -150 ps on max_delay paths to cfg_clk SE pins, after repair had buffered
# scan_en). Sign-off's modes hold scan_en constant, and scan paths are timed through SI in either, so the ECO reads
# the functional-mode SDC (eco_constrain, once the first parasitics are read).
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1
source $::env(FASTROUTE_TCL)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_SETTINGS)
set clock_slew_target $eco_clock_slew
set clock_step $eco_clock_step
set clock_radius $eco_clock_radius
set clock_buffer [[ord::get_db] findMaster $eco_clock_buffer]
if {$clock_buffer eq "NULL"} {
  error "eco: no master $eco_clock_buffer"
}
# A repair session (ECO_REPAIR_ROUND, below) adds its lines to those of the round's first session
set repair [env_var_exists_and_non_empty ECO_REPAIR_ROUND]
set summary [open $::env(ECO_SUMMARY) [expr {$repair ? "a" : "w"}]]

proc eco_read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# The SDC's port budgets count from the register nearest the clock's mean arrival (at_mean_arrival), which it picks
# as it is read. So it is read once the first parasitics are. (Read before them, as up to round 2, it took a reference
# register 21 ps later at FF than sign-off's: the ECO saw +7.9 ps of hold from ld_valid where sign-off saw -13.7.)
# It is read only once: an input delay with a reference pin can't be replaced in OpenSTA, so a second reading adds
# delays beside the first. Later figures of the session keep the first reference register; sign-off picks its own
# on the final layout.
proc eco_constrain {} {
  read_sdc $::env(CTC_SDC)
  set_propagated_clock [all_clocks]
}

# Extracts a database written by the round in another session (flow/scripts/eco_extract.tcl), and reads the result
proc eco_extract {odb name} {
  set spef $::env(RESULTS_DIR)/$name.spef
  set log $::env(LOG_DIR)/6_0_$name.log
  exec env EXTRACT_DB=$odb EXTRACT_SPEF=$spef $::env(OPENROAD_EXE) -no_init -no_splash -exit \
    -threads $::env(NUM_CORES) $::env(ECO_EXTRACT_TCL) > $log 2>@1
  if {![file exists $spef]} {
    error "eco: extraction of $odb wrote no $spef, see $log"
  }
  eco_read_parasitics $spef
}

# Clock sinks: clock pins of registers and clock gates. The SRAMs' and tiles' clock pins hang on the trunk, which
# is balanced against the tiles' insertion delay; sign-off's clock slew bar is on the registers.
proc eco_clock_sinks {} {
  set block [ord::get_db_block]
  set sinks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK clk}} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc eco_iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Clock nets with a sink slower than the target, the number of such sinks, and the worst slew
proc eco_slow_clock_nets {} {
  global clock_slew_target
  set nets [dict create]
  set worst 0.0
  set over 0
  foreach iterm [eco_clock_sinks] {
    set slew [get_property [get_pins [eco_iterm_name $iterm]] slew_max]
    if {$slew eq ""} {
      error "eco: no slew at [eco_iterm_name $iterm]"
    }
    set worst [expr {max($worst, $slew)}]
    if {$slew > $clock_slew_target} {
      incr over
      dict set nets [[$iterm getNet] getName] 1
    }
  }
  return [list [dict keys $nets] $over $worst]
}

proc eco_report {label} {
  global summary
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach {check min_max} {setup max hold min} {
      set slack [sta::format_time [sta::worst_slack_scene $scene $min_max] 2]
      puts $summary "$label $corner ${check}_ps $slack"
    }
  }
  puts $summary "$label slew_violations [sta::max_slew_violation_count]"
  puts $summary "$label capacitance_violations [sta::max_capacitance_violation_count]"
  lassign [eco_slow_clock_nets] nets over worst
  puts $summary "$label clock_slew_worst_ps [format %.1f $worst]"
  puts $summary "$label clock_pins_over $over"
  puts $summary "$label clock_nets_over [llength $nets]"
  lassign [eco_port_spread] registers mean first last
  puts $summary "$label port_spread_ps [format {%.1f %.1f} [expr {$first - $mean}] [expr {$last - $mean}]]"
  puts $summary "$label instances [llength [[ord::get_db_block] getInsts]]"
  flush $summary
}

# What every instance is and where it stands, and which pins every net has
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set insts [dict create]
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [eco_iterm_name $iterm]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $insts $nets]
}

# Instances that are new or changed master since a snapshot
proc eco_changed_insts {snapshot} {
  set before [lindex $snapshot 0]
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Nets whose pins changed or whose instances moved since a snapshot
proc eco_changed_nets {snapshot} {
  lassign $snapshot insts nets
  set block [ord::get_db_block]
  set changed {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set pins {}
    set moved 0
    foreach iterm [$net getITerms] {
      lappend pins [eco_iterm_name $iterm]
      set inst [$iterm getInst]
      set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      if {![dict exists $insts [$inst getName]] || [dict get $insts [$inst getName]] ne $now} {
        set moved 1
      }
    }
    if {$moved || ![dict exists $nets $name] || [dict get $nets $name] ne [lsort $pins]} {
      lappend changed $net
    }
  }
  return $changed
}

# Places new and resized cells around the rest, which stay where they are
proc eco_place {snapshot} {
  set block [ord::get_db_block]
  set fresh [dict create]
  foreach inst [eco_changed_insts $snapshot] {
    dict set fresh [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $fresh [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return [dict size $fresh]
}

# A detailed route, with its marker report. Once eco_route has destroyed every signal wire, no net keeps a wire that
# the router could find a pin's access point blocked against, which stopped round 1 of top-eco-14 (below).
proc eco_detailed_route {report} {
  detailed_route -output_drc $report -output_maze $::env(RESULTS_DIR)/eco_maze.log -droute_end_iter 64 -verbose 1
}

# Routing obstructions round the markers that the earlier routes of the chain left, and their nets' guides moved off
# the macro's edge beside them, for a round's first route (eco_known_markers): ECO_MARKER_REPORTS names their marker reports, the base layout's route first, and of a round
# whose repair session renamed its first route's report to REPORT.first, that one is read. The markers recur, since
# every round routes the unchanged nets on the same guides: the base layout's route kept two M6 markers beside tile 2
# (net9211, a via from M7 to M6 21 nm from the tile's obstruction, on the gcell column along the tile's edge) from its
# 20th pass to its 64th, and round 1's route left the same two (top-eco-14, top-final-14), each round then costing a
# repair session. The obstructions are those of the repair session (eco_marker_keepouts), made before the session's
# first detailed route, the only call that reads them, and removed after it; with them alone, round 1 of top-eco-15
# put the same via 2 um further north, so the guides move too (eco_marker_guides). A named report that is missing
# stops the round.
proc eco_known_marker_reports {} {
  if {!$::eco_known_markers} {
    return {}
  }
  if {![info exists ::env(ECO_MARKER_REPORTS)] || [llength $::env(ECO_MARKER_REPORTS)] == 0} {
    error "eco: eco_known_markers is set and ECO_MARKER_REPORTS names no report"
  }
  set reports {}
  foreach report $::env(ECO_MARKER_REPORTS) {
    if {[file exists $report.first]} {
      set report $report.first
    }
    if {![file exists $report]} {
      error "eco: no marker report $report"
    }
    lappend reports $report
  }
  return $reports
}

proc eco_known_marker_keepouts {} {
  set keepouts {}
  foreach report [eco_known_marker_reports] {
    lappend keepouts {*}[eco_marker_keepouts $report]
  }
  return $keepouts
}

# The guides of the known markers' nets, moved off the macro's edge beside them (eco_marker_guides)
proc eco_known_marker_guides {} {
  set moved 0
  foreach report [eco_known_marker_reports] {
    incr moved [eco_marker_guides $report]
  }
  return $moved
}

# Routes again every net whose pins changed or moved, and with eco_route_from_guides every signal net, on the
# incremental global route's guides. top-eco-14 round 1, routing only the changed nets, stopped 7 minutes into its
# first pass on DRT-1231 (a pin with no access point) at u_load_port.expected[0][0]_reg/SE, a cell and net that the
# round had not touched, while pin access had found points for every pin; run again in the same session with that
# cell's nets unrouted, it stopped so on u_sequencer.a_next[7]_reg/SE, and the third try's passes held at 6,521
# violations (shorts on M2, M4 and M6) where the base layout's route had 1,732 after its first.
proc eco_route {snapshot label} {
  global summary eco_route_from_guides
  set changed [eco_changed_nets $snapshot]
  puts $summary "$label changed_nets [llength $changed]"
  set nets $changed
  if {$eco_route_from_guides} {
    set nets [eco_signal_nets]
  }
  eco_destroy_wires $nets
  puts $summary "$label rerouted_nets [llength $nets]"
  flush $summary
  global_route -end_incremental
  set keepouts [eco_known_marker_keepouts]
  puts $summary "$label known_marker_keepouts [llength $keepouts]"
  puts $summary "$label known_marker_guides_moved [eco_known_marker_guides]"
  flush $summary
  set report $::env(REPORTS_DIR)/eco_${label}_drc.rpt
  eco_detailed_route $report
  foreach obstruction $keepouts {
    odb::dbObstruction_destroy $obstruction
  }
  set violations [drt::detailed_route_num_drvs]
  puts $summary "$label route_violations $violations"
  flush $summary
  # A marker that the route leaves is mended by routing the nets that the markers name again, with their guides moved
  # out of the gcells that a macro's edge cuts where the marker lies beside that macro (eco_marker_guides)
  for {set retry 1} {$violations != 0 && $retry <= $::eco_route_retries} {incr retry} {
    set marked [eco_marker_nets $report]
    puts $summary "$label retry${retry}_marker_nets [llength $marked]"
    flush $summary
    if {[llength $marked] == 0} {
      break
    }
    eco_destroy_wires $marked
    puts $summary "$label retry${retry}_guides_moved [eco_marker_guides $report]"
    flush $summary
    file rename -force $report $report.$retry
    eco_detailed_route $report
    set violations [drt::detailed_route_num_drvs]
    puts $summary "$label retry${retry}_route_violations $violations"
    flush $summary
  }
  if {$violations != 0} {
    # Kept, so that the violations can be read and the route continued without repeating the round
    orfs_write_db $::env(RESULTS_DIR)/6_0_eco_${label}_violations.odb
    error "eco: $violations routing violations after $label, database in 6_0_eco_${label}_violations.odb"
  }
}

# Moves the guides of nets that a marker beside a macro names out of the gcells that the macro's edge cuts, and
# returns how many it moved. top-eco-11 round 2: the global route guided net19904 down the gcell column that the
# edge of tile 5's A SRAM cuts (x 126.54 to 127.11, the SRAM ending at 127.024); its M2 jogs there stayed spacing
# markers beside the SRAM's obstruction for 60 passes, and again when the net alone was routed anew on that guide.
# The detailed router reads the guides again at each call (obstructions made after its first call it does not
# read). A guide box of such a net that straddles an edge of the macro, or lies outside it within a gcell of the
# edge, and is at most a gcell and a half across it moves one box width away from the macro; longer boxes stay, and
# the moved boxes still meet them. A net with a pin on that macro keeps its guides. top-final-14: net9211's M7 guide,
# the gcell column x 239.97 to 240.54 along tile 2's edge (x 240.576), led the router to a via from M7 to M6 21 nm
# from the tile's M6 obstruction; with obstructions on M5 and M7 round that marker, the route put the same via 2 um
# further north (top-eco-15 round 1).
proc eco_marker_guides {report} {
  set block [ord::get_db_block]
  set moved 0
  set file [open $report r]
  set pairs {}
  set insts {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set insts {}
      set nets {}
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^inst:(.+)$} $source -> name]} {
          set inst [$block findInst $name]
          if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $name]]
          }
          if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
            lappend insts $inst
          }
        } elseif {[regexp {^net:(.+)$} $source -> name]} {
          set net [$block findNet $name]
          if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
          }
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
          }
        }
      }
      foreach inst $insts {
        foreach net $nets {
          if {[list $inst $net] ni $pairs} {
            lappend pairs [list $inst $net]
          }
        }
      }
    }
  }
  close $file
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set step [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set limit [expr {$step * 3 / 2}]
  set moves {}
  foreach pair $pairs {
    lassign $pair inst net
    set m [$inst getBBox]
    # A net with a pin on the macro keeps its guides there, where it reaches that pin
    set on_macro 0
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        set on_macro 1
      }
    }
    if {$on_macro} {
      continue
    }
    foreach guide [$net getGuides] {
      set b [$guide getBox]
      set w [expr {[$b xMax] - [$b xMin]}]
      set h [expr {[$b yMax] - [$b yMin]}]
      set dx 0
      set dy 0
      set beside_y [expr {[$b yMax] > [$m yMin] && [$b yMin] < [$m yMax]}]
      set beside_x [expr {[$b xMax] > [$m xMin] && [$b xMin] < [$m xMax]}]
      if {$beside_y && $w <= $limit && [$b xMin] < [$m xMax] + $step && [$b xMax] > [$m xMax]} {
        set dx $w
      } elseif {$beside_y && $w <= $limit && [$b xMin] < [$m xMin] && [$b xMax] > [$m xMin] - $step} {
        set dx [expr {-$w}]
      } elseif {$beside_x && $h <= $limit && [$b yMin] < [$m yMax] + $step && [$b yMax] > [$m yMax]} {
        set dy $h
      } elseif {$beside_x && $h <= $limit && [$b yMin] < [$m yMin] && [$b yMax] > [$m yMin] - $step} {
        set dy [expr {-$h}]
      }
      if {$dx == 0 && $dy == 0} {
        continue
      }
      lappend moves [list $net $guide $dx $dy]
    }
  }
  # Where another guide box of the net meets a moved box, the part that they share moves with it as a new box, so
  # that the net's guides stay joined (a long M7 box moved off the edge meets its M6 box at the far end so again)
  set added {}
  foreach move $moves {
    lassign $move net guide dx dy
    set b [$guide getBox]
    foreach other [$net getGuides] {
      if {$other eq $guide} {
        continue
      }
      set o [$other getBox]
      set x1 [expr {max([$o xMin], [$b xMin])}]
      set y1 [expr {max([$o yMin], [$b yMin])}]
      set x2 [expr {min([$o xMax], [$b xMax])}]
      set y2 [expr {min([$o yMax], [$b yMax])}]
      if {$x1 >= $x2 || $y1 >= $y2} {
        continue
      }
      set key [list $net [[$other getLayer] getName] [expr {$x1 + $dx}] [expr {$y1 + $dy}] [expr {$x2 + $dx}] \
        [expr {$y2 + $dy}]]
      if {$key ni $added} {
        lappend added $key
        odb::dbGuide_create $net [$other getLayer] [$other getViaLayer] [odb::new_Rect {*}[lrange $key 2 5]] \
          [$other isCongested]
      }
    }
  }
  foreach move $moves {
    lassign $move net guide dx dy
    set b [$guide getBox]
    set box [odb::new_Rect [expr {[$b xMin] + $dx}] [expr {[$b yMin] + $dy}] [expr {[$b xMax] + $dx}] \
      [expr {[$b yMax] + $dy}]]
    odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] $box [$guide isCongested]
    odb::dbGuide_destroy $guide
    incr moved
  }
  return $moved
}

# Routing obstructions round the markers that a round's first session left, for the repair session. Each marker's
# box, grown by eco_marker_keepout um on every side and cut back short of the standard cells around it (whose pins
# would lose their access), is obstructed on its layer and the routing layers next to it (from M2 up), save on a
# layer where a pin in the box lies. A marker on a standard cell gets none. The detailed router reads obstructions
# only at its first call in a session (top-eco-12 round 2: made before a second call, they changed nothing), so they
# are made in a session of their own before its only route, and removed after it: they add no shape to the layout.
proc eco_marker_keepouts {report} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set grow [expr {round($::eco_marker_keepout * $dbu)}]
  set routing {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend routing [$layer getName]
    }
  }
  set obstructions {}
  set file [open $report r]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> \
            x1 y1 x2 y2 layer_name]} {
      continue
    }
    set mx1 [expr {round($x1 * $dbu)}]
    set my1 [expr {round($y1 * $dbu)}]
    set mx2 [expr {round($x2 * $dbu)}]
    set my2 [expr {round($y2 * $dbu)}]
    set bx1 [expr {$mx1 - $grow}]
    set by1 [expr {$my1 - $grow}]
    set bx2 [expr {$mx2 + $grow}]
    set by2 [expr {$my2 + $grow}]
    set index [lsearch -exact $routing $layer_name]
    if {$index < 0} {
      # A marker on a cut layer: its neighbours are the routing layers below and above it
      set layer [$tech findLayer $layer_name]
      if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
        close $file
        error "eco: marker on unknown layer $layer_name"
      }
      set index [lsearch -exact $routing [[$layer getLowerLayer] getName]]
      set layers [lrange $routing $index [expr {$index + 1}]]
    } else {
      set layers [lrange $routing [expr {max($index - 1, 0)}] [expr {$index + 1}]]
    }
    set layers [lsearch -all -inline -not -exact $layers [lindex $routing 0]]
    set on_cell 0
    set pin_layers {}
    foreach inst [$block getInsts] {
      set ibox [$inst getBBox]
      if {[$ibox xMax] <= $bx1 || [$ibox xMin] >= $bx2 || [$ibox yMax] <= $by1 || [$ibox yMin] >= $by2} {
        continue
      }
      if {![[$inst getMaster] isBlock]} {
        # Cut the box back to the side of the cell that faces the marker
        if {[$ibox xMin] >= $mx2} {
          set bx2 [$ibox xMin]
        } elseif {[$ibox xMax] <= $mx1} {
          set bx1 [$ibox xMax]
        } elseif {[$ibox yMin] >= $my2} {
          set by2 [$ibox yMin]
        } elseif {[$ibox yMax] <= $my1} {
          set by1 [$ibox yMax]
        } else {
          set on_cell 1
          break
        }
        continue
      }
      foreach iterm [$inst getITerms] {
        set pbox [$iterm getBBox]
        if {[$pbox xMax] <= $bx1 || [$pbox xMin] >= $bx2 || [$pbox yMax] <= $by1 || [$pbox yMin] >= $by2} {
          continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
          foreach geometry [$mpin getGeometry] {
            lappend pin_layers [[$geometry getTechLayer] getName]
          }
        }
      }
    }
    if {$on_cell} {
      continue
    }
    foreach name $layers {
      if {$name ni $pin_layers} {
        lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $name] $bx1 $by1 $bx2 $by2]
      }
    }
  }
  close $file
  return $obstructions
}

# Every signal net of the block
proc eco_signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

proc eco_destroy_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# The repair session of a round whose first session ended with markers (6_0_eco_LABEL_violations.odb): the nets
# that the markers name, and with eco_route_from_guides every signal net, lose their wires and are routed again on
# their guides, the first route of this session, round obstructions at those markers and at the chain's earlier
# ones (eco_marker_keepouts, eco_known_marker_keepouts). top-eco-13 round 2: the marker beside tile 5's A SRAM
# outlived the first route and both retries of its session, the second with the net's guides moved a gcell off the
# SRAM's edge, and the repair session routed it clean. top-eco-14 round 1 (top-final-14's rebuild): the repair
# session that rerouted only the marked net, with the other wires kept, stopped in its third pass on DRT-1231 at
# a_write_data[250]_reg/SI, a pin that it had not touched, as the round's first try had when it rerouted only the
# changed nets.
proc eco_repair_route {label} {
  global summary eco_route_from_guides
  set report $::env(REPORTS_DIR)/eco_${label}_drc.rpt
  set marked [eco_marker_nets $report]
  set keepouts [eco_marker_keepouts $report]
  puts $summary "$label repair_marker_nets [llength $marked]"
  puts $summary "$label repair_keepouts [llength $keepouts]"
  flush $summary
  if {[llength $marked] == 0 || [llength $keepouts] == 0} {
    error "eco: the markers of $report name no net or lie where no obstruction can be made"
  }
  set known [eco_known_marker_keepouts]
  puts $summary "$label repair_known_marker_keepouts [llength $known]"
  lappend keepouts {*}$known
  puts $summary "$label repair_guides_moved [expr {[eco_marker_guides $report] + [eco_known_marker_guides]}]"
  set nets $marked
  if {$eco_route_from_guides} {
    set nets [eco_signal_nets]
  }
  eco_destroy_wires $nets
  puts $summary "$label repair_rerouted_nets [llength $nets]"
  flush $summary
  file rename -force $report $report.first
  eco_detailed_route $report
  set violations [drt::detailed_route_num_drvs]
  foreach obstruction $keepouts {
    odb::dbObstruction_destroy $obstruction
  }
  puts $summary "$label repair_route_violations $violations"
  flush $summary
  if {$violations != 0} {
    orfs_write_db $::env(RESULTS_DIR)/6_0_eco_${label}_repair_violations.odb
    error "eco: $violations routing violations after the repair of $label, see $report"
  }
}

# The signal nets that a detailed route's marker report names (lines "srcs: net:NAME ..."). A name that the block
# doesn't hold stops the round, since its marker could then not be mended.
proc eco_marker_nets {report} {
  set block [ord::get_db_block]
  set nets [dict create]
  set file [open $report r]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![regexp {^net:(.+)$} $source -> name]} {
        continue
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        close $file
        error "eco: net $name of a routing marker is not in the block"
      }
      if {[$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  close $file
  return [dict values $nets]
}

# One buffer at the centre of each cluster of a clock net's sinks, with repeaters on the way to it
proc eco_split_clock_net {net_name} {
  global clock_buffer clock_step clock_radius dbu
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {![[[$iterm getInst] getMaster] isBlock]} {
      lappend loads $iterm
    }
  }
  if {$driver eq ""} {
    error "eco: clock net $net_name has no driving instance"
  }
  lassign [eco_centre $driver] dx dy
  # Farthest sink first: it seeds a cluster of every sink within the radius of it
  set todo {}
  foreach iterm $loads {
    lassign [eco_centre $iterm] x y
    lappend todo [list $iterm $x $y [expr {abs($x - $dx) + abs($y - $dy)}]]
  }
  set todo [lsort -real -decreasing -index 3 $todo]
  set clusters {}
  while {[llength $todo] > 0} {
    lassign [lindex $todo 0] seed sx sy
    set members {}
    set rest {}
    foreach item $todo {
      lassign $item iterm x y
      if {abs($x - $sx) + abs($y - $sy) <= 2 * $clock_radius && [llength $members] < 12} {
        lappend members $item
      } else {
        lappend rest $item
      }
    }
    lappend clusters $members
    set todo $rest
  }
  set added 0
  foreach members $clusters {
    set cx 0.0
    set cy 0.0
    set pins {}
    foreach item $members {
      lassign $item iterm x y
      set cx [expr {$cx + $x}]
      set cy [expr {$cy + $y}]
      lappend pins [get_pins [eco_iterm_name $iterm]]
    }
    set cx [expr {$cx / [llength $members]}]
    set cy [expr {$cy / [llength $members]}]
    set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
    if {[llength $clusters] == 1 && $distance < $clock_radius} {
      continue
    }
    set first [lindex $members 0 0]
    # Repeaters from the driver towards the cluster, the last one at its centre
    set stages [expr {max(1, int(ceil($distance / $clock_step)))}]
    for {set stage $stages} {$stage >= 1} {incr stage -1} {
      set x [expr {$dx + ($cx - $dx) * $stage / double($stages)}]
      set y [expr {$dy + ($cy - $dy) * $stage / double($stages)}]
      set name [eco_new_name eco_clkbuf]
      insert_buffer -net [get_nets $net_name] -load_pins $pins -buffer_cell [$clock_buffer getName] \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
      # The resizer may number the name it is given: the new buffer is the one that now drives the loads
      set buffer [eco_driver [$first getNet]]
      if {$buffer eq "" || ![string match ${name}* [[$buffer getInst] getName]]} {
        error "eco: no new buffer drives [eco_iterm_name $first]"
      }
      set first [[$buffer getInst] findITerm A]
      set pins [get_pins [eco_iterm_name $first]]
      incr added
    }
  }
  return $added
}

# A copy of a clock net's driving buffer (eco_clock_buffer), fed from the driver's input, that drives the given sinks
# alone: they then arrive as on the net, and the net's own wire no longer reaches them. The copy stands at most
# eco_clock_step short of the sinks' centre, on the line from the driver, unless that point is over a macro; then
# beside the driver. Round 3 moved late port registers onto higher nets and clusters hung at the end of wires of up
# to 80 um (clock slew at TT up to 111.9 ps on 10 pins). Returns 0 where the driver is not a buffer.
proc eco_copy_driver {net iterms} {
  global clock_buffer clock_step dbu
  set block [ord::get_db_block]
  set driver [eco_driver $net]
  if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  set input [[[$driver getInst] findITerm A] getNet]
  if {$input eq "NULL"} {
    return 0
  }
  lassign [eco_centre $driver] dx dy
  lassign [eco_centroid $iterms] cx cy
  set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
  set share [expr {$distance > $clock_step ? ($distance - $clock_step) / $distance : 0.0}]
  set x [expr {$dx + ($cx - $dx) * $share}]
  set y [expr {$dy + ($cy - $dy) * $share}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax] && $y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
        set x $dx
        set y $dy
        break
      }
    }
  }
  set name [eco_new_name eco_clkcopy]
  set copy [odb::dbInst_create $block $clock_buffer $name]
  $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $copy setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$copy findITerm A] connect $input
  [$copy findITerm Y] connect $output
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  return 1
}

# Clusters of the slow sinks of a clock net (within twice eco_clock_radius of the farthest one left), those whose
# centre is farther than eco_clock_radius from the driver each fed by a copy of the driver. A net whose driver is not
# a buffer gets buffers and repeaters (eco_split_clock_net). Returns the cells added.
proc eco_copy_clock_net {net_name} {
  global clock_slew_target clock_radius
  set net [[ord::get_db_block] findNet $net_name]
  set driver [eco_driver $net]
  if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    return [eco_split_clock_net $net_name]
  }
  lassign [eco_centre $driver] dx dy
  set todo {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock] &&
        [get_property [get_pins [eco_iterm_name $iterm]] slew_max] > $clock_slew_target} {
      lassign [eco_centre $iterm] x y
      lappend todo [list $iterm $x $y [expr {abs($x - $dx) + abs($y - $dy)}]]
    }
  }
  set todo [lsort -real -decreasing -index 3 $todo]
  set added 0
  while {[llength $todo] > 0} {
    lassign [lindex $todo 0] seed sx sy
    set members {}
    set rest {}
    foreach item $todo {
      lassign $item iterm x y
      if {abs($x - $sx) + abs($y - $sy) <= 2 * $clock_radius} {
        lappend members $iterm
      } else {
        lappend rest $item
      }
    }
    set todo $rest
    lassign [eco_centroid $members] cx cy
    if {abs($cx - $dx) + abs($cy - $dy) > $clock_radius} {
      incr added [eco_copy_driver $net $members]
    }
  }
  return $added
}

# Round 4's copies did not serve. A copy beside its driver left the wire to a far cluster as long as before (clock
# slew at SS still 86 to 101 ps on 7 registers), since the point on the way to the cluster lay over a macro; and a
# copy of a clock gate's buffer loaded the gate's weak output, so that its whole branch came 15 ps later (hold at FF
# -6.35 ps on the north_data registers behind it, port skew of the branch up to 58.8 ps in the ECO's view). Each
# copy is therefore taken out: its loads go back on the net of the buffer it copied (the nearest plain buffer on its
# input net) and get a buffer of their own at their centre, fed from that net. Returns the copies unfolded.
proc eco_unfold_copies {} {
  global clock_buffer
  set block [ord::get_db_block]
  set unfolded 0
  foreach copy [$block getInsts] {
    if {![string match eco_clkcopy_* [$copy getName]]} {
      continue
    }
    set input [[$copy findITerm A] getNet]
    set output [[$copy findITerm Y] getNet]
    lassign [eco_centre [$copy findITerm A]] x y
    set original ""
    set nearest 1e9
    foreach iterm [$input getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && $inst ne $copy && ![string match eco_clkcopy_* [$inst getName]] &&
          [regexp {^BUF} [[$inst getMaster] getName]]} {
        lassign [eco_centre $iterm] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance < $nearest} {
          set nearest $distance
          set original $inst
        }
      }
    }
    if {$original eq ""} {
      error "eco: no buffer beside [$copy getName] on [$input getName]"
    }
    set net [[$original findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbInst_destroy $copy
    odb::dbNet_destroy $output
    lassign [eco_centroid $loads] cx cy
    set name [eco_new_name eco_clkbuf_unfold]
    insert_buffer -net [get_nets [$net getName]] -load_pins [lmap iterm $loads {get_pins [eco_iterm_name $iterm]}] \
      -buffer_cell [$clock_buffer getName] -location [list $cx $cy] -buffer_name $name -net_name ${name}_net
    incr unfolded
  }
  return $unfolded
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc eco_centre {iterm} {
  global dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# The mean of the pins' centres
proc eco_centroid {iterms} {
  set cx 0.0
  set cy 0.0
  foreach iterm $iterms {
    lassign [eco_centre $iterm] x y
    set cx [expr {$cx + $x / [llength $iterms]}]
    set cy [expr {$cy + $y / [llength $iterms]}]
  }
  return [list $cx $cy]
}

proc eco_new_name {stem} {
  global eco_names
  incr eco_names
  return ${stem}_$eco_names
}
set eco_names 0

# Supply rails that the grid misses: where an M5 strap of the core grid stops on a rail of its own net a few nm
# short of the via's pad (under the edge of a tile, outside its halo), pdngen leaves out the via stack, and such a
# rail is fed only from its ends (top-final-6: 4.56% drop on 52 um of one rail under a tile, in the flow's report).
# The strap is lengthened to the pad's edge and the stack from M2 to M5 is added, as elsewhere on the rail.
proc eco_rail_vias {net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set stack {}
  foreach name $::eco_rail_stack {
    set via [$block findVia $name]
    if {$via eq "NULL"} {
      error "eco: no via $name in the block"
    }
    lappend stack $via
  }
  set top_via [lindex $stack end]
  set half [expr {[eco_via_top_half $top_via]}]
  # Rails on M2 and the existing stacks on them, by rail centre
  set rails {}
  set stacks [dict create]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        if {[$box getBlockVia] eq $top_via} {
          dict set stacks "[expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]" 1
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M2" && [$box getDX] > [$box getDY]} {
        lappend rails [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
      } elseif {$layer eq "M5" && [$box getDY] > [$box getDX]} {
        lappend straps [list $swire $box]
      }
    }
  }
  set added 0
  foreach item $straps {
    lassign $item swire box
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach rail $rails {
      lassign $rail x0 x1 y
      if {$x <= $x0 || $x >= $x1 || [dict exists $stacks "$x $y"]} {
        continue
      }
      # The strap ends on the rail, short of the via's reach
      set low [expr {[$box yMin] > $y - $half && [$box yMin] <= $y}]
      set high [expr {[$box yMax] < $y + $half && [$box yMax] >= $y}]
      if {!$low && !$high} {
        continue
      }
      set y0 [expr {$low ? $y - $half : [$box yMin]}]
      set y1 [expr {$high ? $y + $half : [$box yMax]}]
      set x_low [$box xMin]
      set x_high [$box xMax]
      set layer [$box getTechLayer]
      set type [$box getWireShapeType]
      set direction [$box getDirection]
      odb::dbSBox_destroy $box
      set box [odb::dbSBox_create $swire $layer $x_low $y0 $x_high $y1 $type $direction]
      foreach via $stack {
        odb::dbSBox_create $swire $via $x $y $type
      }
      dict set stacks "$x $y" 1
      incr added
    }
  }
  return $added
}

proc eco_box_height {a b} {
  return [expr {([$a yMax] - [$a yMin]) - ([$b yMax] - [$b yMin])}]
}

proc eco_via_boxes {via layer} {
  set boxes {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
      lappend boxes $box
    }
  }
  if {[llength $boxes] == 0} {
    error "eco: via [$via getName] has no $layer shape"
  }
  return $boxes
}

# Half the height of a via's top pad, which the strap must reach beyond the rail's centre
proc eco_via_top_half {via} {
  set box [lindex [eco_via_boxes $via M5] 0]
  return [expr {([$box yMax] - [$box yMin] + 1) / 2}]
}

# PORT SKEW
# Sign-off bars, at every corner, the distance of each port register's clock arrival from the mean over the port
# registers of clk (5% of the period, 58.8 ps). Port registers are those on a timing path from an input port or to an
# output port, through any logic, clock gates aside. Up to round 2 the step counted only those reached through
# buffers alone (605 of sign-off's 683), and the reset decode registers beside ld_ready, which gate ld_ready and
# res_valid, stayed 98 ps early. Now:
#   - a leaf net with a port register more than eco_port_early ahead of the mean gets buffers in front of all its
#     register and clock gate pins (its buffers' inputs aside), until its first port register is within
#     eco_port_target of the mean, so that paths within the leaf keep their timing;
#   - a port register more than eco_port_late after the mean moves up its branch, through buffers only and never
#     onto a clock gate's output or a port's net, to the first net whose driver is within eco_port_target of the mean,
#     or to the highest such net.
proc eco_buffer_like {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

# Clock pins of the port registers of clk
proc eco_port_registers {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend inputs $port
    }
  }
  set cells [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
  set registers [dict create]
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [eco_clock_source $clock] eq "clk"} {
      dict set registers [$inst getName] $clock
    }
  }
  return [dict values $registers]
}

# The clock port that a clock pin's net comes from, through buffers and clock gates
proc eco_clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [eco_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc eco_clock_arrival {iterm} {
  return [get_property [get_pins [eco_iterm_name $iterm]] arrival_max_rise]
}

# The port registers' clock pins, their mean arrival, and the earliest and latest (at the slow corner)
proc eco_port_spread {} {
  set registers [eco_port_registers]
  if {[llength $registers] == 0} {
    error "eco: no port register of clk found"
  }
  set arrivals [lmap clock $registers {eco_clock_arrival $clock}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [list $registers $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

proc eco_port_skew {} {
  global eco_port_early eco_port_late eco_port_target eco_port_buffer eco_port_max_stages
  lassign [eco_port_spread] registers mean
  set early [dict create]
  set late {}
  foreach clock $registers {
    set arrival [eco_clock_arrival $clock]
    if {$arrival < $mean - $eco_port_early} {
      dict lappend early [[$clock getNet] getName] $clock
    } elseif {$arrival > $mean + $eco_port_late} {
      lappend late $clock
    }
  }
  set added 0
  dict for {net_name port_clocks} $early {
    set loads {}
    foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
      if {[$iterm isInputSignal] && ![eco_buffer_like [$iterm getInst]]} {
        lappend loads $iterm
      }
    }
    set pins [lmap iterm $loads {get_pins [eco_iterm_name $iterm]}]
    # The head of the chain of new buffers: at first a port register's clock pin, then the newest buffer's input
    set head [lindex $port_clocks 0]
    for {set stage 0} {$stage < $eco_port_max_stages} {incr stage} {
      set first [tcl::mathfunc::min {*}[lmap clock $port_clocks {eco_clock_arrival $clock}]]
      if {$first >= $mean - $eco_port_target} {
        break
      }
      set name [eco_new_name eco_portbuf]
      insert_buffer -net [get_nets $net_name] -load_pins $pins -buffer_cell $eco_port_buffer \
        -buffer_name $name -net_name ${name}_net
      set buffer [eco_driver [$head getNet]]
      if {$buffer eq "" || ![string match ${name}* [[$buffer getInst] getName]]} {
        error "eco: no new buffer drives [eco_iterm_name $head]"
      }
      set head [[$buffer getInst] findITerm A]
      set pins [get_pins [eco_iterm_name $head]]
      incr added
    }
  }
  set moved 0
  foreach clock $late {
    set net [$clock getNet]
    set target ""
    while {1} {
      set driver [eco_driver $net]
      if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set up [[[$driver getInst] findITerm A] getNet]
      if {$up eq "NULL" || [llength [$up getBTerms]] > 0} {
        break
      }
      set up_driver [eco_driver $up]
      if {$up_driver eq "" || ![regexp {^BUF} [[[$up_driver getInst] getMaster] getName]]} {
        break
      }
      set target $up
      if {[eco_clock_arrival $up_driver] <= $mean + $eco_port_target} {
        break
      }
      set net $up
    }
    if {$target ne ""} {
      global round eco_extracted_round clock_radius
      lassign [eco_centre $clock] x y
      lassign [eco_centre [eco_driver $target]] dx dy
      if {$round < $eco_extracted_round || abs($x - $dx) + abs($y - $dy) <= $clock_radius ||
          ![eco_copy_driver $target [list $clock]]} {
        $clock disconnect
        $clock connect $target
      }
      incr moved
    }
  }
  return [list [llength $registers] [format %.1f $mean] [dict size $early] $added [llength $late] $moved]
}

# SIGNAL SLEW
# repair_design times nets with extracted parasitics by wire load models (EST-0027), and leaves long wires over the
# limit (top-eco-9 round 2: 14 pins over at SS, the worst 0.363 ns, none of them mended by it). Each pin over its
# limit is mended on its own (unchanged nets are timed on their extraction, as sign-off times them):
#   - a load pin gets a repeater halfway between its net's driver and itself, driving it alone;
#   - a driver pin (its load too large) gets a buffer beside it that takes over all its loads.
# A repeater for all the loads of a net at their centre, as tried first, left broadcast nets such as b_data and
# rst_n with 4 ns of slew at the tiles' pins (1,091 pins over). The tiles' views state no transition limit, so
# until the SDC set one on the whole level (320 ps, the cells' own), this step saw none of the tiles' input pins:
# the buffers that it put beside overloaded drivers of b_data nets left up to 1.88 ns there (top-eco-13 round 5).
proc eco_slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        error "eco: no pin $name in the slew report"
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && $iterm ne ""} {
        lappend pins $iterm
      }
    } elseif {[string match *VIOLATED* $line]} {
      error "eco: unparsed line of the slew report: $line"
    }
  }
  return $pins
}

# From round eco_extracted_round on, a pin's net driven by a buffer or inverter smaller than eco_slew_upsize_buffer
# or eco_slew_upsize_inverter has its driver swapped for that size, of the same threshold voltage, in place of a
# repeater. Round 3's repeater halfway along a wire left its first half too long behind a BUFx2 (0.345 ns), and
# drivers of the broadcast b_data nets across the tiles were at 0.320 to 0.330 ns at their own outputs.
proc eco_upsize {inst} {
  global eco_slew_upsize_buffer eco_slew_upsize_inverter
  set name [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV)x([0-9]+)[a-z]*_(ASAP7_75t_[A-Z]+)$} $name -> kind size flavour]} {
    return 0
  }
  set wanted [expr {$kind eq "BUF" ? $eco_slew_upsize_buffer : $eco_slew_upsize_inverter}]
  regexp {x([0-9]+)} $wanted -> wanted_size
  if {$size >= $wanted_size} {
    return 0
  }
  set master [[ord::get_db] findMaster ${wanted}_$flavour]
  if {$master eq "NULL"} {
    error "eco: no master ${wanted}_$flavour"
  }
  $inst swapMaster $master
  return 1
}

proc eco_slew_repeaters {} {
  global eco_slew_buffer round eco_extracted_round
  set iterms [eco_slew_pins]
  set added 0
  set upsized [dict create]
  foreach iterm $iterms {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [eco_driver $net]
    if {$driver eq ""} {
      continue
    }
    if {$round >= $eco_extracted_round} {
      set inst [$driver getInst]
      if {[dict exists $upsized [$inst getName]]} {
        continue
      }
      if {[eco_upsize $inst]} {
        dict set upsized [$inst getName] 1
        incr added
        continue
      }
    }
    set net_pins [get_pins [eco_iterm_name $driver]]
    set name [eco_new_name eco_slewbuf]
    if {[$iterm isOutputSignal]} {
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [get_pins [eco_iterm_name $load]]
        }
      }
      if {[llength $loads] == 0} {
        continue
      }
      insert_buffer -net [get_nets -of_objects $net_pins] -load_pins $loads -buffer_cell $eco_slew_buffer \
        -location [eco_centre $iterm] -buffer_name $name -net_name ${name}_net
    } else {
      lassign [eco_centre $driver] dx dy
      lassign [eco_centre $iterm] lx ly
      insert_buffer -net [get_nets -of_objects $net_pins] -load_pins [get_pins [eco_iterm_name $iterm]] \
        -buffer_cell $eco_slew_buffer -location [list [expr {($dx + $lx) / 2.0}] [expr {($dy + $ly) / 2.0}]] \
        -buffer_name $name -net_name ${name}_net
    }
    incr added
  }
  return [list [llength $iterms] $added]
}

proc eco_clean {} {
  global clock_slew_target
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0} {
      return 0
    }
  }
  lassign [eco_slow_clock_nets] nets over worst
  global eco_port_early eco_port_late
  lassign [eco_port_spread] registers mean first last
  return [expr {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0 && $over == 0 &&
    $first >= $mean - $eco_port_early && $last <= $mean + $eco_port_late}]
}

# START
# A repair session (ECO_REPAIR_ROUND, with ECO_IN the round's 6_0_eco_roundN_violations.odb) routes the marked
# nets again and ends the round: it writes the round's database, extracts it and reads its timing; the SDC is read
# once those first parasitics are.
if {$repair} {
  set round $::env(ECO_REPAIR_ROUND)
  set label round$round
  eco_repair_route $label
  orfs_write_db $::env(RESULTS_DIR)/6_0_eco_$label.odb
  eco_extract $::env(RESULTS_DIR)/6_0_eco_$label.odb eco_$round
  eco_constrain
  eco_report $label
} else {
  # Unchanged nets keep their extracted parasitics. The resizer cannot estimate nets on top of extracted ones
  # (EST-0104), so a net that a repair makes or changes is timed without its wire until the next extraction.
  if {[env_var_exists_and_non_empty ECO_SPEF]} {
    eco_read_parasitics $::env(ECO_SPEF)
  } else {
    eco_extract $::env(RESULTS_DIR)/$::env(ECO_IN) eco_0
  }
  eco_constrain
  eco_report routed
  remove_fillers
  foreach net_name {VDD VSS} {
    puts $summary "routed ${net_name}_rail_stacks_added [eco_rail_vias $net_name]"
  }
  flush $summary

  # Each round mends what is left, routes the changed nets and extracts again, until all is met or the rounds end.
  # ECO_FIRST_ROUND continues from a database that an earlier round wrote (6_0_eco_roundN.odb, with its SPEF), and
  # ECO_LAST_ROUND stops early, so that each round can run in a flow variant of its own.
  set first_round [expr {[env_var_exists_and_non_empty ECO_FIRST_ROUND] ? $::env(ECO_FIRST_ROUND) : 1}]
  set last_round $eco_rounds
  if {[env_var_exists_and_non_empty ECO_LAST_ROUND]} {
    set last_round [expr {min($::env(ECO_LAST_ROUND), $eco_rounds)}]
  }
  for {set round $first_round} {$round <= $last_round && ![eco_clean]} {incr round} {
    set label round$round
    set snapshot [eco_snapshot]
    global_route -start_incremental
    set extracted [expr {$round >= $eco_extracted_round}]
    set unfold [expr {$round >= $eco_unfold_round}]
    if {$unfold} {
      puts $summary "$label copies_unfolded [eco_unfold_copies]"
    } elseif {$extracted} {
      repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 -max_buffer_percent 20
      eco_report ${label}_hold
    } else {
      lassign [eco_slow_clock_nets] clock_nets over worst
      set clock_buffers 0
      foreach net_name $clock_nets {
        incr clock_buffers [eco_split_clock_net $net_name]
      }
      puts $summary "$label clock_buffers_added $clock_buffers"
    }
    if {!$unfold} {
      lassign [eco_port_skew] port_registers port_mean early_nets port_buffers late_registers port_moved
      puts $summary "$label port_registers $port_registers"
      puts $summary "$label port_mean_ps $port_mean"
      puts $summary "$label port_early_nets $early_nets"
      puts $summary "$label port_buffers_added $port_buffers"
      puts $summary "$label port_late_registers $late_registers"
      puts $summary "$label port_registers_moved $port_moved"
      lassign [eco_port_spread] registers mean first last
      puts $summary "$label port_spread_ps [format {%.1f %.1f} [expr {$first - $mean}] [expr {$last - $mean}]]"
    }
    if {$extracted && !$unfold} {
      # Nets that the port step changed are timed without wires and read fast here: only slew that was measured counts
      lassign [eco_slow_clock_nets] clock_nets over worst
      set clock_buffers 0
      foreach net_name $clock_nets {
        incr clock_buffers [eco_copy_clock_net $net_name]
      }
      puts $summary "$label clock_copies_added $clock_buffers"
    }
    lassign [eco_slew_repeaters] slew_nets slew_buffers
    puts $summary "$label slew_pins $slew_nets"
    puts $summary "$label slew_buffers_added $slew_buffers"
    flush $summary
    # In round eco_extracted_round no resizer repair follows the edits: after its hold repair the resizer stops on the
    # global routes of nets that it changed (RSZ-0074 in repair_design, top-eco-9 round 4's first two tries, also with
    # the incremental route ended and restarted between). Hold repair, when it comes last, leaves no later step to stop.
    if {!$extracted} {
      repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
      repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
    }
    if {!$extracted || $unfold} {
      repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 -max_buffer_percent 20
    }
    eco_report ${label}_edits
    puts $summary "$label cells_placed [eco_place $snapshot]"
    eco_route $snapshot $label
    orfs_write_db $::env(RESULTS_DIR)/6_0_eco_$label.odb
    eco_extract $::env(RESULTS_DIR)/6_0_eco_$label.odb eco_$round
    eco_report $label
  }
}

# FINISH
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/5_route.sdc
close $summary
