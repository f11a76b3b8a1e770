# The tree builder would give the SRAMs and the tiles a macro tree of their own, clocked apart from the registers.
# Their clock pins leave the clock net here and join the register tree once it is built (cts_post.tcl).
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "cts_pre: [$inst getName] has no connected clk pin"
  }
  lappend ::macro_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
utl::info FLW 907 "Clock: [llength $::macro_clock_pins] macro clock pins held back from the tree."
