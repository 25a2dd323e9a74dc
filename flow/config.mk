# rxfe flow settings

export DESIGN_NAME = rxfe
export DESIGN_NICKNAME = rxfe
FLOW_SOURCE := $(dir $(lastword $(MAKEFILE_LIST)))
include $(FLOW_SOURCE)kit.mk

export SDC_FILE = $(FLOW_SOURCE)../constraints/rxfe.sdc
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v

# Corners: setup at the slow one, hold at both
export CORNERS = slow fast

# Floorplan, generated from the synthesized area into the build folder
FLOORPLAN_BUILD ?= $(WORK_HOME)/floorplan
include $(FLOORPLAN_BUILD)/floorplan.mk
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_BUILD)/macros.tcl
export IO_CONSTRAINTS = $(FLOORPLAN_BUILD)/pins.tcl
# Keep every signal pin where release 1.3 put it, so that the chip's routes to the block stay
# valid; the pin placer then finds nothing left to place
export FOOTPRINT_TCL = $(FLOW_SOURCE)pin_positions.tcl
export MAKE_TRACKS = $(FLOW_SOURCE)tracks.tcl
export FASTROUTE_TCL = $(FLOW_SOURCE)fastroute.tcl
export TAPCELL_TCL = $(FLOW_SOURCE)halos.tcl
export PDN_TCL = $(FLOW_SOURCE)pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SOURCE)post_floorplan.tcl

# Ties are shared by flow/ties.tcl in the floorplan hook
export SKIP_REPAIR_TIE_FANOUT = 1

# Routing layers: signals on Metal2 to Metal5, supply on Metal5 and TopMetal1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SOURCE)scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SOURCE)spares.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SOURCE)place_repair.tcl
export TNS_END_PERCENT = 100

# Repair hold with 0.1 ns to spare: the SRAMs ask for 0.33 ns of hold at
# their inputs, which their port registers drive straight
export HOLD_SLACK_MARGIN = 0.1


# Clock tree and routing
include $(FLOW_SOURCE)cts.mk
include $(FLOW_SOURCE)route.mk
