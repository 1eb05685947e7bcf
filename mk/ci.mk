# Continuous integration

CI_DIR := build/ci
CI_STEPS := function bench-test-first place floorplan-check floorplan-check-fails equivalence early \
	place-1g floorplan-check-1g equivalence-1g early-1g \
	place-compact floorplan-check-compact spares-compact equivalence-compact early-compact

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

# Run every step, record each verdict, and print one summary line.
# The function steps and the steps of the 1 GHz grade and of the compact derivative run beside the release's
# layout steps, and the steps on each placed design run side by side.
# Each step keeps its own pinned thread count, so a run repeats whatever else the machine is doing.
CI_AFTER_PLACE := floorplan-check floorplan-check-fails equivalence early
CI_AFTER_PLACE_1G := floorplan-check-1g equivalence-1g early-1g
CI_AFTER_PLACE_COMPACT := floorplan-check-compact spares-compact equivalence-compact early-compact

define ci_step
echo "ci: step $(1) started"; \
if $(MAKE) --no-print-directory ci-$(1) > $(CI_DIR)/$(1).log 2>&1; then \
  echo "PASS ci-$(1)" | tee $(CI_DIR)/$(1).verdict; \
else \
  tail -n 30 $(CI_DIR)/$(1).log; \
  echo "FAIL ci-$(1), log in $(CI_DIR)/$(1).log" | tee $(CI_DIR)/$(1).verdict; \
fi
endef

ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/*.verdict
	@start=$$(date +%s); \
	{ $(call ci_step,function); } & \
	{ $(call ci_step,bench-test-first); } & \
	{ $(call ci_step,place-1g); \
	  if grep -q '^PASS' $(CI_DIR)/place-1g.verdict; then \
	    $(foreach step,$(CI_AFTER_PLACE_1G),{ $(call ci_step,$(step)); } &) \
	    wait; \
	  else \
	    for step in $(CI_AFTER_PLACE_1G); do echo "FAIL ci-$$step, not run because placement failed" | tee $(CI_DIR)/$$step.verdict; done; \
	  fi; } & \
	{ $(call ci_step,place-compact); \
	  if grep -q '^PASS' $(CI_DIR)/place-compact.verdict; then \
	    $(foreach step,$(CI_AFTER_PLACE_COMPACT),{ $(call ci_step,$(step)); } &) \
	    wait; \
	  else \
	    for step in $(CI_AFTER_PLACE_COMPACT); do echo "FAIL ci-$$step, not run because placement failed" | tee $(CI_DIR)/$$step.verdict; done; \
	  fi; } & \
	$(call ci_step,place); \
	if grep -q '^PASS' $(CI_DIR)/place.verdict; then \
	  $(foreach step,$(CI_AFTER_PLACE),{ $(call ci_step,$(step)); } &) \
	  true; \
	else \
	  for step in $(CI_AFTER_PLACE); do echo "FAIL ci-$$step, not run because placement failed" | tee $(CI_DIR)/$$step.verdict; done; \
	fi; \
	wait; \
	echo "ci: finished in $$(( $$(date +%s) - start )) s"
	@passed=$$(grep -l '^PASS' $(CI_DIR)/*.verdict | wc -l); \
	failed=$$(grep -l '^FAIL' $(CI_DIR)/*.verdict | wc -l); \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$passed -eq $(words $(CI_STEPS)) && test $$failed -eq 0

# lock, design, bench, coverage and mutants, on the patched sources
ci-function:
	$(MAKE) --no-print-directory grade-sources
	signoff run signoff/fex.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

# the bench cases of the sweep and export patch, failing on the RTL without it
ci-bench-test-first: bench-test-first

# synthesis, floorplan and placement, with the stage gates
ci-place: place
	$(MAKE) --no-print-directory check_stage_gates

# floorplan and scan targets on the placed design
ci-floorplan-check: check_floorplan

# The floorplan check must reject a flipped macro.
ci-floorplan-check-fails: check_floorplan_flipped

# placed netlist against the RTL
ci-equivalence: equivalence

# constraints and taps on the placed design
ci-early:
	$(MAKE) --no-print-directory grade-sources
	signoff run signoff/fex.toml --early $(RESULTS)/3_place.def --out $(CI_DIR)/early

# the 1 GHz grade: synthesis, floorplan and placement with the stage gates
ci-place-1g:
	$(MAKE) --no-print-directory GRADE=1g place
	$(MAKE) --no-print-directory GRADE=1g check_stage_gates

# floorplan and scan targets on the grade's placed design
ci-floorplan-check-1g:
	$(MAKE) --no-print-directory GRADE=1g check_floorplan

# the grade's placed netlist against the patched RTL
ci-equivalence-1g:
	$(MAKE) --no-print-directory GRADE=1g equivalence

# constraints and taps on the grade's placed design
ci-early-1g:
	$(MAKE) --no-print-directory GRADE=1g grade-sources
	signoff run signoff/fex_1g.toml --early build/grade_1g/fex/results/asap7/fex/base/3_place.def --out $(CI_DIR)/early_1g

# the compact derivative: synthesis, floorplan and placement with its spares, with the stage gates
ci-place-compact:
	$(MAKE) --no-print-directory GRADE=compact place
	$(MAKE) --no-print-directory GRADE=compact check_stage_gates

# floorplan and scan targets on the derivative's placed design
ci-floorplan-check-compact:
	$(MAKE) --no-print-directory GRADE=compact check_floorplan

# spare lattice of the placed design, and the check failing on a copy with a module taken out
ci-spares-compact:
	$(MAKE) --no-print-directory GRADE=compact check-spares-placed check-spares-removed \
	  CHECKS_DIR=build/grade_compact/checks/placed

# the derivative's placed netlist against the patched RTL
ci-equivalence-compact:
	$(MAKE) --no-print-directory GRADE=compact equivalence

# constraints and taps on the derivative's placed design
ci-early-compact:
	$(MAKE) --no-print-directory GRADE=compact grade-sources
	signoff run signoff/fex_compact.toml --early build/grade_compact/fex/results/asap7/fex/base/3_place.def \
	  --out $(CI_DIR)/early_compact
