export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TILE_FLOW := $(PROJECT_DIR)/flow/ctc_tile
SCRIPTS := $(PROJECT_DIR)/flow/scripts

export DESIGN_NAME = ctc_tile
export DESIGN_NICKNAME = ctc_tile
export PLATFORM = asap7

# LIBRARIES
# LVT gives the registers and the clock tree. SLVT is kept out of synthesis and used by timing repair only where needed.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# PARASITICS
export LAYER_PARASITICS_FILE = $(SCRIPTS)/rc.tcl

# SYNTHESIS
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/,ctc_pkg.sv ctc_clock_gate.sv ctc_presum.sv ctc_tile.sv \
  ctc_tile_lane.sv ctc_tile_multiplier.sv ctc_tile_exponent.sv ctc_tile_align.sv ctc_tile_tree.sv \
  ctc_tile_accumulate.sv ctc_tile_drain.sv)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(SCRIPTS)/synth.tcl
export SDC_FILE = $(PROJECT_DIR)/constraints/ctc_tile_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176
export ADDER_MAP_FILE =
export SYNTH_EXCLUDED_CELLS = *_ASAP7_75t_SL
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS = 8

# CONSTRAINTS
export SCAN_ENABLE_FREE = 1
export CTC_SDC = $(SDC_FILE)

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(TILE_FLOW)/floorplan.tcl
export TILE_UTILIZATION = 58
export TILE_MAX_HEIGHT = 84
export REMOVE_ABC_BUFFERS = 1
export PDN_TCL = $(TILE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TILE_FLOW)/pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.66
export POST_GLOBAL_PLACE_TCL = $(SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(SCRIPTS)/post_place.tcl
export SCAN_CHAINS = clk {0 1 2 3 4 5 6 7}
export SCAN_PIN_EDGE = west
export SCAN_CHAIN_MAX_FLOPS = 500
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L

# CLOCK TREE
# The tile keeps 6 ps of hold margin for flat timing at the top, and 6 ps more for detailed routing.
export HOLD_SLACK_MARGIN = 12
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SCRIPTS)/post_cts.tcl
