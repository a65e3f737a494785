COUNTERS_FORMAL = $(BUILD)/counters/formal
COUNTERS_FORMAL_RUN = python3 eco/counters/formal/run_proofs.py --rtl $(COUNTERS_SOURCES)/rtl --out $(COUNTERS_FORMAL)

.PHONY: counters-formal counters-formal-faults

counters-formal: counters-sources
	@test -n "$(COUNTERS_SOURCES)" || { echo "$@: COUNTERS_SOURCES is not set"; exit 1; }
	@echo "proofs on the counters unit, logs in $(COUNTERS_FORMAL)/proof"
	@$(COUNTERS_FORMAL_RUN)

# each copy carries one mutation of the patched file and must fail the proof that the real one passes
counters-formal-faults: counters-sources
	@test -n "$(COUNTERS_SOURCES)" || { echo "$@: COUNTERS_SOURCES is not set"; exit 1; }
	@echo "proofs on fault copies of the counters unit, logs in $(COUNTERS_FORMAL)/faults"
	@$(COUNTERS_FORMAL_RUN) --faults
