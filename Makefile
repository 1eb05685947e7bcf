# Bowfin-FEX build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
BANK_QUEUE_DEPTH ?= 2
NUM_CORES ?= 8

include tools/tools.mk

# speed grade or derivative
# Empty for the 900 MHz part, whose settings are in flow/base.mk. GRADE=NAME builds the grade or derivative set in
# flow/grade_NAME.mk, in a build folder of its own (GRADE=1g for the 1 GHz grade, GRADE=compact for the compact
# derivative).
GRADE ?=
BUILD_ROOT := $(CURDIR)/build$(if $(GRADE),/grade_$(GRADE))

BUILD_DIR := $(BUILD_ROOT)/fex
SYNTH_DIR := $(BUILD_DIR)/synth
NETLIST := $(SYNTH_DIR)/fex.v
KIT_PLATFORM := $(FLOW_HOME)/platforms/asap7
RUN_PLATFORM := $(BUILD_DIR)/platform/asap7
RESULTS := $(BUILD_DIR)/results/asap7/fex/base
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# sources and constraints
SDC_DIR := constraints
FUNC_SDC := $(SDC_DIR)/func.sdc
SYNTH_INPUTS := $(RTL)
SYNTH_RTL = $(RTL)

# RTL and bench patches, in the order in which they apply
ECO_PATCHES := $(addprefix eco/,ahb_reset_bench.patch ahb_reset_rtl.patch sweep_export_bench.patch \
	sweep_export_rtl.patch export_rate_bench.patch export_rate_rtl.patch)
include mk/grade.mk

# The kit's config.mk assigns DONT_USE_CELLS outright, so the list goes on the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_* DFFLQx4_* FAx1_*

FLOW := $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(BUILD_DIR) NUM_CORES=$(NUM_CORES) $(LAYOUT_FLOW_VARIABLES) $(GRADE_FLOW_VARIABLES) \
	DONT_USE_CELLS="$(DONT_USE)"
KEEP_NETLIST := -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: synth platform floorplan place picture check_floorplan check_floorplan_flipped clean_layout

# synthesis
synth: $(NETLIST)

# Content stamps: a stamp is rewritten only when the content of its inputs changes, so a stage is
# redone for a changed input and not for a newer date.
STAMPS := $(BUILD_DIR)/stamps

define content_stamp
$(or $(4),$(STAMPS))/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$.new; { echo "$(3)"; sha256sum $(2); } > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "stamp $(1): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

$(eval $(call content_stamp,synth,$(SYNTH_INPUTS) $(FUNC_SDC) tools/synth.tcl $(GRADE_SETTINGS),depth $(BANK_QUEUE_DEPTH)))
$(eval $(call content_stamp,netlist,$(NETLIST) $(FUNC_SDC) flow/rules.tcl flow/config.mk $(GRADE_SETTINGS),))

$(NETLIST): $(STAMPS)/synth.sum
	mkdir -p $(SYNTH_DIR)
	SYNTH_SOURCES="$(SYNTH_RTL)" PLATFORM_DIR=$(KIT_PLATFORM) $(GRADE_SYNTH_VARIABLES) \
	  $(SYNTHESIZE) $(SYNTH_DIR) $(BANK_QUEUE_DEPTH) 2>&1 | tee $(SYNTH_DIR)/synth.log

# kit settings with the manufacturability rules
platform: $(RUN_PLATFORM)/rules.tcl

$(RUN_PLATFORM)/rules.tcl: flow/rules.tcl
	tclsh flow/rules.tcl $(KIT_PLATFORM) $(RUN_PLATFORM)

# floorplan, macros, pins, taps and power grid
# The flow takes the netlist and a copy of the SDC here, so a change to either starts it again.
$(RESULTS)/1_2_yosys.v: $(STAMPS)/netlist.sum $(RUN_PLATFORM)/rules.tcl
	rm -f $(RESULTS)/1_*
	$(FLOW) synth
	touch $@

FLOORPLAN_SETTINGS := flow/config.mk flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl \
	flow/pdn_finish.tcl flow/scan_swap.tcl $(GRADE_SETTINGS)
PLACE_SETTINGS := flow/config.mk flow/place.tcl flow/detail_place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/placed.tcl \
	$(GRADE_SETTINGS)
$(eval $(call content_stamp,floorplan,$(FLOORPLAN_SETTINGS),))
$(eval $(call content_stamp,place,$(PLACE_SETTINGS),))

# The flow tracks its own stages by date, so a changed hook clears the stage's results first.
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_2_yosys.v $(STAMPS)/floorplan.sum
	rm -f $(RESULTS)/2_* $(RESULTS)/3_*
	$(FLOW) $(KEEP_NETLIST) floorplan

# placement with scan stitching
place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sum
	rm -f $(RESULTS)/3_*
	$(FLOW) $(KEEP_NETLIST) place

# layout picture and floorplan check
CHECK_VARIABLES := PLATFORM_DIR=$(RUN_PLATFORM) CHECK_NETLIST=$(RESULTS)/1_2_yosys.v

picture: $(RESULTS)/3_place.def
	PLATFORM_DIR=$(RUN_PLATFORM) RESULTS_DIR=$(RESULTS) PICTURE=$(BUILD_DIR)/place.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl

# small picture of the routed layout for the README
PICTURE_ROUTED_DEF = $(ECO_RESULTS)/6_final.def

picture_routed:
	PLATFORM_DIR=$(RUN_PLATFORM) RESULTS_DIR=$(RESULTS) PICTURE=runs/layout$(if $(GRADE),_$(GRADE)).png \
	  PICTURE_RESOLUTION=0.5 PICTURE_DEF=$(PICTURE_ROUTED_DEF) \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl

check_floorplan: $(RESULTS)/3_place.def
	$(CHECK_VARIABLES) CHECK_DEF=$< UTILIZATION_TARGET_PCT=$(GRADE_UTILIZATION_TARGET_PCT) \
	  openroad -no_splash -exit flow/check_floorplan.tcl

# The check must fail on a placement with one macro flipped.
check_floorplan_flipped: $(RESULTS)/3_place.def
	mkdir -p $(BUILD_DIR)/tests
	PLATFORM_DIR=$(RUN_PLATFORM) PLACED_DEF=$< FLIPPED_DEF=$(BUILD_DIR)/tests/flipped_macro.def \
	  openroad -no_splash -exit tests/cases/flipped_macro.tcl
	if $(CHECK_VARIABLES) CHECK_DEF=$(BUILD_DIR)/tests/flipped_macro.def \
	  openroad -no_splash -exit flow/check_floorplan.tcl; then \
	  echo "check_floorplan passed a flipped macro"; exit 1; \
	else echo "check_floorplan failed the flipped macro, as it must"; fi

$(RESULTS)/3_place.def $(RESULTS)/3_place.sdc: $(RESULTS)/3_place.odb

clean_layout:
	rm -rf $(BUILD_DIR)/results $(BUILD_DIR)/logs $(BUILD_DIR)/reports $(BUILD_DIR)/objects

# later stages, project checks, protocol models, continuous integration
include mk/layout.mk
include mk/trial.mk
include mk/checks.mk
include mk/spares.mk
include mk/reports.mk
include mk/timing.mk
include mk/model.mk
include mk/ci.mk
include tools/equivalence.mk

# placement gates: constraints that match nothing, unconstrained endpoints, illegal macros, open supplies
check_stage_gates: $(RESULTS)/3_place.def
	PLATFORM_DIR=$(RUN_PLATFORM) GATE_LAYOUT=$< GATE_SDC=$(FUNC_SDC) \
	  openroad -no_init -no_splash -exit flow/stage_gates.tcl
