# Continuous integration

CI_DIR := build/ci
CI_STEPS := function place floorplan-check floorplan-check-fails equivalence early

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

# Run every step, record each verdict, and print one summary line.
ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/*.verdict
	@for step in $(CI_STEPS); do \
	  echo "ci: step $$step"; \
	  if $(MAKE) --no-print-directory ci-$$step > $(CI_DIR)/$$step.log 2>&1; then \
	    echo "PASS ci-$$step" | tee $(CI_DIR)/$$step.verdict; \
	  else \
	    tail -n 30 $(CI_DIR)/$$step.log; \
	    echo "FAIL ci-$$step, log in $(CI_DIR)/$$step.log" | tee $(CI_DIR)/$$step.verdict; \
	  fi; \
	done
	@passed=$$(grep -l '^PASS' $(CI_DIR)/*.verdict | wc -l); \
	failed=$$(grep -l '^FAIL' $(CI_DIR)/*.verdict | wc -l); \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# lock, design, bench, coverage and mutants
ci-function:
	signoff run signoff/fex.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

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
	signoff run signoff/fex.toml --early $(RESULTS)/3_place.def --out $(CI_DIR)/early
