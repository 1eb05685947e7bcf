# Patched sources and released layouts

ECO1_DIR := $(CURDIR)/build/eco1
ECO1_SOURCE := $(ECO1_DIR)/source
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_DESIGN := $(ECO1_DIR)/design.json

.PHONY: eco1-source bench-test-first check-release-def check-release-def-1g check-release-def-compact

# patched copy of the RTL, bench and design description
# The copy's design description names the copy's files, so sign-off reads the patched sources.
# The copy's stamp lies in the copy's folder, whatever grade is built, so that every build finds the copy that
# another build made; scripts/eco1_source.sh lets one builder at a time make it.
ECO1_STAMPS := $(ECO1_DIR)/stamps

eco1-source: $(ECO1_DESIGN)

$(eval $(call content_stamp,eco1_source,design.json $(RTL) tb/fex_tb.sv model/fex_model.sv $(wildcard model/sram/*.sv) \
	$(ECO1_PATCHES),,$(ECO1_STAMPS)))

$(ECO1_DESIGN): $(ECO1_STAMPS)/eco1_source.sum scripts/eco1_source.sh
	bash scripts/eco1_source.sh $< $(ECO1_SOURCE) $@ build/eco1/source/ $(ECO1_PATCHES)

ECO1_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN)"))["files"]))' 2>/dev/null)

# released final layouts, byte for byte
check-release-def:
	$(call run_check,check-release-def,release_def,sh -c 'sha256sum --check eco/release-1.2.sha256 \
		&& echo "PASS check-release-def"')

check-release-def-1g:
	$(call run_check,check-release-def-1g,release_def_1g,sh -c 'sha256sum --check eco/release-2.1.sha256 \
		&& echo "PASS check-release-def-1g"')

check-release-def-compact:
	$(call run_check,check-release-def-compact,release_def_compact,sh -c 'sha256sum --check eco/release-3.2.sha256 \
		&& echo "PASS check-release-def-compact"')

# The bench cases of the sweep and export patch must fail on the RTL without that patch.
TEST_FIRST_DIR := $(ECO1_DIR)/test_first
TEST_FIRST_PATCH := eco/sweep_export_rtl.patch
TEST_FIRST_CASES ?= stall_expiry export_hold

bench-test-first: eco1-source
	rm -rf $(TEST_FIRST_DIR)
	mkdir -p $(TEST_FIRST_DIR)
	cp -r rtl $(TEST_FIRST_DIR)/
	for patch in $(filter-out $(TEST_FIRST_PATCH),$(filter %_rtl.patch,$(ECO1_PATCHES))); do \
	  patch -d $(TEST_FIRST_DIR) -p1 --no-backup-if-mismatch < $$patch; done
	@echo "bench-test-first: building the patched bench on the RTL without $(TEST_FIRST_PATCH)"
	@verilator --binary --timing --timescale 1ns/1ps $(BENCH_WARNINGS) -j $(or $(NUM_CORES),4) --top-module fex_tb \
	  -Mdir $(TEST_FIRST_DIR)/obj $(CHECK_MODELS) $(CHECK_RTL_CELLS) $(addprefix $(TEST_FIRST_DIR)/rtl/,$(notdir $(RTL))) \
	  $(ECO1_SOURCE)/model/fex_model.sv $(ECO1_SOURCE)/tb/fex_tb.sv \
	  > $(TEST_FIRST_DIR)/build.log 2>&1 || { tail -20 $(TEST_FIRST_DIR)/build.log; echo "FAIL bench-test-first: build"; exit 1; }
	@status=0; for test in $(TEST_FIRST_CASES); do \
	  if python3 scripts/bench_run.py $$test $(TEST_FIRST_DIR)/$$test.log -- \
	    $(TEST_FIRST_DIR)/obj/Vfex_tb +test=$$test +period_ns=1.111 > $(TEST_FIRST_DIR)/$$test.verdict 2>&1; then \
	    tail -3 $(TEST_FIRST_DIR)/$$test.verdict; echo "FAIL bench-test-first: $$test passed without the patch"; status=1; \
	  else grep -m 6 "CHECK FAILED\|BENCH FAIL" $(TEST_FIRST_DIR)/$$test.log; \
	    echo "bench-test-first: $$test fails without the patch, as it must"; fi; \
	done; \
	if [ $$status = 0 ]; then echo "PASS bench-test-first"; fi; exit $$status
