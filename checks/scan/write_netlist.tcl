# Physical-only cells (taps, fillers, decaps) have no signal pins and stay out of the netlist, as in the flow's
# final netlist.
read_db $::env(SCAN_ODB)

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
