# Project checks

include tools/checks.mk

CHECKS_DIR ?= build/checks
CHECK_TIMEOUT ?= 1800
CHECK_OPENROAD ?= openroad -no_init -no_splash -exit
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# layouts and netlists from the flow
CHECK_RESULTS ?= build/fex/results/asap7/fex/base
CHECK_REPORTS ?= build/fex/reports/asap7/fex/base
SYNTH_NETLIST ?= build/fex/synth/fex.v
PLACED_LAYOUT ?= $(CHECK_RESULTS)/3_place.def
FINAL_LAYOUT ?= build/fex/final/fex.def

# RTL sources, from another folder for the faulty copies under tests/cases
CHECK_RTL_DIR ?= rtl
CHECK_RTL = $(addprefix $(CHECK_RTL_DIR)/,$(notdir $(shell python3 -c \
	'import json; print(" ".join(json.load(open("design.json"))["files"]))')))
CHECK_MODELS = $(wildcard model/sram/*.sv)
CHECK_RTL_CELLS = tb/cells/ICGx1_ASAP7_75t_L.sv
CHECK_CELLS = $(CHECKS_DIR)/cells/asap7_cells.v

.PHONY: checks check-latency check-reset-x check-reset-x-netlist check-scan check-slvt \
	check-utilization check-rules check-clock check-clock-ss check-clock-ff check-cases \
	check-abstract check-plain-sdc check-exceptions check-exceptions-func check-exceptions-shift mutant-proofs \
	bench-count-limit

checks: check-latency check-reset-x check-reset-x-netlist check-scan check-slvt check-utilization check-rules \
	check-clock

# Run a command into a log, and pass only on exit status 0 with the check's PASS line.
# Arguments: check name, log name, command.
define run_check
	@mkdir -p $(CHECKS_DIR)
	@echo "$(1): $(strip $(3))"
	@rm -f $(CHECKS_DIR)/$(2).status
	@{ timeout $(CHECK_TIMEOUT) $(3); echo $$? > $(CHECKS_DIR)/$(2).status; } 2>&1 | tee $(CHECKS_DIR)/$(2).log
	@status=$$(cat $(CHECKS_DIR)/$(2).status); \
	if [ "$$status" = 124 ]; then echo "FAIL $(1): timed out after $(CHECK_TIMEOUT) s"; exit 1; fi; \
	if [ "$$status" != 0 ]; then echo "FAIL $(1): exit status $$status, log in $(CHECKS_DIR)/$(2).log"; exit 1; fi; \
	if ! grep -q "^PASS $(1)" $(CHECKS_DIR)/$(2).log; then \
	  echo "FAIL $(1): no verdict in $(CHECKS_DIR)/$(2).log"; exit 1; fi
endef

# Fail with a message when an input is missing. Arguments: check name, file.
define need_file
	@if [ ! -f "$(2)" ]; then echo "FAIL $(1): input not found: $(2)"; exit 1; fi
endef

# Name the DEF of a layout, which is the layout itself unless it is a database.
layout_def = $(if $(filter %.odb,$(1)),$(CHECKS_DIR)/layouts/$(notdir $(basename $(1))).def,$(1))

# Write a database as DEF, since the checks' sessions cannot read the layout tool's databases.
# Arguments: layout, check name.
define write_def
	@if [ "$(suffix $(1))" = ".odb" ]; then \
	  if [ ! -f "$(1)" ]; then echo "FAIL $(2): input not found: $(1)"; exit 1; fi; \
	  mkdir -p $(CHECKS_DIR)/layouts; \
	  echo "$(2): writing $(call layout_def,$(1))"; \
	  LAYOUT_ODB=$(1) LAYOUT_DEF=$(call layout_def,$(1)) $(CHECK_LAYOUT_TOOL) scripts/odb_to_def.tcl \
	    > $(call layout_def,$(1)).log 2>&1 \
	    || { tail -5 $(call layout_def,$(1)).log; echo "FAIL $(2): no DEF from $(1)"; exit 1; }; \
	fi
endef

# kit cell models for gate-level runs
$(CHECK_CELLS): scripts/cell_models.py
	python3 scripts/cell_models.py $@

# update to stored record latency, on RTL
check-latency:
	$(call run_check,check-latency,latency,$(CHECK_SIM) $(CHECK_RTL) $(CHECK_MODELS) $(CHECK_RTL_CELLS) \
		tests/latency/latency_tb.sv --top latency_tb)

# control outputs after reset from an unknown start, on RTL and on the synthesized netlist
check-reset-x:
	$(call run_check,check-reset-x,reset_x,$(CHECK_SIM) $(CHECK_RTL) $(CHECK_MODELS) $(CHECK_RTL_CELLS) \
		tests/reset_x/reset_x_tb.sv --top reset_x_tb)

check-reset-x-netlist: $(CHECK_CELLS)
	$(call need_file,check-reset-x,$(SYNTH_NETLIST))
	$(call run_check,check-reset-x,reset_x_netlist,$(CHECK_SIM_GATE) $(CHECK_CELLS) $(CHECK_MODELS) \
		$(SYNTH_NETLIST) tests/reset_x/reset_x_tb.sv --top reset_x_tb)

# scan shift through every chain of the stitched layout
SCAN_LAYOUT ?= $(FINAL_LAYOUT)
SCAN_CHAIN_TABLE ?= $(CHECK_REPORTS)/scan_chains.txt
SCAN_NETLIST ?= $(CHECKS_DIR)/scan/fex_scan.v

check-scan: $(CHECK_CELLS)
	@mkdir -p $(CHECKS_DIR)/scan
ifeq ($(SCAN_NETLIST),$(CHECKS_DIR)/scan/fex_scan.v)
	$(call write_def,$(SCAN_LAYOUT),check-scan)
	@if [ ! -f "$(call layout_def,$(SCAN_LAYOUT))" ]; then \
	  echo "FAIL check-scan: input not found: $(SCAN_LAYOUT)"; exit 1; fi
	@NETLIST_LAYOUT=$(call layout_def,$(SCAN_LAYOUT)) NETLIST_OUTPUT=$(SCAN_NETLIST) \
	  $(CHECK_OPENROAD) scripts/layout_netlist.tcl > $(CHECKS_DIR)/scan/netlist.log 2>&1 \
	  || { tail -5 $(CHECKS_DIR)/scan/netlist.log; echo "FAIL check-scan: no netlist from $(SCAN_LAYOUT)"; exit 1; }
endif
	$(call need_file,check-scan,$(SCAN_NETLIST))
	@python3 scripts/scan_netlist.py $(SCAN_NETLIST) --table $(SCAN_CHAIN_TABLE) \
	  --lengths $(CHECKS_DIR)/scan/lengths.txt > $(CHECKS_DIR)/scan/parameters
	$(call run_check,check-scan,scan,$(CHECK_SIM_GATE) $$(cat $(CHECKS_DIR)/scan/parameters) $(CHECK_CELLS) \
		$(CHECK_MODELS) $(SCAN_NETLIST) tests/scan/scan_tb.sv --top scan_tb \
		+lengths=$(CHECKS_DIR)/scan/lengths.txt)

# share of SLVT cells
SLVT_DESIGN ?= $(FINAL_LAYOUT)

check-slvt:
	$(call write_def,$(SLVT_DESIGN),check-slvt)
	$(call run_check,check-slvt,slvt,python3 scripts/check_slvt.py $(call layout_def,$(SLVT_DESIGN)))

# utilization as the plan defines it, on the placed layout
UTILIZATION_LAYOUT ?= $(PLACED_LAYOUT)
UTILIZATION_LIMIT_PCT ?= 52.0

check-utilization:
	$(call write_def,$(UTILIZATION_LAYOUT),check-utilization)
	$(call run_check,check-utilization,utilization,env UTILIZATION_LAYOUT=$(call layout_def,$(UTILIZATION_LAYOUT)) \
		UTILIZATION_LIMIT_PCT=$(UTILIZATION_LIMIT_PCT) $(CHECK_OPENROAD) scripts/check_utilization.tcl)

# manufacturability rules on the routed layout
RULES_LAYOUT ?= $(FINAL_LAYOUT)

check-rules:
	$(call write_def,$(RULES_LAYOUT),check-rules)
	$(call run_check,check-rules,rules_run,env RULES_LAYOUT=$(call layout_def,$(RULES_LAYOUT)) \
		RULES_REPORT=$(CHECKS_DIR)/rules.rpt $(CHECK_OPENROAD) scripts/check_rules.tcl)

# core clock skew and insertion delay, one corner a session, both reported before the verdict;
# without a SPEF for the corner the routed layout is extracted
CLOCK_LAYOUT ?= $(FINAL_LAYOUT)
CLOCK_SDC ?= constraints/func.sdc
CLOCK_SPEF_SS ?=
CLOCK_SPEF_FF ?=

check-clock:
	$(call write_def,$(CLOCK_LAYOUT),check-clock)
	@$(CHECK_MAKE) -k check-clock-ss check-clock-ff CLOCK_LAYOUT=$(call layout_def,$(CLOCK_LAYOUT))

check-clock-ss check-clock-ff: check-clock-%:
	$(call run_check,check-clock,clock_$*,env CLOCK_CORNER=$(subst ss,SS,$(subst ff,FF,$*)) \
		CLOCK_LAYOUT=$(CLOCK_LAYOUT) CLOCK_SDC=$(CLOCK_SDC) CLOCK_SPEF=$(CLOCK_SPEF_$(subst ss,SS,$(subst ff,FF,$*))) \
		CLOCK_WORK_DIR=$(CHECKS_DIR) $(CHECK_OPENROAD) scripts/check_clock.tcl)

# hand-off abstract: reserved tracks open, supply straps as pins, signal pins off the south side
ABSTRACT_LEF ?= build/backend/views/fex.lef
ABSTRACT_DEF ?= build/backend/results/asap7/fex/base/6_final.def
ABSTRACT_TECH_LEF ?= $(wildcard build/fex/platform/asap7/lef/*_tech_*.lef)

ABSTRACT_KNOWN_OUTSIDE ?=

check-abstract:
	$(call run_check,check-abstract,abstract,python3 scripts/check_abstract.py $(ABSTRACT_LEF) \
		--tech-lef $(ABSTRACT_TECH_LEF) --def $(ABSTRACT_DEF) $(addprefix --known-outside ,$(ABSTRACT_KNOWN_OUTSIDE)))

# hand-off constraints read as plain SDC
PLAIN_SDC ?= $(wildcard build/backend/views/fex_*.sdc)

check-plain-sdc:
	$(call run_check,check-plain-sdc,plain_sdc,tclsh scripts/check_plain_sdc.tcl $(PLAIN_SDC))

# endpoints under each timing exception, against the figures of the specification (outside CI)
EXCEPTIONS_LAYOUT ?= $(FINAL_LAYOUT)
EXCEPTIONS_SPEC ?= doc/spec.rst
EXCEPTIONS_SECTION ?= Timing exceptions
EXCEPTIONS_SDC_DIR ?= constraints

check-exceptions: check-exceptions-func check-exceptions-shift
	$(call run_check,check-exceptions,exceptions,python3 scripts/check_exceptions.py $(EXCEPTIONS_SPEC) \
		--section '$(EXCEPTIONS_SECTION)' $(CHECKS_DIR)/exceptions_func.tsv $(CHECKS_DIR)/exceptions_shift.tsv)

check-exceptions-func check-exceptions-shift: check-exceptions-%:
	$(call write_def,$(EXCEPTIONS_LAYOUT),check-exceptions)
	$(call run_check,check-exceptions-count,exceptions_$*,env EXCEPTIONS_MODE=$* \
		EXCEPTIONS_SDC=$(EXCEPTIONS_SDC_DIR)/$*.sdc EXCEPTIONS_LAYOUT=$(call layout_def,$(EXCEPTIONS_LAYOUT)) \
		EXCEPTIONS_OUTPUT=$(CHECKS_DIR)/exceptions_$*.tsv $(CHECK_OPENROAD) scripts/count_exceptions.tcl)

# every check against its good and faulty inputs under tests/cases
check-cases:
	python3 tests/cases/run_cases.py $(CHECKS_DIR)/cases --make "$(CHECK_MAKE)"

# unit proofs of the surviving mutants, with a control that must differ beside each
mutant-proofs:
	$(call run_check,mutant-proofs,mutant_proofs,python3 formal/mutant_equivalence.py --work $(CHECKS_DIR)/mutant_proofs)

# bench on the RTL, built as sign-off builds it
# BENCH_SOURCE_DIR (with a trailing slash) and BENCH_DESIGN select a release's patched copy instead.
BENCH_SOURCE_DIR ?=
BENCH_DESIGN ?= design.json
bench_setting = $(shell python3 -c 'import json; value = json.load(open("$(BENCH_DESIGN)"))["bench"]["$(1)"]; \
	print(" ".join(value) if isinstance(value, list) else value)')
BENCH_DIR ?= $(CHECKS_DIR)/bench
BENCH_BINARY = $(BENCH_DIR)/obj/V$(call bench_setting,top)
BENCH_SOURCES = $(addprefix $(BENCH_SOURCE_DIR),$(CHECK_MODELS) $(CHECK_RTL_CELLS) $(CHECK_RTL)) $(call bench_setting,files)
BENCH_WARNINGS := -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY

$(BENCH_BINARY): $(BENCH_SOURCES) $(BENCH_DESIGN)
	@mkdir -p $(BENCH_DIR)
	@echo "bench: building $@"
	@verilator --binary --timing --timescale $(call bench_setting,timescale) $(BENCH_WARNINGS) \
	  -j $(or $(NUM_CORES),4) --top-module $(call bench_setting,top) -Mdir $(BENCH_DIR)/obj \
	  $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -20 $(BENCH_DIR)/build.log; echo "FAIL bench: build, log in $(BENCH_DIR)/build.log"; exit 1; }
	@echo "bench: built"

# Run the count-limit case of review R5 alone. It takes 2^23 updates, far past the bench budget, so it
# stays out of the bench list and CI.
COUNT_LIMIT_TEST ?= count_limit
COUNT_LIMIT_PERIOD_NS ?= 1.111

bench-count-limit: $(BENCH_BINARY)
	$(call run_check,bench-count-limit,count_limit,python3 scripts/bench_run.py bench-count-limit \
		$(BENCH_DIR)/$(COUNT_LIMIT_TEST).log -- $(BENCH_BINARY) +test=$(COUNT_LIMIT_TEST) \
		+period_ns=$(COUNT_LIMIT_PERIOD_NS))

# count-limit case of the 1 GHz grade, on release 1.1's patched copy
# The test writes REVISIT_LIMIT 2 at TICK_SHIFT 10 before it enables the sweep, within the grade's
# setting of 7 or less.
.PHONY: bench-count-limit-1g
bench-count-limit-1g: eco1-source
	@$(CHECK_MAKE) bench-count-limit CHECKS_DIR=build/checks/grade_1g BENCH_DIR=build/checks/grade_1g/bench \
	  BENCH_SOURCE_DIR=build/eco1/source/ BENCH_DESIGN=build/eco1/design.json COUNT_LIMIT_PERIOD_NS=1.0
