source $::env(PROJECT_DIR)/flow/scripts/scan_swap.tcl

# The buffers that ABC left go before placement.
remove_buffers

# OUTLINE
# The die follows from the macro layout. The core keeps a margin of one row for the edge pins.
source $::env(PROJECT_DIR)/flow/ctc_top/layout.tcl
set margin 0.27
set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
utl::info FLW 905 [format "Top outline %.3f x %.3f um, channel %.2f um, rows %.3f to %.3f and %.3f up." \
  $width $height $channel [expr {$lower_top - $row_height}] $lower_top $upper_bottom]
