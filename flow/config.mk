# Didim-PBR layout settings

export DESIGN_NAME = didim_pbr
export DESIGN_NICKNAME = didim_pbr
export PLATFORM = asap7

# Give absolute paths, since the flow's own Makefile runs the stages from elsewhere.
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_DIR)/flow
BUILD_DIR ?= $(PROJECT_DIR)/build

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/didim_pbr.v
export SDC_FILE = $(BUILD_DIR)/synth/didim_pbr.sdc
# The stages drop SDC_FILE, so the checks take the same file by a name of their own
export FLOW_SDC_FILE = $(SDC_FILE)

# Libraries: LVT and RVT, setup at SS and hold at FF
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
             $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan: outline from the synthesized area (flow/outline.tcl), macros, pins, taps and grid
include $(OUTLINE_FILE)
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/taps.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/check_macros.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_supplies.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/check_constraints.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAP_DISTANCE = 25

# Routing layers: signals on M2 to M7, supplies up to M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/check_placed.tcl
# Spare cells go in after the timing-driven placement, so that repair and legalization see them
export PRE_RESIZE_TCL = $(FLOW_DIR)/spares.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export SKIP_LAST_GASP = 1
