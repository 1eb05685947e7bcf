# Grade timing of a routed layout

MEASURE_GRADE ?= 1g
MEASURE_LAYOUT_DIR ?= $(CURDIR)/build/backend/results/asap7/fex/eco
MEASURE_DIR ?= $(CURDIR)/build/measure_$(MEASURE_GRADE)
MEASURE_PLATFORM ?= $(CURDIR)/build/fex/platform/asap7
MEASURE_THREADS ?= 4
# slack in ps below which paths are counted and reported, 0 for the misses alone
MEASURE_SETUP_BELOW ?= 0
MEASURE_HOLD_BELOW ?= 0
MEASURE_MODES := func shift
MEASURE_CORNERS := SS FF
MEASURE_SDC_DIR := $(CURDIR)/build/grade_$(MEASURE_GRADE)/constraints
MEASURE_SESSIONS := $(foreach mode,$(MEASURE_MODES),$(foreach corner,$(MEASURE_CORNERS),measure-grade-$(mode)-$(corner)))

.PHONY: measure-grade measure-grade-constraints measure-compact $(MEASURE_SESSIONS)

# the compact derivative's routed layout, with the paths within 150 ps of setup and 15 ps of hold
measure-compact:
	$(MAKE) --no-print-directory -j2 measure-grade MEASURE_GRADE=compact MEASURE_SETUP_BELOW=150 MEASURE_HOLD_BELOW=15 \
	  MEASURE_LAYOUT_DIR=$(CURDIR)/build/grade_compact/backend/results/asap7/fex/eco \
	  MEASURE_PLATFORM=$(CURDIR)/build/grade_compact/fex/platform/asap7

measure-grade: $(MEASURE_SESSIONS)
	@for session in $(MEASURE_SESSIONS:measure-grade-%=%); do \
	  echo "measure-grade: $$session"; cat $(MEASURE_DIR)/$$session/summary.tsv || exit 1; done

# constraints with the grade's period, made by a build of the grade
measure-grade-constraints:
	$(MAKE) --no-print-directory GRADE=$(MEASURE_GRADE) $(MEASURE_SDC_DIR)/func.sdc $(MEASURE_SDC_DIR)/shift.sdc

# one session for each mode and corner
# The fast corner of a mode waits for its slow one, so that make -j runs no more than two sessions at once.
$(MEASURE_SESSIONS): measure-grade-%: measure-grade-constraints
	mkdir -p $(MEASURE_DIR)/$*
	set -o pipefail; PLATFORM_DIR=$(MEASURE_PLATFORM) TIMING_LAYOUT=$(MEASURE_LAYOUT_DIR)/6_final.odb \
	  TIMING_SPEF=$(MEASURE_LAYOUT_DIR)/6_final.spef TIMING_SDC=$(MEASURE_SDC_DIR)/$(word 1,$(subst -, ,$*)).sdc \
	  TIMING_SETUP_BELOW=$(MEASURE_SETUP_BELOW) TIMING_HOLD_BELOW=$(MEASURE_HOLD_BELOW) \
	  TIMING_MODE=$(word 1,$(subst -, ,$*)) TIMING_CORNER=$(word 2,$(subst -, ,$*)) TIMING_OUTPUT=$(MEASURE_DIR)/$* \
	  $(LAYOUT_TOOL) -no_init -no_splash -threads $(MEASURE_THREADS) -exit scripts/timing_classes.tcl \
	  2>&1 | tee $(MEASURE_DIR)/$*/session.log

$(foreach mode,$(MEASURE_MODES),$(eval measure-grade-$(mode)-FF: | measure-grade-$(mode)-SS))
