export DESIGN_NAME = torun_pbe
export PLATFORM = asap7

FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
PROJECT_DIR := $(abspath $(FLOW_DIR)..)
include $(PROJECT_DIR)/build/kit/kit.mk
OUTLINE_MK ?= $(PROJECT_DIR)/build/flow/outline.mk
include $(OUTLINE_MK)

# netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/torun_pbe.v
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export PROJECT_SDC = $(SDC_FILE)

# kit: slow corner, LVT first, SLVT for repair
export CORNER = WC
export ASAP7_USE_VT = $(KIT_VT)
export ADDITIONAL_LEFS = $(KIT_MACRO_LEFS)
export ADDITIONAL_LIBS = $(KIT_MACRO_LIBS)
export TIEHI_CELL_AND_PORT = $(KIT_TIE_HIGH)
export TIELO_CELL_AND_PORT = $(KIT_TIE_LOW)
export TAP_CELL_NAME = $(KIT_TAP)
export CTS_BUF_LIST = $(KIT_CLOCK_BUFFERS)
export CTS_BUF_CELL = $(KIT_CLOCK_ROOT)
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/rc.tcl
export SET_RC_TCL = $(PROJECT_DIR)/flow/rc.tcl

# both corners in every step, the fast one for hold
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_SLOW_LIBS) $(KIT_MACRO_LIBS)
export FAST_LIB_FILES = $(KIT_FAST_LIBS) $(KIT_MACRO_LIBS)

# floorplan
# The outline is frozen at the core that 62% starting utilization and a 2:1 aspect gave the frozen netlist,
# so a later netlist changes the utilization and not the die.
export FLOORPLAN_UTILIZATION = 0.62
export FLOORPLAN_ASPECT = 2
export CORE_WIDTH = 301.536
export CORE_HEIGHT = 151.200
export FLOORPLAN_MARGIN = 2.16
export EDGE_CHANNEL = 8
export ACTIVE_CHANNEL = 35
export KEEPOUT = 30
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/taps.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/dont_use.tcl
export MAX_FANOUT = 8
# Repair keeps 10% of the slew and capacitance limits in hand, because sign-off's extraction reads some
# wires heavier than the router's: 288 ps against the cells' 320 ps.
export MAX_SLEW = 288
export CAP_MARGIN = 10
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
# spare cells for metal-only changes, fixed before any logic is placed
export POST_PDN_TCL = $(PROJECT_DIR)/flow/spares.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# synthesis
# Synthesis builds 65 ps inside the clock over the SDC's uncertainty, as much as placement repair keeps, so
# that the margins step down from synthesis and placement to the uncertainty alone behind the tree.
export SYNTH_SETUP_MARGIN = 65

# placement
export PLACE_DENSITY = 0.60
# Placement times ideal clocks, and the tree's repair gives back to power all slack over its own margin, so
# at 800 ps the stage reads 64 ps above sign-off and its repair keeps 65 ps over the SDC's uncertainty.
export PLACE_SETUP_MARGIN = 65
export SCAN_CHAINS = 16
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place_repair.tcl

# clock tree
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_prepare.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_BUFFERS = $(KIT_HOLD_BUFFERS)
# Behind the tree the stage reads 2 to 25 ps below sign-off, since repair at global route still gains, so
# the SDC's uncertainty is the whole margin.
export CTS_SETUP_MARGIN = 0
# Hold repair keeps 10 ps over the SDC's 8 ps. With the chains re-ordered leaf by leaf, 10 ps costs about 60
# hold cells more than 4 ps, and on three layouts the wire-delay error of the worst setup paths read 0.4 to 1.4
# points lower with 10 ps than with 4 ps (runs/16), so the reduction to 4 ps was not kept.
export HOLD_SLACK_MARGIN = 10

# global route
export SETUP_SLACK_MARGIN = 0

# routing layers, M8 and M9 for the grid alone
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# fill
export FILL_CELLS = $(KIT_FILLERS)
