# Equivalence of the placed netlist

EQUIVALENCE_TOOL ?= eqcheck
EQUIVALENCE_WALL_S ?= 600
EQUIVALENCE_DIR := $(BUILD_ROOT)/equivalence
PLACED_DEF = $(RESULTS)/3_place.def

# slow-corner Liberty of every Vt the flow places, macros last
EQUIVALENCE_LIB_DIR = $(KIT_PLATFORM)/lib/NLDM
EQUIVALENCE_LIBS = $(foreach vt,LVT SLVT,\
	$(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
	$(foreach macro,fakeram7_256x256 fakeram7_256x32 fakeram7_64x256,$(EQUIVALENCE_LIB_DIR)/$(macro).lib)

# The reference needs only the kit clock gate and the macro pins.
EQUIVALENCE_REF_LIBS = $(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(foreach macro,fakeram7_256x256 fakeram7_256x32 fakeram7_64x256,$(EQUIVALENCE_LIB_DIR)/$(macro).lib)

# eqcheck refuses paths through a symbolic link, so the Liberty paths are resolved here.
EQUIVALENCE_COMMA := ,
EQUIVALENCE_LIB_LIST = $(subst ' ','$(EQUIVALENCE_COMMA) ',$(foreach lib,$(realpath $(EQUIVALENCE_LIBS)),'$(lib)'))

# eqcheck job: $(1) job file, $(2) netlist, $(3) report name
define equivalence_job
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['$(2)', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'fex'"; \
	  echo "verilog_design2_top: 'fex'"; \
	  echo "liberty_files: [$(EQUIVALENCE_LIB_LIST)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core', 'clk_fabric']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: $(EQUIVALENCE_WALL_S)"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: $(3).json"; \
	  echo "log_file: $(3).log"; \
	} > $(1)
endef

.PHONY: equivalence equivalence-fails equivalence-inputs

# reference, stages and placed copy
# The scan outputs leave both sides. The RTL ties them to 0 and the layout drives them from the chain tails.
# Without the stages of synthesis the search pairs few registers of the placed netlist and runs out of time.
equivalence-inputs:
	@test -f $(PLACED_DEF) || { echo "equivalence: no placed design at $(PLACED_DEF), run make place first"; exit 1; }
	@newer=$$(find $(SYNTH_RTL) -newer $(PLACED_DEF)); \
	  if [ -n "$$newer" ]; then echo "equivalence: note, RTL newer than the placed design:" $$newer; fi
	@mkdir -p $(EQUIVALENCE_DIR)/in
	@echo "equivalence: writing the reference from the RTL (BANK_QUEUE_DEPTH $(BANK_QUEUE_DEPTH))"
	$(SYNTHESIS_TOOL) ref --top fex -G BANK_QUEUE_DEPTH=$(BANK_QUEUE_DEPTH) \
	  $(addprefix --lib ,$(EQUIVALENCE_REF_LIBS)) --remove-port scan_out \
	  --findings $(EQUIVALENCE_DIR)/in/reference.findings \
	  -o $(EQUIVALENCE_DIR)/in/reference.v $(SYNTH_RTL) > $(EQUIVALENCE_DIR)/reference.log 2>&1 \
	  || { cat $(EQUIVALENCE_DIR)/reference.log; exit 1; }
	@echo "equivalence: synthesizing again with stages for the hints"
	SYNTH_SOURCES="$(SYNTH_RTL)" PLATFORM_DIR=$(KIT_PLATFORM) $(GRADE_SYNTH_VARIABLES) \
	  $(SYNTHESIS_TOOL) tools/equivalence_synth.tcl $(EQUIVALENCE_DIR)/synth $(BANK_QUEUE_DEPTH) $(EQUIVALENCE_DIR)/in/stages \
	  > $(EQUIVALENCE_DIR)/synth.log 2>&1 || { tail -n 20 $(EQUIVALENCE_DIR)/synth.log; exit 1; }
	@if cmp -s $(EQUIVALENCE_DIR)/synth/fex.v $(RESULTS)/1_2_yosys.v; then \
	  echo "equivalence: stages come from the netlist that was placed"; \
	else echo "equivalence: note, the placed netlist differs from this synthesis, so the hints may not fit"; fi
	@echo "equivalence: writing the placed netlist from $(PLACED_DEF)"
	PLACED_DEF=$(PLACED_DEF) NETLIST_OUTPUT=$(EQUIVALENCE_DIR)/in/placed.v PLATFORM_DIR=$(KIT_PLATFORM) \
	  openroad -no_splash -no_init -threads 4 -exit scripts/placed_netlist.tcl > $(EQUIVALENCE_DIR)/placed_netlist.log 2>&1 \
	  || { tail -n 20 $(EQUIVALENCE_DIR)/placed_netlist.log; exit 1; }
	@grep '^placed-netlist' $(EQUIVALENCE_DIR)/placed_netlist.log

# placed netlist against the RTL
# Only exit 0 passes. Exit 2 (no answer within the budget) is a failure too.
equivalence: equivalence-inputs
	@cd $$(realpath $(EQUIVALENCE_DIR)) && $(call equivalence_job,placed.yaml,in/placed.v,placed)
	@echo "equivalence: running $(EQUIVALENCE_TOOL) on the placed netlist, budget $(EQUIVALENCE_WALL_S) s"
	@cd $$(realpath $(EQUIVALENCE_DIR)) && start=$$(date +%s); \
	  $(EQUIVALENCE_TOOL) --config placed.yaml > placed.out 2>&1; status=$$?; \
	  grep -h 'Verdict' placed.out; \
	  echo "equivalence: $(EQUIVALENCE_TOOL) exit $$status after $$(( $$(date +%s) - start )) s, log in $(EQUIVALENCE_DIR)/placed.out"; \
	  if [ $$status -eq 0 ]; then echo "PASS equivalence"; else tail -n 20 placed.out; echo "FAIL equivalence"; exit 1; fi

# one inverted gate must fail
equivalence-fails: equivalence-inputs
	@echo "equivalence-fails: inverting one gate of the placed netlist"
	python3 tests/cases/invert_gate.py $(EQUIVALENCE_DIR)/in/placed.v $(EQUIVALENCE_DIR)/in/inverted.v
	@cd $$(realpath $(EQUIVALENCE_DIR)) && $(call equivalence_job,inverted.yaml,in/inverted.v,inverted)
	@echo "equivalence-fails: running $(EQUIVALENCE_TOOL) on the inverted netlist"
	@cd $$(realpath $(EQUIVALENCE_DIR)) && start=$$(date +%s); \
	  $(EQUIVALENCE_TOOL) --config inverted.yaml > inverted.out 2>&1; status=$$?; \
	  grep -h 'Verdict' inverted.out; \
	  echo "equivalence-fails: $(EQUIVALENCE_TOOL) exit $$status after $$(( $$(date +%s) - start )) s, log in $(EQUIVALENCE_DIR)/inverted.out"; \
	  if [ $$status -eq 1 ]; then echo "PASS equivalence-fails, the inverted gate was found"; \
	  else tail -n 20 inverted.out; echo "FAIL equivalence-fails, expected exit 1"; exit 1; fi
