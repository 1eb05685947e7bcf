# Patched sources and released layouts

ECO1_DIR := $(CURDIR)/build/eco1
ECO1_SOURCE := $(ECO1_DIR)/source
ECO1_PATCHES := $(ECO_PATCHES)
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
	$(call run_check,check-release-def,release_def,sh -c 'sha256sum --check eco/release-1.3.sha256 \
		&& echo "PASS check-release-def"')

check-release-def-1g:
	$(call run_check,check-release-def-1g,release_def_1g,sh -c 'sha256sum --check eco/release-2.2.sha256 \
		&& echo "PASS check-release-def-1g"')

check-release-def-compact:
	$(call run_check,check-release-def-compact,release_def_compact,sh -c 'sha256sum --check eco/release-3.3.sha256 \
		&& echo "PASS check-release-def-compact"')

# bench cases that must fail on the RTL before their patch
# Each entry is an RTL patch and its cases. The bench is the fully patched one, and the RTL has only the RTL
# patches that come ahead of that patch.
TEST_FIRST_DIR := $(ECO1_DIR)/test_first
TEST_FIRST ?= sweep_export_rtl.patch:stall_expiry,export_hold export_rate_rtl.patch:export_rate
TEST_FIRST_RTL_PATCHES := $(filter %_rtl.patch,$(ECO1_PATCHES))

bench-test-first: eco1-source
	rm -rf $(TEST_FIRST_DIR)
	@status=0; for entry in $(TEST_FIRST); do \
	  target=eco/$${entry%%:*}; cases=$${entry#*:}; name=$$(basename $$target .patch); dir=$(TEST_FIRST_DIR)/$$name; \
	  mkdir -p $$dir; cp -r rtl $$dir/; found=0; \
	  for patch in $(TEST_FIRST_RTL_PATCHES); do \
	    if [ $$patch = $$target ]; then found=1; break; fi; \
	    patch -s -d $$dir -p1 --no-backup-if-mismatch < $$patch || { echo "FAIL bench-test-first: $$patch"; exit 1; }; \
	  done; \
	  if [ $$found = 0 ]; then echo "FAIL bench-test-first: $$target is not an RTL patch of the build"; exit 1; fi; \
	  echo "bench-test-first: building the patched bench on the RTL before $$target"; \
	  verilator --binary --timing --timescale 1ns/1ps $(BENCH_WARNINGS) -j $(or $(NUM_CORES),4) --top-module fex_tb \
	    -Mdir $$dir/obj $(CHECK_MODELS) $(CHECK_RTL_CELLS) $(addprefix $$dir/rtl/,$(notdir $(RTL))) \
	    $(ECO1_SOURCE)/model/fex_model.sv $(ECO1_SOURCE)/tb/fex_tb.sv \
	    > $$dir/build.log 2>&1 || { tail -20 $$dir/build.log; echo "FAIL bench-test-first: build before $$target"; exit 1; }; \
	  for test in $${cases//,/ }; do \
	    if python3 scripts/bench_run.py $$test $$dir/$$test.log -- \
	      $$dir/obj/Vfex_tb +test=$$test +period_ns=1.111 > $$dir/$$test.verdict 2>&1; then \
	      tail -3 $$dir/$$test.verdict; echo "FAIL bench-test-first: $$test passed before $$target"; status=1; \
	    else grep -m 6 "CHECK FAILED\|BENCH FAIL" $$dir/$$test.log; \
	      echo "bench-test-first: $$test fails before $$target, as it must"; fi; \
	  done; \
	done; \
	if [ $$status = 0 ]; then echo "PASS bench-test-first"; fi; exit $$status

# mutants of the lines that the export rate patch changes, each run on the stalls bench run
.PHONY: export-rate-mutants
export-rate-mutants:
	python3 tests/mutants/export_rate.py $(ECO1_DIR)/export_rate_mutants
