# Trial global route of a placed or routed layout

# TRIAL_LAYOUT names a database with its SDC beside it. The trial runs in a folder of its own,
# at a pinned thread count.
TRIAL_NAME ?= placed
TRIAL_LAYOUT ?= $(RESULTS)/3_place.odb
TRIAL_DIR = $(BUILD_ROOT)/trial/$(TRIAL_NAME)
TRIAL_RESULTS = $(TRIAL_DIR)/results/asap7/fex/trial
TRIAL_REPORTS = $(TRIAL_DIR)/reports/asap7/fex/trial
TRIAL_CORES ?= 4

.PHONY: trial-route trial-abstract measure-mouths

trial-route:
	rm -rf $(TRIAL_DIR)
	mkdir -p $(TRIAL_RESULTS)
	cp $(TRIAL_LAYOUT) $(TRIAL_RESULTS)/trial_in.odb
	cp $(basename $(TRIAL_LAYOUT)).sdc $(TRIAL_RESULTS)/trial_in.sdc
	$(BACKEND_FLOW) WORK_HOME=$(TRIAL_DIR) NUM_CORES=$(TRIAL_CORES) FLOW_VARIANT=trial run \
	  RUN_SCRIPT=$(CURDIR)/flow/trial_route.tcl RUN_LOG_NAME_STEM=trial_route
	python3 scripts/congestion_map.py $(TRIAL_REPORTS)/trial_gcells.tsv $(TRIAL_DIR)/congestion.png
	PLATFORM_DIR=$(RUN_PLATFORM) RESULTS_DIR=$(TRIAL_RESULTS) PICTURE=$(TRIAL_DIR)/layout.png \
	  PICTURE_DEF=$(TRIAL_RESULTS)/trial_routed.def QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl
	@cat $(TRIAL_REPORTS)/channel_mouths.txt $(TRIAL_REPORTS)/trial_channel_density.txt $(TRIAL_REPORTS)/trial_summary.txt

# Check every shape of a trial layout against the outline, through an abstract written from it.
# Known faults are listed for release 1.1's layout only.
TRIAL_KNOWN_OUTSIDE ?=

trial-abstract:
	VIEWS_LAYOUT=$(TRIAL_RESULTS)/trial_in.odb VIEWS_LEF=$(TRIAL_DIR)/abstract.lef \
	  $(LAYOUT_TOOL) -no_init -threads $(TRIAL_CORES) -exit flow/abstract.tcl > $(TRIAL_DIR)/abstract.log 2>&1 \
	  || { tail -5 $(TRIAL_DIR)/abstract.log; echo "FAIL check-abstract: no abstract from the trial layout"; exit 1; }
	$(CHECK_MAKE) check-abstract CHECKS_DIR=$(TRIAL_DIR)/checks ABSTRACT_LEF=$(TRIAL_DIR)/abstract.lef \
	  ABSTRACT_DEF=$(TRIAL_RESULTS)/trial_routed.def ABSTRACT_TECH_LEF="$(wildcard $(RUN_PLATFORM)/lef/*_tech_*.lef)" \
	  ABSTRACT_KNOWN_OUTSIDE="$(TRIAL_KNOWN_OUTSIDE)"

# Measure the channel mouths of release 1.1's routed database with the trial's gcells and adjustments.
MOUTHS_LAYOUT ?= $(CURDIR)/build/backend/results/asap7/fex/eco/6_1_fill.odb

measure-mouths:
	$(MAKE) --no-print-directory trial-route TRIAL_NAME=release_1.1 TRIAL_LAYOUT=$(MOUTHS_LAYOUT)
