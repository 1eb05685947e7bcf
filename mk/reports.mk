# Project reports

.PHONY: report-slvt-leakage

# SLVT share and the leakage that SLVT costs against LVT, at one corner
# A grade build takes the grade's own final layout, as grade-checks does.
ifneq ($(GRADE),)
LEAKAGE_LAYOUT ?= $(ECO_RESULTS)/6_final.def
endif
LEAKAGE_LAYOUT ?= $(FINAL_LAYOUT)
LEAKAGE_CORNER ?= TT
LEAKAGE_PLATFORM ?= $(RUN_PLATFORM)
LEAKAGE_NAME ?= fex$(if $(GRADE),_$(GRADE))
LEAKAGE_DIR ?= $(CHECKS_DIR)/leakage
LEAKAGE_OUTPUT = $(LEAKAGE_DIR)/$(LEAKAGE_NAME)_$(LEAKAGE_CORNER)

report-slvt-leakage:
	@if [ ! -d "$(LEAKAGE_PLATFORM)/lib" ]; then \
	  echo "FAIL report-slvt-leakage: no platform folder at $(LEAKAGE_PLATFORM)"; exit 1; fi
	$(call write_def,$(LEAKAGE_LAYOUT),report-slvt-leakage)
	@mkdir -p $(LEAKAGE_DIR)
	@rm -f $(LEAKAGE_OUTPUT).tsv
	@set -o pipefail; LEAKAGE_LAYOUT=$(call layout_def,$(LEAKAGE_LAYOUT)) LEAKAGE_CORNER=$(LEAKAGE_CORNER) \
	  LEAKAGE_OUTPUT=$(LEAKAGE_OUTPUT).tsv PLATFORM_DIR=$(LEAKAGE_PLATFORM) \
	  timeout $(CHECK_TIMEOUT) $(CHECK_OPENROAD) scripts/slvt_leakage.tcl 2>&1 | tee $(LEAKAGE_OUTPUT).log \
	  || { echo "FAIL report-slvt-leakage: exit status $$?, log in $(LEAKAGE_OUTPUT).log"; exit 1; }
	@if [ ! -s $(LEAKAGE_OUTPUT).tsv ]; then \
	  echo "FAIL report-slvt-leakage: no figures in $(LEAKAGE_OUTPUT).tsv"; exit 1; fi
