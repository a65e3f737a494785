# The counters database's own checks: the frame, the macros, the share of changed start cells
# and the spare clusters against the metal-change database, no banned cell, the final netlist
# equal to the counters copy, the frozen design's clock, threshold, scan and reset checks on
# this database at the updated extraction, the extra bench on the counters copy and the
# counters' proofs.
COUNTERS_CHECKS = $(COUNTERS_BUILD)/checks
COUNTERS_FAULTS = $(COUNTERS_BUILD)/faults

# at most this share of the metal-change database's standard cells moved, removed or resized
COUNTERS_CHANGE_LIMIT = 2

COUNTERS_CHECK_RUN = python3 eco/check_counters.py --start $(METAL_RESULTS)/6_final.def \
	--patch $(COUNTERS_LAYOUT_PATCH) --mix eco/spare_mix.tsv $(SPARE_CHECK_LEFS) --pitch $(SPARE_CHECK_PITCH) \
	--limit $(COUNTERS_CHANGE_LIMIT)

# The flops that the metal change joined to a chain stay joined, and every new flop is joined.
# Register names hold a $, which a make on the command line would read as a variable, so it is
# doubled, and brackets, which the database escapes and the checks read as a Tcl list, so they
# take two backslashes.
COUNTERS_LAYOUT_FLOPS = $(subst $$,$$$$,$(shell awk -F'\t' '$$3 == "flop" { name = $$1; \
	gsub(/\[/, "\\\\[", name); gsub(/\]/, "\\\\]", name); print name }' \
	$(COUNTERS_LAYOUT_RESULTS)/counters_4_cells.tsv 2>/dev/null))
COUNTERS_JOINED = $(METAL_FLOPS) $(COUNTERS_LAYOUT_FLOPS)
COUNTERS_CHECK_VARIABLES = CHECKS=$(COUNTERS_CHECKS) CLOCK_DESIGN=$(COUNTERS_LAYOUT_RESULTS)/6_final.odb \
	VT_DESIGN=$(COUNTERS_LAYOUT_RESULTS)/6_final.odb SCAN_DESIGN=$(COUNTERS_LAYOUT_RESULTS)/6_final.odb \
	RESET_X_NETLIST=$(COUNTERS_LAYOUT_RESULTS)/6_final.v RESET_X_RTL='$(COUNTERS_RTL_FILES)' \
	CLOCK_RC=$(ECO_KIT)/setRC.tcl CLOCK_RCX=$(ECO_KIT)/rcx_patterns.rules \
	CLOCK_WATCH='$(COUNTERS_LAYOUT_FLOPS)' SCAN_JOINED='$(COUNTERS_JOINED)'
COUNTERS_OWN_CHECKS = check-counters counters-banned counters-equiv-final extra-bench-counters counters-formal counters-top-bench
COUNTERS_FROZEN_CHECKS = $(addprefix counters-,$(FROZEN_OWN_CHECKS))
COUNTERS_CONFIG = signoff/$(TOP)_counters.toml

.PHONY: check-counters counters-banned counters-equiv-final counters-layers counters-checks signoff-counters \
	$(COUNTERS_FROZEN_CHECKS)

check-counters: eco/check_counters.py eco/check_spare.py eco/def_reader.py
	$(COUNTERS_CHECK_RUN) --eco $(COUNTERS_LAYOUT_RESULTS)/6_final.def

counters-banned: eco/check_banned.py
	python3 eco/check_banned.py --banned $(ECO_KIT)/banned_cells.txt --def $(COUNTERS_LAYOUT_RESULTS)/6_final.def \
		--netlist $(COUNTERS_LAYOUT_RESULTS)/6_final.v

# the final netlist against the counters copy of the RTL, scan held off
# The counters synthesis's folder gives the register hints, and the resets pair the hand-off's
# registers, which another synthesis named.
counters-equiv-final: $(COUNTERS_SOURCES)/patched $(COUNTERS_SYNTH)/$(TOP).v $(EQUIV_DEPS)
	@echo "equivalence of the counters database's netlist to the counters copy, log in $(COUNTERS_SYNTH)/equiv/"
	@$(EQUIV) out=$(COUNTERS_SYNTH) netlist=$(COUNTERS_LAYOUT_RESULTS)/6_final.v libs='$(SLOW_LIBS)' \
		rtl='$(COUNTERS_RTL_FILES)' lanes=$(LANES) reset='rst_n=0 reg_rst_n=0'

# masks that the change cuts again, against the metal-change database; only the power grid
# above M7 must keep every shape
COUNTERS_KEPT_LAYERS = V7,M8,V8,M9

counters-layers: eco/metal_layers.py eco/def_reader.py
	python3 eco/metal_layers.py --start $(METAL_RESULTS)/6_final.def --changed $(COUNTERS_LAYOUT_RESULTS)/6_final.def \
		--keep $(COUNTERS_KEPT_LAYERS)

$(COUNTERS_FROZEN_CHECKS): FORCE
	@$(MAKE) --no-print-directory $(COUNTERS_CHECK_VARIABLES) $(patsubst counters-%,%,$@)

counters-checks: $(COUNTERS_LAYOUT_RESULTS)/6_final.gds $(ECO_KIT)/setRC.tcl $(COUNTERS_SOURCES)/patched
	@failed=""; \
	for check in $(COUNTERS_OWN_CHECKS) counters-layers $(COUNTERS_FROZEN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "counters checks failed:$$failed"; exit 1; fi; \
	echo "counters checks passed"

signoff-counters: counters counters-checks
	$(SIGNOFF) run $(COUNTERS_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$(TOP)_counters

# Bad inputs, each made in a copy of the build, on which a counters check must fail: a start
# memory moved, a complete spare cluster removed and not put back, more start cells moved than
# the limit, and a new flop left off its chain.
COUNTERS_FAULT_RUN = python3 tests/own/counters_faults.py --def $(COUNTERS_LAYOUT_RESULTS)/6_final.def
COUNTERS_UNCHAINED = $(shell awk -F'\t' '$$3 == "flop" { name = $$1; gsub(/\[/, "\\[", name); \
	gsub(/\]/, "\\]", name); print name; exit }' $(COUNTERS_LAYOUT_RESULTS)/counters_4_cells.tsv 2>/dev/null)

.PHONY: fault-counters-macro fault-counters-cluster fault-counters-cells fault-counters-unchained

fault-counters-macro:
	$(FAULT_GUARD)
	$(COUNTERS_FAULT_RUN) --kind macro

fault-counters-cluster:
	$(FAULT_GUARD)
	$(COUNTERS_FAULT_RUN) --kind cluster

fault-counters-cells:
	$(FAULT_GUARD)
	$(COUNTERS_FAULT_RUN) --kind cells

fault-counters-unchained: tests/own/unchain_flop.tcl | flow-tool
	$(FAULT_GUARD)
	@test -n '$(COUNTERS_UNCHAINED)' || { echo "no new flop listed in $(COUNTERS_LAYOUT_RESULTS)/counters_4_cells.tsv"; exit 1; }
	FAULT_DESIGN=$(COUNTERS_LAYOUT_RESULTS)/6_final.odb FAULT_FLOP='$(COUNTERS_UNCHAINED)' \
		$(PNR) -no_init -threads 1 -exit tests/own/unchain_flop.tcl
