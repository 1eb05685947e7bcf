# Protocol models

MODEL_RUN := sh models/run_model.sh

# Variants run on one thread, so that each trace is a shortest one and the same on every run.
FAULT_RUN := MODEL_THREADS=1 sh models/run_model.sh

# cut-down bank configurations
BANK_RATE := TRACK_DATA=false ARRIVALS=2
BANK_DATA := ARRIVALS=4 LANDING=0 PACKET_MODULUS=2 \
  MODEL_INGRESS=false CHECK_CREDITS=false CHECK_DRAIN=false

.PHONY: model model-faults

# check the design
model:
	$(MODEL_RUN) protocol protocol pass
	$(MODEL_RUN) bank_pipeline bank_rate pass $(BANK_RATE)
	$(MODEL_RUN) bank_pipeline bank_data pass $(BANK_DATA)

# Each variant puts back one fault that the design removes, and must give a counterexample.
# The insertion deadlock needs four live flows in one bank, so that run uses four handles with less traffic.
model-faults:
	$(FAULT_RUN) protocol protocol_insertion_stall fail VARIANT=1 \
	  HANDLES=4 WHEEL_COMMANDS=1 UPDATES_PER_FLOW=0 DUPLICATES=false
	$(FAULT_RUN) protocol protocol_update_into_new_flow fail VARIANT=4
	$(FAULT_RUN) protocol protocol_new_flow_merges fail VARIANT=6 DUPLICATES=false
	$(FAULT_RUN) protocol protocol_release_repeats fail VARIANT=7
	$(FAULT_RUN) bank_pipeline bank_no_guarantee fail VARIANT=2 $(BANK_RATE)
	$(FAULT_RUN) bank_pipeline bank_no_landing fail VARIANT=5 $(BANK_RATE)
	$(FAULT_RUN) bank_pipeline bank_sweeper_first fail VARIANT=8 $(BANK_RATE)
	$(FAULT_RUN) bank_pipeline bank_drain_in_stall fail VARIANT=9 $(BANK_DATA)
	$(FAULT_RUN) bank_pipeline bank_wait_limit_tight fail WAIT_LIMIT=8 $(BANK_RATE)
	$(FAULT_RUN) bank_pipeline bank_landing_tight fail LANDING=2 $(BANK_RATE)
