# Release 1.1: functional ECO on the released database

ECO1_DIR := $(CURDIR)/build/eco1

# The new bench run must fail on release 1.0's RTL, which gives a one-cycle ERROR after a fabric reset.
ECO1_FIRST_DIR := $(ECO1_DIR)/test_first
ECO1_FIRST_TEST ?= fabric_release

.PHONY: eco1-test-first
eco1-test-first:
	rm -rf $(ECO1_FIRST_DIR)
	mkdir -p $(ECO1_FIRST_DIR)
	cp -r design.json tb model $(ECO1_FIRST_DIR)/
	patch -d $(ECO1_FIRST_DIR) -p1 --no-backup-if-mismatch < eco/ahb_reset_bench.patch
	@echo "eco1-test-first: building the patched bench on the release RTL"
	@verilator --binary --timing --timescale $(call bench_setting,timescale) $(BENCH_WARNINGS) \
	  -j $(or $(NUM_CORES),4) --top-module $(call bench_setting,top) -Mdir $(ECO1_FIRST_DIR)/obj \
	  $(CHECK_MODELS) $(CHECK_RTL_CELLS) $(RTL) $(addprefix $(ECO1_FIRST_DIR)/,$(call bench_setting,files)) \
	  > $(ECO1_FIRST_DIR)/build.log 2>&1 || { tail -20 $(ECO1_FIRST_DIR)/build.log; echo "FAIL eco1-test-first: build"; exit 1; }
	@if python3 scripts/bench_run.py $(ECO1_FIRST_TEST) $(ECO1_FIRST_DIR)/$(ECO1_FIRST_TEST).log -- \
	  $(ECO1_FIRST_DIR)/obj/V$(call bench_setting,top) +test=$(ECO1_FIRST_TEST) +period_ns=1.111 \
	  > $(ECO1_FIRST_DIR)/verdict.log 2>&1; then \
	  tail -3 $(ECO1_FIRST_DIR)/verdict.log; echo "FAIL eco1-test-first: $(ECO1_FIRST_TEST) passed on the release RTL"; exit 1; \
	else grep -m 12 "CHECK FAILED\|BENCH FAIL" $(ECO1_FIRST_DIR)/$(ECO1_FIRST_TEST).log; \
	  echo "PASS eco1-test-first: $(ECO1_FIRST_TEST) fails on the release RTL, as it must"; fi

