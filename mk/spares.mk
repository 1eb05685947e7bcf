# Spare cell checks

.PHONY: check-spares check-spares-placed check-spares-removed

# layouts and views of the build that GRADE selects
SPARES_PLACED ?= $(if $(RESULTS),$(RESULTS)/3_place.def,$(PLACED_LAYOUT))
SPARES_LAYOUT ?= $(SPARES_PLACED)
SPARES_LEF_DIR ?= $(if $(RUN_PLATFORM),$(RUN_PLATFORM)/lef,build/fex/platform/asap7/lef)
SPARES_LEF ?= $(SPARES_LEF_DIR)/asap7_tech_1x_201209.lef \
	$(foreach flavor,R L SL,$(SPARES_LEF_DIR)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(foreach macro,fakeram7_256x256 fakeram7_256x32 fakeram7_64x256,$(SPARES_LEF_DIR)/$(macro).lef)
SPARES_DEF = $(call layout_def,$(SPARES_LAYOUT))

# spares by kind and region, and the farthest site from each kind
check-spares:
	$(call write_def,$(SPARES_LAYOUT),check-spares)
	$(call need_file,check-spares,$(SPARES_DEF))
	$(call run_check,check-spares,spares,python3 scripts/check_spares.py $(SPARES_DEF) --lef $(SPARES_LEF))

check-spares-placed:
	@$(CHECK_MAKE) check-spares SPARES_LAYOUT=$(SPARES_PLACED)

# the same check on a copy without the module that leaves the largest hole, which must fail
check-spares-removed:
	$(call write_def,$(SPARES_LAYOUT),check-spares-removed)
	$(call need_file,check-spares-removed,$(SPARES_DEF))
	$(call run_check,check-spares-removed,spares_removed,python3 tests/cases/spares_removed.py $(SPARES_DEF) \
		$(CHECKS_DIR)/spares/removed.def --lef $(SPARES_LEF))
