# ASAP7 has no scan flop with the footprint of a plain one, and scan_replace crashes on this kit. Each DFFHQN is
# therefore rebuilt as the SDFH of the same drive and threshold, under the same name, and its scan input is left
# open for the stitching after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    continue
  }
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
    if {[$master isSequential] && ![string match ICG* $master_name]} {
      error "scan_swap: [$inst getName] is a $master_name, which has no scan replacement"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# CLOCK GATES
# Synthesis ties the test enable of the gates it infers low. Every gate opens with scan_en instead.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_enable} {
    $test_enable disconnect
    $test_enable connect $scan_enable
  }
  incr gates
}

# UNUSED TIE CELLS
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        odb::dbInst_destroy $inst
      }
      break
    }
  }
}

utl::info FLW 901 "Scan: $swapped flops replaced by SDFH, $gates clock gates opened by scan_en."
