SPARE_FAULTS = $(BUILD)/spare/faults

# reach of a cluster in um, kept apart from the placement's own setting so that the check
# does not follow it
SPARE_CHECK_PITCH = 20

SPARE_CHECK_LEFS = $(foreach flavor,R L SL,--lef $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
SPARE_CHECK_RUN = python3 eco/check_spare.py --start $(SPARE_START_DEF) --mix eco/spare_mix.tsv \
	$(SPARE_CHECK_LEFS) --pitch $(SPARE_CHECK_PITCH)
SPARE_FAULT_RUN = python3 tests/own/spare_faults.py --mix eco/spare_mix.tsv $(SPARE_CHECK_LEFS)

# each bad input and the check that must fail on it
SPARE_FAULT_CHECKS = incomplete:complete untied:ties loaded:ties uncovered:pitch moved:start

.PHONY: check-spare check-spare-faults fault-spare-incomplete fault-spare-untied fault-spare-loaded \
	fault-spare-uncovered fault-spare-moved

# complete clusters, tied inputs and free outputs, every cell near a cluster, and nothing
# else changed against the recovered database
check-spare: eco/check_spare.py eco/def_reader.py eco/spare_mix.tsv
	$(SPARE_CHECK_RUN) --spare $(SPARE_RESULTS)/6_final.def

fault-spare-incomplete:
	$(FAULT_GUARD)
	$(SPARE_FAULT_RUN) --spare $(SPARE_RESULTS)/6_final.def --kind incomplete

fault-spare-untied:
	$(FAULT_GUARD)
	$(SPARE_FAULT_RUN) --spare $(SPARE_RESULTS)/6_final.def --kind untied

fault-spare-loaded:
	$(FAULT_GUARD)
	$(SPARE_FAULT_RUN) --spare $(SPARE_RESULTS)/6_final.def --kind loaded

fault-spare-uncovered:
	$(FAULT_GUARD)
	$(SPARE_FAULT_RUN) --spare $(SPARE_RESULTS)/6_final.def --kind uncovered

fault-spare-moved:
	$(FAULT_GUARD)
	$(SPARE_FAULT_RUN) --spare $(SPARE_RESULTS)/6_final.def --kind moved

# The same bad inputs planted in scratch copies, so this runs in a working tree. Each copy is
# removed once checked because it is as large as the DEF.
check-spare-faults: eco/check_spare.py eco/def_reader.py tests/own/spare_faults.py
	@test -f $(SPARE_RESULTS)/6_final.def || { echo "no $(SPARE_RESULTS)/6_final.def to damage"; exit 1; }
	@mkdir -p $(SPARE_FAULTS)
	@failed=""; \
	for pair in $(SPARE_FAULT_CHECKS); do \
		kind=$${pair%%:*}; check=$${pair##*:}; copy=$(SPARE_FAULTS)/$$kind.def; \
		cp $(SPARE_RESULTS)/6_final.def $$copy; \
		if ! $(SPARE_FAULT_RUN) --spare $$copy --kind $$kind; then \
			failed="$$failed $$kind"; rm -f $$copy; continue; \
		fi; \
		$(SPARE_CHECK_RUN) --spare $$copy > $(SPARE_FAULTS)/$$kind.log; status=$$?; rm -f $$copy; \
		grep ': FAIL' $(SPARE_FAULTS)/$$kind.log; \
		if [ $$status -ne 0 ] && grep -q "^check-spare $$check: FAIL" $(SPARE_FAULTS)/$$kind.log; then \
			echo "check-spare failed its $$check check on the $$kind fault, as it must"; \
		else \
			echo "check-spare missed the $$kind fault in its $$check check"; failed="$$failed $$kind"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "spare faults missed:$$failed"; exit 1; fi; \
	echo "check-spare caught every spare fault"
