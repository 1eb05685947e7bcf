# Flow settings for fex

FEX_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
FEX_BUILD := $(FEX_ROOT)/build/fex

# design and kit
export DESIGN_NAME = fex
export PLATFORM = asap7
export PLATFORM_DIR = $(FEX_BUILD)/platform/asap7
export ASAP7_USE_VT = LVT SLVT

# synthesis result and constraints
export SYNTH_NETLIST_FILES = $(FEX_BUILD)/synth/fex.v
export SDC_FILE = $(FEX_ROOT)/constraints/func.sdc
export FEX_FLOW_DIR = $(FEX_ROOT)/flow

# macros
MACROS = fakeram7_256x256 fakeram7_256x32 fakeram7_64x256
MACRO_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# floorplan
export DIE_AREA = 0 0 236.032 354.048
export CORE_AREA = 0 0 236.032 354.048
export POST_FLOORPLAN_TCL = $(FEX_FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(FEX_FLOW_DIR)/pins.tcl
export PLACE_PINS_ARGS = -exclude bottom:* -min_distance 0.5
export MACRO_PLACEMENT_TCL = $(FEX_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(FEX_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FEX_FLOW_DIR)/pdn_finish.tcl

# placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FEX_FLOW_DIR)/place.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FEX_FLOW_DIR)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(FEX_FLOW_DIR)/place.tcl
export PRE_RESIZE_TCL = $(FEX_FLOW_DIR)/place.tcl
export PRE_DETAIL_PLACE_TCL = $(FEX_FLOW_DIR)/detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(FEX_FLOW_DIR)/placed.tcl
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
