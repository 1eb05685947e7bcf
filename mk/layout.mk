# Clock tree, routing, finishing and sign-off

include tools/backend.mk

BACKEND_DIR := $(BUILD_ROOT)/backend
BACKEND_RESULTS := $(BACKEND_DIR)/results/asap7/fex/base
ECO_RESULTS := $(BACKEND_DIR)/results/asap7/fex/eco
BACKEND_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/backend.mk \
	WORK_HOME=$(BACKEND_DIR) NUM_CORES=$(NUM_CORES) $(LAYOUT_FLOW_VARIABLES) $(LAYOUT_BACKEND_VARIABLES) $(GRADE_FLOW_VARIABLES) \
	DONT_USE_CELLS="$(DONT_USE)"
BACKEND_SETTINGS := flow/config.mk flow/backend.mk tools/backend.mk $(GRADE_SETTINGS)

# patched sources and released layouts
include mk/sources.mk

.PHONY: cts route final gds views views-own eco signoff signoff-1g build-1g judge-1g signoff-compact build-compact judge-compact

# placed design from the main flow
$(BACKEND_RESULTS)/3_place.odb: $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc
	mkdir -p $(@D)
	cp $(RESULTS)/3_place.sdc $(BACKEND_RESULTS)/3_place.sdc
	cp $< $@

# clock tree and timing repair
cts: $(BACKEND_RESULTS)/4_cts.odb

$(BACKEND_RESULTS)/4_cts.odb: $(BACKEND_RESULTS)/3_place.odb $(BACKEND_SETTINGS) $(FUNC_SDC) \
		flow/cts.tcl flow/cts_repair.tcl
	$(BACKEND_FLOW) do-cts

# global and detailed routing
route: $(BACKEND_RESULTS)/5_route.odb

$(BACKEND_RESULTS)/5_1_grt.odb: $(BACKEND_RESULTS)/4_cts.odb flow/route.tcl flow/route_check.tcl $(TRUNK_ROUTING_TCL)
	$(BACKEND_FLOW) do-5_1_grt

$(BACKEND_RESULTS)/5_route.odb: $(BACKEND_RESULTS)/5_1_grt.odb flow/detail_route.tcl
	$(BACKEND_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# final database, DEF, netlist and parasitics
final: $(BACKEND_RESULTS)/6_final.def

$(BACKEND_RESULTS)/6_final.def: $(BACKEND_RESULTS)/5_route.odb flow/finish.tcl
	$(BACKEND_FLOW) do-finish

# layout, merged with the cells' GDS
gds: $(BACKEND_RESULTS)/6_final.gds

$(BACKEND_RESULTS)/6_final.gds: $(BACKEND_RESULTS)/6_final.def
	$(BACKEND_FLOW) do-gds

# hand-off views
# Each build's views come from the database that its timing ECO left, and make views without a grade also writes
# those of the 1 GHz grade and of the compact derivative.
VIEWS_DIR := $(BACKEND_DIR)/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_RESULTS := $(ECO_RESULTS)
VIEWS_LAYOUT := $(VIEWS_RESULTS)/6_final.odb
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
VIEWS_THREADS ?= 2
VIEWS_SPEF := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/fex_$(corner).spef)
VIEWS_SDC := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/fex_$(mode).sdc)
VIEWS_LIBERTY := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/fex_$(corner).lib)
VIEWS_TECH_LEF = $(wildcard $(RUN_PLATFORM)/lef/*_tech_*.lef)
VIEWS_SESSION = PLATFORM_DIR=$(RUN_PLATFORM) VIEWS_LAYOUT=$(VIEWS_LAYOUT) VIEWS_WORK=$(VIEWS_WORK) \
	VIEWS_CORNERS="$(VIEWS_CORNERS)" VIEWS_SPEF=$(VIEWS_DIR)/fex_%CORNER%.spef \
	$(LAYOUT_TOOL) -no_init -threads $(VIEWS_THREADS) -exit

views: views-own
ifeq ($(GRADE),)
	$(MAKE) GRADE=1g views
	$(MAKE) GRADE=compact views
endif

views-own: $(VIEWS_DIR)/fex.gds $(VIEWS_DIR)/fex.lef $(VIEWS_DIR)/fex.v $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_LIBERTY)
	@echo "views: $(VIEWS_DIR)"
	@ls -l $^

# layout and netlist as finished
$(VIEWS_DIR)/fex.gds: $(VIEWS_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/fex.v: $(VIEWS_LAYOUT)
	mkdir -p $(@D)
	cp $(VIEWS_RESULTS)/6_final.v $@

# abstract, kept only when its check passes

$(VIEWS_DIR)/fex.lef: $(VIEWS_LAYOUT) $(VIEWS_RESULTS)/6_final.def flow/abstract.tcl scripts/check_abstract.py
	mkdir -p $(VIEWS_WORK)
	VIEWS_LEF=$(VIEWS_WORK)/fex.lef $(VIEWS_SESSION) flow/abstract.tcl 2>&1 | tee $(VIEWS_WORK)/abstract.log
	$(CHECK_MAKE) check-abstract CHECKS_DIR=$(VIEWS_WORK) ABSTRACT_LEF=$(VIEWS_WORK)/fex.lef \
	  ABSTRACT_DEF=$(VIEWS_RESULTS)/6_final.def ABSTRACT_TECH_LEF=$(VIEWS_TECH_LEF)
	cp $(VIEWS_WORK)/fex.lef $@

# parasitics, one extraction written for each corner
$(VIEWS_SPEF) &: $(VIEWS_LAYOUT) flow/extract.tcl
	mkdir -p $(VIEWS_WORK)
	$(VIEWS_SESSION) flow/extract.tcl 2>&1 | tee $(VIEWS_WORK)/extract.log

# constraints with the port budgets resolved, kept only when they read as plain SDC
$(VIEWS_DIR)/fex_%.sdc: $(SDC_DIR)/%.sdc $(VIEWS_SPEF) flow/views_sdc.tcl flow/views_libraries.tcl \
		scripts/check_plain_sdc.tcl
	VIEWS_MODE=$* VIEWS_CONSTRAINTS=$< VIEWS_OUTPUT=$(VIEWS_WORK)/fex_$*.sdc \
	  $(VIEWS_SESSION) flow/views_sdc.tcl 2>&1 | tee $(VIEWS_WORK)/sdc_$*.log
	$(CHECK_MAKE) check-plain-sdc CHECKS_DIR=$(VIEWS_WORK)/check_$* PLAIN_SDC=$(VIEWS_WORK)/fex_$*.sdc
	cp $(VIEWS_WORK)/fex_$*.sdc $@

# timing views, one corner a session, from the functional constraints
$(VIEWS_DIR)/fex_%.lib: $(VIEWS_DIR)/fex_%.spef $(VIEWS_DIR)/fex_func.sdc flow/views.tcl flow/views_libraries.tcl
	VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_DIR)/fex_func.sdc VIEWS_OUTPUT=$(VIEWS_WORK)/fex_$*.lib \
	  $(VIEWS_SESSION) flow/views.tcl 2>&1 | tee $(VIEWS_WORK)/liberty_$*.log
	cp $(VIEWS_WORK)/fex_$*.lib $@

# whole sign-off and the project's own checks of the three builds, from the synthesized netlist on
# The sign-off runs go one after the other, because two at once do not fit in memory. The layouts of the
# 1 GHz grade and of the compact derivative are built one after the other beside the 900 MHz part's sign-off
# run, each at its own pinned thread count.
SIGNOFF_DIR := build/signoff/full
SIGNOFF_1G_DIR := build/signoff/grade_1g
SIGNOFF_COMPACT_DIR := build/signoff/grade_compact
SIGNOFF_ARGS ?=

signoff:
	$(MAKE) place
	$(MAKE) eco views-own grade-sources
	mkdir -p $(dir $(SIGNOFF_DIR))
	status=0; \
	{ $(MAKE) build-1g && $(MAKE) build-compact; } > build/signoff/grade_builds.log 2>&1 & builds=$$!; \
	signoff run signoff/fex.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR) 2>&1 | tee $(SIGNOFF_DIR).log || status=1; \
	$(MAKE) -k grade-checks || status=1; \
	$(MAKE) check-release-def || status=1; \
	wait $$builds || { tail -n 30 build/signoff/grade_builds.log; echo "signoff: the grade builds failed"; status=1; }; \
	$(MAKE) judge-1g || status=1; \
	$(MAKE) judge-compact || status=1; \
	exit $$status

# the 1 GHz grade alone, built, signed off and checked
signoff-1g: build-1g
	$(MAKE) judge-1g

build-1g:
	$(MAKE) GRADE=1g place
	$(MAKE) GRADE=1g eco views grade-sources

judge-1g:
	mkdir -p $(dir $(SIGNOFF_1G_DIR))
	status=0; \
	signoff run signoff/fex_1g.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_1G_DIR) 2>&1 | tee $(SIGNOFF_1G_DIR).log || status=1; \
	$(MAKE) -k GRADE=1g grade-checks || status=1; \
	$(MAKE) check-release-def-1g || status=1; \
	exit $$status

# the compact derivative alone, built, signed off and checked
signoff-compact: build-compact
	$(MAKE) judge-compact

build-compact:
	$(MAKE) GRADE=compact place
	$(MAKE) GRADE=compact eco views grade-sources

judge-compact:
	mkdir -p $(dir $(SIGNOFF_COMPACT_DIR))
	status=0; \
	signoff run signoff/fex_compact.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_COMPACT_DIR) 2>&1 \
	  | tee $(SIGNOFF_COMPACT_DIR).log || status=1; \
	$(MAKE) -k GRADE=compact grade-checks || status=1; \
	$(MAKE) check-release-def-compact || status=1; \
	exit $$status

# timing ECO on the routed design
# The stage runs at a fixed thread count, because the repair and the router give the same result only at the same count.
ECO_CORES := 4

eco: $(ECO_RESULTS)/6_final.gds

$(BACKEND_RESULTS)/6_1_fill.odb: $(BACKEND_RESULTS)/6_final.def

$(ECO_RESULTS)/6_1_fill.odb: $(BACKEND_RESULTS)/6_final.def $(BACKEND_RESULTS)/6_1_fill.odb flow/eco.tcl flow/route.tcl $(ECO_TOOL_TCL) $(BACKEND_SETTINGS)
	$(BACKEND_FLOW) NUM_CORES=$(ECO_CORES) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco
	head -n 20 $(BACKEND_DIR)/reports/asap7/fex/eco/eco.rpt

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_1_fill.odb flow/finish.tcl
	$(BACKEND_FLOW) NUM_CORES=$(ECO_CORES) FLOW_VARIANT=eco do-6_report

$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef $(ECO_RESULTS)/6_final.v: $(ECO_RESULTS)/6_final.def

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(BACKEND_FLOW) FLOW_VARIANT=eco do-gds

# The stage must act on a routed database that misses timing. Each case under tests/cases damages a copy of
# the routed database: eco_hold_removed takes out hold buffers, eco_clock_tightened shortens the core clock.
ECO_TEST_DIR = $(BUILD_ROOT)/eco-test/$*
ECO_TEST_FLOW = $(BACKEND_FLOW) WORK_HOME=$(ECO_TEST_DIR) NUM_CORES=$(ECO_CORES)
ECO_TEST_REPORT = $(ECO_TEST_DIR)/reports/asap7/fex/eco/eco.rpt

.PHONY: check_eco
check_eco: check_eco_hold_removed check_eco_clock_tightened

check_eco_%: $(BACKEND_RESULTS)/6_1_fill.odb tests/cases/eco_%.tcl flow/eco.tcl
	rm -rf $(ECO_TEST_DIR)
	mkdir -p $(ECO_TEST_DIR)/results/asap7/fex/base
	cp $(BACKEND_RESULTS)/6_1_fill.odb $(BACKEND_RESULTS)/6_1_fill.sdc $(ECO_TEST_DIR)/results/asap7/fex/base
	$(ECO_TEST_FLOW) FLOW_VARIANT=base run RUN_SCRIPT=$(CURDIR)/tests/cases/eco_$*.tcl RUN_LOG_NAME_STEM=damage
	$(ECO_TEST_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	head -n 20 $(ECO_TEST_REPORT)
	if grep -q '^round 1 repair: timing' $(ECO_TEST_REPORT) && grep -q '^result: repaired, no violations left' $(ECO_TEST_REPORT); \
	then echo "eco repaired the damaged copy ($*), as it must"; \
	else echo "eco did not repair the damaged copy ($*)"; exit 1; fi
