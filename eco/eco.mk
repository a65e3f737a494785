# Kit-update ECO on the frozen routed database. The kit's files stay as installed: the
# update is applied to copies in the build folder, and each stage reads the database of the
# stage before.
ECO_BUILD = $(BUILD)/eco
ECO_KIT = $(ECO_BUILD)/kit
ECO_RESULTS = $(FLOW_BUILD)/results/asap7/cdef_search/eco
ECO_REPORTS = $(FLOW_BUILD)/reports/asap7/cdef_search/eco
ECO_START = $(FLOW_RESULTS)/6_final.odb
ECO_START_DEF = $(FLOW_RESULTS)/6_final.def
ECO_THREADS ?= 8
ECO_RUN = $(PNR) -no_init -threads $(ECO_THREADS) -exit
ECO_CONFIG = signoff/$(TOP)_eco.toml

# The stage timing reads about 6 ps less setup slack at SS than sign-off does on the frozen
# database, so repair aims 10 ps over it; hold keeps the frozen design's 5 ps.
ECO_SETUP_MARGIN = 10
ECO_HOLD_MARGIN = 5

ECO_ROUTE_ENV = ECO_FASTROUTE=$(FLOW_PLATFORM)/fastroute.tcl ECO_ROUTE_FINISH=$(CURDIR)/$(ECO_ROUTE_FINISH) \
	MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) \
	MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) MIN_CLK_ROUTING_LAYER=M4

.PHONY: eco-kit check-kit check-kit-faults eco eco-timing-frozen eco-timing-before eco-timing-after eco-picture eco-checks signoff-eco

# kit update
$(ECO_KIT)/banned_cells.txt $(ECO_KIT)/setRC.tcl $(ECO_KIT)/rcx_patterns.rules &: eco/kit_update.py \
		$(FLOW_PLATFORM)/setRC.tcl $(FLOW_PLATFORM)/rcx_patterns.rules
	python3 eco/kit_update.py --platform $(FLOW_PLATFORM) --out $(ECO_KIT)

eco-kit: $(ECO_KIT)/banned_cells.txt
	@cat $(ECO_KIT)/banned_by_function.txt

check-kit: eco/check_kit.py
	python3 eco/check_kit.py --platform $(FLOW_PLATFORM) --updated $(ECO_KIT)

# copies scaled by 1.2 and with M8 scaled too, on which check-kit must fail
check-kit-faults: eco/kit_update.py eco/check_kit.py
	@for fault in "--scale 1.2" "--layers 1-8"; do \
	  rm -rf $(ECO_BUILD)/bad_kit; \
	  python3 eco/kit_update.py --platform $(FLOW_PLATFORM) --out $(ECO_BUILD)/bad_kit --skip-cells $$fault > /dev/null; \
	  if python3 eco/check_kit.py --platform $(FLOW_PLATFORM) --updated $(ECO_BUILD)/bad_kit > $(ECO_BUILD)/fault.log; then \
	    cat $(ECO_BUILD)/fault.log; echo "check-kit passed a bad copy ($$fault)"; exit 1; fi; \
	  tail -1 $(ECO_BUILD)/fault.log; \
	done; \
	echo "check-kit failed both bad copies, as it must"

# Each stage keeps the checksums of its inputs and settings, and is redone when they change.
ECO_INPUTS_start = $(ECO_START) $(ECO_START_DEF)
ECO_INPUTS_swap = $(ECO_START) $(ECO_KIT)/banned_cells.txt eco/common.tcl eco/swap.tcl $(ECO_ROUTE_FINISH)
ECO_INPUTS_repair = $(ECO_RESULTS)/eco_1_swap.odb $(ECO_KIT)/banned_cells.txt $(ECO_KIT)/setRC.tcl \
	$(ECO_KIT)/rcx_patterns.rules constraints/func.sdc eco/common.tcl eco/repair.tcl $(ECO_REPAIR_HOOK)
ECO_INPUTS_final = $(ECO_RESULTS)/eco_2_repair.odb eco/final.tcl
ECO_LINES_repair = echo 'ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)'

$(ECO_RESULTS)/eco_%.inputs: FORCE
	@mkdir -p $(@D) $(ECO_REPORTS)
	@{ sha256sum $(ECO_INPUTS_$*) && $(or $(ECO_LINES_$*),true); } > $@.new || { rm -f $@.new; exit 1; }
	@cmp -s $@.new $@ && rm $@.new || { echo "eco $*: inputs changed"; mv $@.new $@; }

$(ECO_RESULTS)/eco_start.inputs: $(ECO_START) $(ECO_START_DEF)
$(ECO_RESULTS)/eco_swap.inputs: $(ECO_START) $(ECO_KIT)/banned_cells.txt

# swaps for the next drive and rebuilt cells, legalized and routed
$(ECO_RESULTS)/eco_1_swap.odb: $(ECO_RESULTS)/eco_swap.inputs | flow-tool
	ECO_SCRIPTS=$(CURDIR)/eco ECO_START=$(ECO_START) ECO_BANNED=$(ECO_KIT)/banned_cells.txt \
	ECO_REPORTS=$(ECO_REPORTS) ECO_PLACED=$(ECO_RESULTS)/eco_1_placed.odb ECO_OUT=$@ $(ECO_ROUTE_ENV) \
	$(ECO_RUN) eco/swap.tcl > $(ECO_RESULTS)/eco_1_swap.log 2>&1 || { tail -20 $(ECO_RESULTS)/eco_1_swap.log; exit 1; }
	@grep "^swap" $(ECO_RESULTS)/eco_1_swap.log

$(ECO_RESULTS)/eco_repair.inputs: $(ECO_RESULTS)/eco_1_swap.odb

# setup, hold, slew and capacitance repair on the updated extraction, routed again
$(ECO_RESULTS)/eco_2_repair.odb: $(ECO_RESULTS)/eco_repair.inputs | flow-tool
	ECO_SCRIPTS=$(CURDIR)/eco ECO_START=$(ECO_RESULTS)/eco_1_swap.odb ECO_BANNED=$(ECO_KIT)/banned_cells.txt \
	ECO_SLOW_LIBS="$(CORNER_LIBS_slow)" ECO_FAST_LIBS="$(CORNER_LIBS_fast)" ECO_RC=$(ECO_KIT)/setRC.tcl \
	ECO_RCX=$(ECO_KIT)/rcx_patterns.rules ECO_SDC=constraints/func.sdc ECO_REPORTS=$(ECO_REPORTS) \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ECO_REPAIRED=$(ECO_RESULTS)/eco_2_repaired.odb ECO_OUT=$@ ECO_REPAIR_HOOK=$(ECO_REPAIR_HOOK) $(ECO_ROUTE_ENV) \
	$(ECO_RUN) eco/repair.tcl > $(ECO_RESULTS)/eco_2_repair.log 2>&1 || { tail -20 $(ECO_RESULTS)/eco_2_repair.log; exit 1; }
	@grep -E "^repair|RCX-091[01]" $(ECO_RESULTS)/eco_2_repair.log

$(ECO_RESULTS)/eco_final.inputs: $(ECO_RESULTS)/eco_2_repair.odb

# final database, netlist and DEF, then the GDS merge
$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/eco_final.inputs | flow-tool
	ECO_START=$(ECO_RESULTS)/eco_2_repair.odb ECO_RESULTS=$(ECO_RESULTS) \
	$(ECO_RUN) eco/final.tcl > $(ECO_RESULTS)/eco_3_final.log 2>&1 || { tail -20 $(ECO_RESULTS)/eco_3_final.log; exit 1; }
	cp constraints/func.sdc $(ECO_RESULTS)/6_final.sdc

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def $(FLOW_STREAM_TECH) scripts/gds_time.py
	rm -f $@
	mkdir -p $(FLOW_BUILD)/logs/asap7/cdef_search/eco
	$(FLOW_MAKE) FLOW_VARIANT=eco do-gds
	$(GDS_FIXED_TIME) $@

# the checksums of the frozen database that the ECO starts from
eco: $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/eco_start.inputs
	@cat $(ECO_RESULTS)/eco_start.inputs

# timing of both modes at SS, FF and TT: the frozen database on the kit's own extraction, and
# on the updated extraction before the ECO, and the ECO's database after it
ECO_TIMING_CORNERS = SS FF TT
eco_corner_libs = $(CORNER_LIBS_$(if $(filter SS,$(1)),slow,$(if $(filter FF,$(1)),fast,typical)))

define eco_timing
	@mkdir -p $(ECO_REPORTS)
	@status=0; \
	$(foreach mode,func shift,$(foreach corner,$(ECO_TIMING_CORNERS), \
	ECO_LIBS="$(call eco_corner_libs,$(corner))" ECO_DESIGN=$(1) ECO_RC=$(or $(3),$(ECO_KIT)/setRC.tcl) \
	ECO_RCX=$(or $(4),$(ECO_KIT)/rcx_patterns.rules) ECO_MODE=$(mode) ECO_CORNER=$(corner) ECO_LABEL=$(2) \
	ECO_REPORTS=$(ECO_REPORTS) ECO_SDC=constraints/$(mode).sdc \
	$(PNR) -no_init -threads 1 -exit eco/timing.tcl > $(ECO_REPORTS)/$(2)_$(mode)_$(corner).log 2>&1 & )) \
	wait; \
	for report in $(foreach mode,func shift,$(foreach corner,$(ECO_TIMING_CORNERS),$(ECO_REPORTS)/$(2)_$(mode)_$(corner))); do \
	  grep -q ' wire: ' $$report.txt 2>/dev/null || { echo "$$report: stopped"; tail -3 $$report.log; status=1; }; \
	done; \
	cat $(foreach mode,func shift,$(foreach corner,$(ECO_TIMING_CORNERS),$(ECO_REPORTS)/$(2)_$(mode)_$(corner).txt)) \
		| grep -v '^  '; \
	exit $$status
endef

eco-timing-frozen: $(ECO_START) eco/timing.tcl | flow-tool
	$(call eco_timing,$(ECO_START),frozen,$(FLOW_PLATFORM)/setRC.tcl,$(FLOW_PLATFORM)/rcx_patterns.rules)

eco-timing-before: $(ECO_START) $(ECO_KIT)/setRC.tcl eco/timing.tcl | flow-tool
	$(call eco_timing,$(ECO_START),before)

eco-timing-after: $(ECO_RESULTS)/6_final.def eco/timing.tcl | flow-tool
	$(call eco_timing,$(ECO_RESULTS)/6_final.odb,after)

eco-picture: $(ECO_RESULTS)/6_final.def
	QT_QPA_PLATFORM=offscreen FLOW_LEFS="$(FLOW_LEFS)" FLOW_DEF=$< FLOW_PICTURE=$(FLOW_PICTURES)/eco-layout.png \
	openroad -no_init -exit $(CURDIR)/flow/routed_picture.tcl

signoff-eco: eco eco-checks
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$(TOP)_eco

# The ECO's own targets: no banned cell, the frozen outline, macros and pins, the share of
# changed cells, and the frozen design's own checks on the ECO's database at the updated RC.
# Changes beyond the swaps and the cells that they add are held to 5% of the frozen cells, so that
# repair stays where paths fail.
ECO_REPAIR_LIMIT = 5
ECO_CHECKS = $(ECO_BUILD)/checks
ECO_CHECK_VARIABLES = CHECKS=$(ECO_CHECKS) CLOCK_DESIGN=$(ECO_RESULTS)/6_final.odb VT_DESIGN=$(ECO_RESULTS)/6_final.odb \
	SCAN_DESIGN=$(ECO_RESULTS)/6_final.odb RESET_X_NETLIST=$(ECO_RESULTS)/6_final.v \
	CLOCK_RC=$(ECO_KIT)/setRC.tcl CLOCK_RCX=$(ECO_KIT)/rcx_patterns.rules
ECO_OWN_CHECKS = check-kit check-banned check-frozen
FROZEN_OWN_CHECKS = clock-check vt-share scan-shift reset-x

.PHONY: check-banned check-frozen eco-check-faults

check-banned: eco/check_banned.py
	python3 eco/check_banned.py --banned $(ECO_KIT)/banned_cells.txt --def $(ECO_RESULTS)/6_final.def \
		--netlist $(ECO_RESULTS)/6_final.v

check-frozen: eco/check_frozen.py
	python3 eco/check_frozen.py --frozen $(ECO_START_DEF) --eco $(ECO_RESULTS)/6_final.def \
		--banned $(ECO_KIT)/banned_cells.txt --repair-limit $(ECO_REPAIR_LIMIT)

# The checks themselves read what is there, so that sign-off's faults can damage it; this
# target builds it first.
eco-checks: $(ECO_RESULTS)/6_final.gds $(ECO_KIT)/setRC.tcl
	@failed=""; \
	for check in $(ECO_OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	for check in $(FROZEN_OWN_CHECKS); do \
		$(MAKE) --no-print-directory $(ECO_CHECK_VARIABLES) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "ECO checks failed:$$failed"; exit 1; fi; \
	echo "ECO checks passed"

# bad inputs on which the ECO's checks must fail: copies of the kit's files scaled wrongly,
# the frozen layout with its xp33 cells, and the ECO's layout with a memory and a pin moved
eco-check-faults: check-kit-faults $(ECO_RESULTS)/6_final.def
	@if python3 eco/check_banned.py --banned $(ECO_KIT)/banned_cells.txt --def $(ECO_START_DEF) \
		--netlist $(FLOW_RESULTS)/6_final.v > $(ECO_BUILD)/fault.log; then \
		echo "check-banned passed the frozen layout"; exit 1; fi; \
	tail -1 $(ECO_BUILD)/fault.log
	@python3 tests/own/move_macro.py $(ECO_RESULTS)/6_final.def $(ECO_BUILD)/moved.def
	@if python3 eco/check_frozen.py --frozen $(ECO_START_DEF) --eco $(ECO_BUILD)/moved.def \
		--banned $(ECO_KIT)/banned_cells.txt --repair-limit $(ECO_REPAIR_LIMIT) > $(ECO_BUILD)/fault.log; then \
		echo "check-frozen passed a moved memory and pin"; exit 1; fi; \
	tail -3 $(ECO_BUILD)/fault.log
	@if python3 eco/check_frozen.py --frozen $(ECO_START_DEF) --eco $(ECO_RESULTS)/6_final.def \
		--banned $(ECO_KIT)/banned_cells.txt --repair-limit 0.1 > $(ECO_BUILD)/fault.log; then \
		echo "check-frozen passed a repair share over its limit"; exit 1; fi; \
	tail -2 $(ECO_BUILD)/fault.log
	@echo "the ECO's checks failed every bad input, as they must"
