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

# TREE SETTINGS
# With the stock settings the registers' arrivals spread from 422 to 652 ps at the slow corner, the latest behind
# buffers that repair added to long branches. Buffers every 40 um and clusters of at most 40 um let the builder
# see those wires, which left 418 to 602 ps.
set ::env(CTS_ARGS) "-sink_clustering_enable -repair_clock_nets -distance_between_buffers 40 \
  -sink_clustering_max_diameter 40"
