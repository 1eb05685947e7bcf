# Release 1.1: functional ECO on release 1.0's database
# The Makefile does not include this file. It builds release 1.1 at commit daaaa87, with the sources and
# scripts of that commit.

ECO1_DIR := $(CURDIR)/build/eco1
ECO1_SOURCE := $(ECO1_DIR)/source
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_DESIGN := $(ECO1_DIR)/design.json
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_NETLIST := $(ECO1_SYNTH_DIR)/fex.v
ECO1_EDIT := $(ECO1_DIR)/cone.tcl
ECO1_BACKEND := $(ECO1_DIR)/backend
ECO1_START := $(ECO1_BACKEND)/results/asap7/fex/start
ECO1_EDITED := $(ECO1_BACKEND)/results/asap7/fex/base
ECO1_RESULTS := $(ECO1_BACKEND)/results/asap7/fex/eco
ECO1_REPORTS := $(ECO1_BACKEND)/reports/asap7/fex
ECO1_FLOW = $(BACKEND_FLOW) WORK_HOME=$(ECO1_BACKEND) NUM_CORES=$(ECO_CORES)

# registers and outputs whose logic the patch changes
ECO1_REGISTERS := u_ahb_slave.state[*]
ECO1_OUTPUTS := ahb_hreadyout ahb_hresp

.PHONY: eco1 eco1-source eco1-synth eco1-checks check-release-def check-release-def-eco1 check-release-def-1g \
	check-release-def-compact

# patched copy of the RTL, bench and design description
# The copy's design description names the copy's files, so sign-off reads the patched sources.
# The copy's stamp lies in the copy's folder, whatever grade is built, so that a grade's build finds
# the copy that the release's build made; scripts/eco1_source.sh lets one builder at a time make it.
ECO1_STAMPS := $(ECO1_DIR)/stamps

eco1-source: $(ECO1_DESIGN)

$(eval $(call content_stamp,eco1_source,design.json $(RTL) tb/fex_tb.sv model/fex_model.sv $(wildcard model/sram/*.sv) \
	$(ECO1_PATCHES),,$(ECO1_STAMPS)))

$(ECO1_DESIGN): $(ECO1_STAMPS)/eco1_source.sum scripts/eco1_source.sh
	bash scripts/eco1_source.sh $< $(ECO1_SOURCE) $@ build/eco1/source/ $(ECO1_PATCHES)

# synthesis of the patched RTL, with the release's script and settings
ECO1_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN)"))["files"]))' 2>/dev/null)

eco1-synth: $(ECO1_NETLIST)

$(ECO1_NETLIST): $(ECO1_DESIGN) constraints/func.sdc tools/synth.tcl
	mkdir -p $(ECO1_SYNTH_DIR)
	SYNTH_SOURCES="$(ECO1_RTL)" PLATFORM_DIR=$(KIT_PLATFORM) \
	  $(SYNTHESIZE) $(ECO1_SYNTH_DIR) $(BANK_QUEUE_DEPTH) 2>&1 | tee $(ECO1_SYNTH_DIR)/synth.log

# fan-in cones of the changed registers and outputs, from the new netlist
ECO1_LEFS := $(foreach lef,asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram7_256x256 fakeram7_256x32 \
	fakeram7_64x256,$(KIT_PLATFORM)/lef/$(lef).lef)

$(ECO1_EDIT): $(ECO1_NETLIST) scripts/eco_cone.py
	python3 scripts/eco_cone.py --netlist $< $(addprefix --lef ,$(ECO1_LEFS)) \
	  $(foreach register,$(ECO1_REGISTERS),--register '$(register)') $(addprefix --output ,$(ECO1_OUTPUTS)) \
	  --prefix eco1 --tcl $@

# released routed database, as the timing ECO left it
$(ECO1_START)/6_1_fill.odb: $(ECO_RESULTS)/6_1_fill.odb
	mkdir -p $(@D)
	cp $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc $(@D)/

# The edit brings the new cones in, places them among locked cells and routes their nets.
# The timing ECO then repairs whatever the edit left missing, on the same fixed thread count.
$(ECO1_EDITED)/6_1_fill.odb: $(ECO1_START)/6_1_fill.odb $(ECO1_EDIT) $(ECO_RESULTS)/6_final.spef flow/eco_function.tcl \
		flow/route.tcl $(ECO_TOOL_TCL) $(BACKEND_SETTINGS)
	$(ECO1_FLOW) FLOW_VARIANT=base run RUN_SCRIPT=$(CURDIR)/flow/eco_function.tcl RUN_LOG_NAME_STEM=6_0_eco_function \
	  ECO_EDIT=$(ECO1_EDIT) ECO_START_SPEF=$(ECO_RESULTS)/6_final.spef
	head -n 20 $(ECO1_REPORTS)/base/eco_function.rpt

$(ECO1_RESULTS)/6_1_fill.odb: $(ECO1_EDITED)/6_1_fill.odb flow/eco.tcl
	$(ECO1_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	head -n 20 $(ECO1_REPORTS)/eco/eco.rpt

$(ECO1_RESULTS)/6_final.def: $(ECO1_RESULTS)/6_1_fill.odb flow/finish.tcl
	$(ECO1_FLOW) FLOW_VARIANT=eco do-6_report

$(ECO1_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_final.spef $(ECO1_RESULTS)/6_final.v: $(ECO1_RESULTS)/6_final.def

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_final.def
	$(ECO1_FLOW) FLOW_VARIANT=eco do-gds

eco1: $(ECO1_RESULTS)/6_final.gds

# release 1.0's final layout, byte for byte
check-release-def:
	$(call run_check,check-release-def,release_def,sh -c 'sha256sum --check eco/release-1.0.sha256 \
		&& echo "PASS check-release-def"')

# release 1.1's final layout, byte for byte
check-release-def-eco1:
	$(call run_check,check-release-def-eco1,release_def_eco1,sh -c 'sha256sum --check eco/release-1.1.sha256 \
		&& echo "PASS check-release-def-eco1"')

# release 2.0's final layout, byte for byte
check-release-def-1g:
	$(call run_check,check-release-def-1g,release_def_1g,sh -c 'sha256sum --check eco/release-2.0.sha256 \
		&& echo "PASS check-release-def-1g"')

# release 3.0's final layout, byte for byte
check-release-def-compact:
	$(call run_check,check-release-def-compact,release_def_compact,sh -c 'sha256sum --check eco/release-3.0.sha256 \
		&& echo "PASS check-release-def-compact"')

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

# project checks on release 1.1's database and patched sources
# The scan chains are the release's, because the patch adds and removes no flop.
eco1-checks:
	$(MAKE) -k checks CHECKS_DIR=build/checks/eco1 CHECK_RTL_DIR=build/eco1/source/rtl \
	  SYNTH_NETLIST=build/eco1/synth/fex.v FINAL_LAYOUT=$(ECO1_RESULTS)/6_final.def \
	  UTILIZATION_LAYOUT=$(ECO1_RESULTS)/6_final.def
