# The top's second path (flow variant base2): the grid, the clock tree and the repairs close what the first path
# left to its ECO rounds.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# FLOORPLAN
export POST_PDN_TCL = $(TOP_FLOW)/pdn_post.tcl

# REPAIRS
# repair_design aims this many percent under the slew and capacitance limits, so that routed wires stay within them
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# CLOCK TREE
export POST_CTS_TCL = $(TOP_FLOW)/cts_balance.tcl

# GLOBAL ROUTE
# The tree is built and balanced on M5's resistance (flow/ctc_top/rc.tcl). Routed from M4 up, as the platform sets,
# its arrivals came 70 ps later at global route than at the tree, and their spread grew from 59 to 84 ps (standard
# deviation at SS, top-final-14), which took hold repair there from 5,571 buffers to 12,673.
export MIN_CLK_ROUTING_LAYER = M5
