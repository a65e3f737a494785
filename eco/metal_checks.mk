METAL_RESULTS ?= $(FLOW_BUILD)/results/asap7/cdef_search/metal
METAL_FAULTS = $(BUILD)/metal/faults

# typical corner for the cell functions, and the memories for their pin directions
METAL_CHECK_LIBS = $(foreach vt,$(VTS),\
	--liberty $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
	--liberty $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
	--liberty $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
	--liberty $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
	--liberty $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz) \
	--liberty $(LIB_DIR)/fakeram_256x128.lib \
	--liberty $(LIB_DIR)/fakeram_256x64.lib

METAL_CHECK_RUN = python3 eco/check_metal.py --start $(SPARE_RESULTS)/6_final.def \
	--reference $(METAL_SYNTH)/$(TOP).v --change eco/metal/change.tsv --registers eco/metal/registers.tsv \
	--cells $(METAL_RESULTS)/metal_cells.tsv $(METAL_CHECK_LIBS)
METAL_FAULT_RUN = python3 tests/own/metal_faults.py

# each bad input and the check that must fail on it
METAL_FAULT_CHECKS = untied:ties clock:clock chain:chain moved:start

.PHONY: check-metal check-metal-faults fault-metal-untied fault-metal-clock fault-metal-unlinked fault-metal-moved

# the spare cells that the change uses carry the patched netlist's next states, the new flop
# sits on the descriptor registers' clock and in a scan chain, and nothing else moved
check-metal: eco/check_metal.py eco/check_spare.py eco/def_reader.py eco/metal/change.tsv eco/metal/registers.tsv
	$(METAL_CHECK_RUN) --metal $(METAL_RESULTS)/6_final.def

fault-metal-untied:
	$(FAULT_GUARD)
	$(METAL_FAULT_RUN) --metal $(METAL_RESULTS)/6_final.def --kind untied

fault-metal-clock:
	$(FAULT_GUARD)
	$(METAL_FAULT_RUN) --metal $(METAL_RESULTS)/6_final.def --kind clock

# fault-metal-chain is the frozen design's scan check on this database
fault-metal-unlinked:
	$(FAULT_GUARD)
	$(METAL_FAULT_RUN) --metal $(METAL_RESULTS)/6_final.def --kind chain

fault-metal-moved:
	$(FAULT_GUARD)
	$(METAL_FAULT_RUN) --metal $(METAL_RESULTS)/6_final.def --kind moved

# The same bad inputs planted in scratch copies, so this runs in a working tree. Each copy is
# removed once checked because it is as large as the DEF.
check-metal-faults: eco/check_metal.py eco/check_spare.py eco/def_reader.py tests/own/metal_faults.py \
	tests/own/spare_faults.py
	@test -f $(METAL_RESULTS)/6_final.def || { echo "no $(METAL_RESULTS)/6_final.def to damage"; exit 1; }
	@mkdir -p $(METAL_FAULTS)
	@failed=""; \
	for pair in $(METAL_FAULT_CHECKS); do \
		kind=$${pair%%:*}; check=$${pair##*:}; copy=$(METAL_FAULTS)/$$kind.def; \
		cp $(METAL_RESULTS)/6_final.def $$copy; \
		if ! $(METAL_FAULT_RUN) --metal $$copy --kind $$kind; then \
			failed="$$failed $$kind"; rm -f $$copy; continue; \
		fi; \
		$(METAL_CHECK_RUN) --metal $$copy > $(METAL_FAULTS)/$$kind.log; status=$$?; rm -f $$copy; \
		grep ': FAIL' $(METAL_FAULTS)/$$kind.log; \
		if [ $$status -ne 0 ] && grep -q "^check-metal $$check: FAIL" $(METAL_FAULTS)/$$kind.log; then \
			echo "check-metal failed its $$check check on the $$kind fault, as it must"; \
		else \
			echo "check-metal missed the $$kind fault in its $$check check"; failed="$$failed $$kind"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "metal faults missed:$$failed"; exit 1; fi; \
	echo "check-metal caught every metal fault"
