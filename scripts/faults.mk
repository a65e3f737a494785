# Bad inputs for the own checks, made in place in a copy of the project and its build: sign-off
# plants each one as a fault and runs the check on it, which must then fail. Never run these in
# a working tree, since each one damages a built file.
FAULT_RUN = $(PNR) -no_init -threads 2 -exit
FAULT_GUARD = @test "$(FAULT_COPY)" = 1 || { echo "$@ damages built files: give FAULT_COPY=1 in a copy only"; exit 1; }

.PHONY: fault-slvt fault-clock-slew fault-memory-turned fault-pin-on-top fault-chain fault-reset fault-kit-scale \
	fault-banned fault-macro-moved fault-cells-moved

fault-slvt:
	$(FAULT_GUARD)
	FAULT_DESIGN=$(CHECK_PLACED) FAULT_KIND=slvt $(FAULT_RUN) tests/own/damage_layout.tcl

fault-clock-slew:
	$(FAULT_GUARD)
	FAULT_DESIGN=$(CHECK_TREE) FAULT_KIND=clock_slew $(FAULT_RUN) tests/own/damage_layout.tcl

fault-memory-turned:
	$(FAULT_GUARD)
	FAULT_DESIGN=$(CHECK_RESULTS)/3_place.odb FAULT_KIND=memory_turned $(FAULT_RUN) tests/own/damage_layout.tcl

fault-pin-on-top:
	$(FAULT_GUARD)
	FAULT_DESIGN=$(CHECK_RESULTS)/3_place.odb FAULT_KIND=pin_on_top $(FAULT_RUN) tests/own/damage_layout.tcl

fault-chain: $(CHECKS)/layout.v $(CHECKS)/broken_chain.v
	$(FAULT_GUARD)
	cp $(CHECKS)/broken_chain.v $(CHECKS)/layout.v

fault-reset:
	$(FAULT_GUARD)
	python3 tests/own/cut_reset.py $(RESET_X_NETLIST)

fault-kit-scale:
	$(FAULT_GUARD)
	python3 eco/kit_update.py --platform $(FLOW_PLATFORM) --out $(ECO_KIT) --skip-cells --scale 1.2

fault-banned:
	$(FAULT_GUARD)
	cp $(ECO_START_DEF) $(ECO_RESULTS)/6_final.def
	cp $(FLOW_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.v

fault-macro-moved:
	$(FAULT_GUARD)
	python3 tests/own/move_macro.py $(ECO_RESULTS)/6_final.def $(ECO_BUILD)/moved.def
	mv $(ECO_BUILD)/moved.def $(ECO_RESULTS)/6_final.def

fault-cells-moved:
	$(FAULT_GUARD)
	python3 tests/own/move_macro.py --cells $(ECO_RESULTS)/6_final.def $(ECO_BUILD)/moved.def
	mv $(ECO_BUILD)/moved.def $(ECO_RESULTS)/6_final.def

# the same bad inputs for the leakage recovery's database
.PHONY: fault-lp-moved fault-lp-banned fault-lp-clock-slew fault-lp-chain

fault-lp-moved:
	$(FAULT_GUARD)
	python3 tests/own/move_macro.py --cells $(LP_RESULTS)/6_final.def $(LP_BUILD)/moved.def
	mv $(LP_BUILD)/moved.def $(LP_RESULTS)/6_final.def

fault-lp-banned:
	$(FAULT_GUARD)
	cp $(ECO_START_DEF) $(LP_RESULTS)/6_final.def
	cp $(FLOW_RESULTS)/6_final.v $(LP_RESULTS)/6_final.v

fault-lp-clock-slew:
	$(FAULT_GUARD)
	FAULT_DESIGN=$(LP_RESULTS)/6_final.odb FAULT_KIND=clock_slew $(FAULT_RUN) tests/own/damage_layout.tcl

fault-lp-chain:
	$(FAULT_GUARD)
	$(MAKE) --no-print-directory $(LP_CHECK_VARIABLES) fault-chain

# the frozen design's clock and scan checks on the spare-cell database
.PHONY: fault-spare-clock-slew fault-spare-chain

fault-spare-clock-slew:
	$(FAULT_GUARD)
	FAULT_DESIGN=$(SPARE_RESULTS)/6_final.odb FAULT_KIND=clock_slew $(FAULT_RUN) tests/own/damage_layout.tcl

fault-spare-chain:
	$(FAULT_GUARD)
	$(MAKE) --no-print-directory $(SPARE_CHECK_VARIABLES) fault-chain

# the frozen design's clock and scan checks on the metal-change database
.PHONY: fault-metal-clock-slew fault-metal-chain

fault-metal-clock-slew:
	$(FAULT_GUARD)
	FAULT_DESIGN=$(METAL_RESULTS)/6_final.odb FAULT_KIND=clock_slew $(FAULT_RUN) tests/own/damage_layout.tcl

fault-metal-chain:
	$(FAULT_GUARD)
	$(MAKE) --no-print-directory $(METAL_CHECK_VARIABLES) fault-chain
