set passed 0
set failed 0
source [file join [file dirname [info script]] ports.tcl]
set level $::env(VIEWS_LEVEL)
set views $::env(VIEWS_DIR)

check "$level LEF pins" {
  read_db $::env(VIEWS_DB)
  set db [ord::get_db]
  set dbu [$db getDbuPerMicron]
  if {[$db findMaster $level] ne "NULL"} {
    error "[file tail $::env(VIEWS_DB)] already holds a master $level"
  }
  read_lef $views/$level.lef
  set master [$db findMaster $level]
  if {$master eq "NULL"} {
    error "no macro $level in $level.lef"
  }
  set pins {}
  foreach term [$master getMTerms] {
    dict set pins [$term getName] [string tolower [$term getIoType]]
  }
  set supplies [lmap term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} continue
    $term getName
  }]
  if {[lsort $supplies] ne [lsort $::env(VIEWS_SUPPLIES)]} {
    error "supply pins [lsort $supplies], not $::env(VIEWS_SUPPLIES)"
  }
  compare_pins pins [netlist_ports $views/$level.v $level] $pins $supplies
}

check "$level LEF size" {
  set die [[ord::get_db_block] getDieArea]
  set ok [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}]
  list $ok "SIZE [um [$master getWidth]] by [um [$master getHeight]] um, die [um [$die dx]] by [um [$die dy]] um"
}

finish
