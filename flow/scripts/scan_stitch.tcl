# Scan chains are stitched by location once the cells have been placed. SCAN_CHAINS pairs each clock with the
# indices of its scan_in and scan_out bits, one chain per index. A domain's registers are cut into bands of equal
# count across the edge that holds its scan pins, the chain runs out along one half of its band and back along the
# other, and the band nearest a pin pair gets that pair. The SDFH output is inverted, so every chain inverts at
# each stage. SCAN_LAST_EXCLUDE names registers (synchroniser first stages) that must not end a chain.
set block [ord::get_db_block]
set max_flops $::env(SCAN_CHAIN_MAX_FLOPS)
set exclude_last [expr {[info exists ::env(SCAN_LAST_EXCLUDE)] ? $::env(SCAN_LAST_EXCLUDE) : {}}]

proc scan_buffer {block name master_name x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc port_location {block name} {
  set bterm [$block findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Position along the scan edge, and across it.
proc along_across {edge x y} {
  if {$edge in {west east}} {
    return [list $y $x]
  }
  return [list $x $y]
}

set buffer_master $::env(SCAN_PORT_BUFFER)
set stitched 0
set chains 0

foreach {clock indices} $::env(SCAN_CHAINS) {
  # Registers of the domain
  set flops {}
  foreach cell [get_cells [all_registers -clock [get_clocks $clock] -edge_triggered]] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      error "scan_stitch: [$inst getName] on $clock is not a scan flop"
    }
    lappend flops $inst
  }
  set count [llength $flops]
  set chain_count [llength $indices]
  set per_chain [expr {($count + $chain_count - 1) / $chain_count}]
  if {$per_chain > $max_flops} {
    error "scan_stitch: $count registers on $clock need chains of $per_chain, more than $max_flops"
  }

  # Pin pairs, in order along their edge
  set edge $::env(SCAN_PIN_EDGE)
  set pairs {}
  foreach index $indices {
    lassign [port_location $block "scan_in\[$index\]"] x y
    lappend pairs [list [lindex [along_across $edge $x $y] 0] $index]
  }
  set pairs [lsort -integer -index 0 $pairs]

  # Bands of equal count, ordered along the edge
  set placed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lassign [along_across $edge $x $y] along across
    lappend placed [list $along $across $inst]
  }
  set placed [lsort -integer -index 0 $placed]

  for {set band 0} {$band < $chain_count} {incr band} {
    set members [lrange $placed [expr {$band * $per_chain}] [expr {($band + 1) * $per_chain - 1}]]
    set index [lindex $pairs $band 1]
    set middle [lindex [lsort -integer [lmap member $members {lindex $member 0}]] [expr {[llength $members] / 2}]]

    set outward {}
    set inward {}
    foreach member $members {
      if {[lindex $member 0] < $middle} {
        lappend outward $member
      } else {
        lappend inward $member
      }
    }
    set near_edge [expr {$edge in {west south}}]
    set order [concat \
      [lsort -integer -index 1 -[expr {$near_edge ? "increasing" : "decreasing"}] $outward] \
      [lsort -integer -index 1 -[expr {$near_edge ? "decreasing" : "increasing"}] $inward]]
    set chain [lmap member $order {lindex $member 2}]

    # A register named in SCAN_LAST_EXCLUDE trades places with the one before it
    set last [lindex $chain end]
    foreach pattern $exclude_last {
      if {[string match $pattern [$last getName]]} {
        set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
        break
      }
    }

    # Scan input, through a buffer at the pin
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set port_net [$scan_in getNet]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block "scan_in_$index"]
      $scan_in connect $port_net
    }
    if {[llength [$port_net getITerms]] > 0} {
      error "scan_stitch: scan_in\[$index\] already drives [llength [$port_net getITerms]] pins"
    }
    lassign [port_location $block "scan_in\[$index\]"] x y
    set buffer [scan_buffer $block "scan_in_buffer_$index" $buffer_master $x $y]
    [$buffer findITerm A] connect $port_net
    set net [odb::dbNet_create $block "scan_in_buffered_$index"]
    [$buffer findITerm Y] connect $net

    foreach inst $chain {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $net
      }
    }

    # Scan output, through a buffer at the pin
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] <= 1} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
    lassign [port_location $block "scan_out\[$index\]"] x y
    set buffer [scan_buffer $block "scan_out_buffer_$index" $buffer_master $x $y]
    [$buffer findITerm A] connect $net
    set out_net [odb::dbNet_create $block "scan_out_$index"]
    [$buffer findITerm Y] connect $out_net
    $scan_out connect $out_net

    incr stitched [llength $chain]
    incr chains
  }
}

utl::info FLW 904 "Scan: $stitched registers stitched into $chains chains."
