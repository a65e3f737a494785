# Leakage recovery on the kit-update database: cells change threshold in place, and nothing is
# moved, added, removed or rewired. Each stage reads the database of the stage before.
LP_BUILD = $(BUILD)/lp
LP_RESULTS = $(FLOW_BUILD)/results/asap7/cdef_search/lp
LP_REPORTS = $(FLOW_BUILD)/reports/asap7/cdef_search/lp
LP_START = $(ECO_RESULTS)/6_final.odb
LP_START_DEF = $(ECO_RESULTS)/6_final.def
LP_THREADS ?= 4
LP_RUN = $(PNR) -no_init -threads $(LP_THREADS) -exit
LP_CONFIG = signoff/$(TOP)_lp.toml

# The guard band is the 15 ps setup target at SS taken on the stage timing, which reads below
# sign-off (12 ps at the worst path of the kit-update database), so it holds at sign-off with
# that much to spare. Rounds run from the most slack down; a side input is searched up to
# three levels back from a path that falls under the band.
LP_GUARD = 15
LP_THRESHOLDS = 300 200 150 100 80 60 45 35 28 22 18
LP_SIDE_LEVELS = 3

# the SS standard-cell leakage that the recovery must save, in percent of the start's
LP_LEAKAGE_SAVING = 25

LP_FLAVOR_LEFS = $(foreach flavor,R L SL,--lef $(flavor) $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)

.PHONY: lp check-footprints check-footprints-faults check-lp lp-banned lp-timing lp-checks lp-targets lp-picture signoff-lp

# cells whose three flavors share size, pins and obstructions
$(LP_BUILD)/footprints.txt: eco/check_footprints.py
	@mkdir -p $(@D)
	python3 eco/check_footprints.py $(LP_FLAVOR_LEFS) --out $@

check-footprints: $(LP_BUILD)/footprints.txt

LP_INPUTS_swap = $(LP_START) $(LP_BUILD)/footprints.txt $(ECO_KIT)/banned_cells.txt $(ECO_KIT)/setRC.tcl \
	$(ECO_KIT)/rcx_patterns.rules constraints/func.sdc eco/common.tcl eco/lp_swap.tcl
LP_LINES_swap = echo 'LP_GUARD=$(LP_GUARD) LP_THRESHOLDS=$(LP_THRESHOLDS) LP_SIDE_LEVELS=$(LP_SIDE_LEVELS)'
LP_INPUTS_final = $(LP_RESULTS)/lp_1_swap.odb eco/final.tcl

$(LP_RESULTS)/lp_%.inputs: FORCE
	@mkdir -p $(@D) $(LP_REPORTS)
	@{ sha256sum $(LP_INPUTS_$*) && $(or $(LP_LINES_$*),true); } > $@.new || { rm -f $@.new; exit 1; }
	@cmp -s $@.new $@ && rm $@.new || { echo "lp $*: inputs changed"; mv $@.new $@; }

$(LP_RESULTS)/lp_swap.inputs: $(LP_START_DEF) $(LP_BUILD)/footprints.txt

# threshold swaps by slack at SS on the updated extraction
$(LP_RESULTS)/lp_1_swap.odb: $(LP_RESULTS)/lp_swap.inputs | flow-tool
	LP_LIBS="$(CORNER_LIBS_slow)" LP_START=$(LP_START) LP_SCRIPTS=$(CURDIR)/eco LP_RC=$(ECO_KIT)/setRC.tcl \
	LP_RCX=$(ECO_KIT)/rcx_patterns.rules LP_SDC=constraints/func.sdc LP_BANNED=$(ECO_KIT)/banned_cells.txt \
	LP_FOOTPRINTS=$(LP_BUILD)/footprints.txt LP_GUARD=$(LP_GUARD) LP_THRESHOLDS='$(LP_THRESHOLDS)' \
	LP_SIDE_LEVELS=$(LP_SIDE_LEVELS) LP_SPEF=$(LP_RESULTS)/lp_1_swap.spef LP_SWAPS=$(LP_RESULTS)/swaps.tsv LP_OUT=$@ \
	$(LP_RUN) eco/lp_swap.tcl > $(LP_RESULTS)/lp_1_swap.log 2>&1 || { tail -20 $(LP_RESULTS)/lp_1_swap.log; exit 1; }
	@grep -E "^lp: ([0-9]|round|start)" $(LP_RESULTS)/lp_1_swap.log

$(LP_RESULTS)/lp_final.inputs: $(LP_RESULTS)/lp_1_swap.odb

# final database, netlist and DEF, then the GDS merge
$(LP_RESULTS)/6_final.def: $(LP_RESULTS)/lp_final.inputs | flow-tool
	ECO_START=$(LP_RESULTS)/lp_1_swap.odb ECO_RESULTS=$(LP_RESULTS) \
	$(LP_RUN) eco/final.tcl > $(LP_RESULTS)/lp_2_final.log 2>&1 || { tail -20 $(LP_RESULTS)/lp_2_final.log; exit 1; }
	cp constraints/func.sdc $(LP_RESULTS)/6_final.sdc

$(LP_RESULTS)/6_final.gds: $(LP_RESULTS)/6_final.def $(FLOW_STREAM_TECH) scripts/gds_time.py
	rm -f $@
	mkdir -p $(FLOW_BUILD)/logs/asap7/cdef_search/lp
	$(FLOW_MAKE) FLOW_VARIANT=lp do-gds
	$(GDS_FIXED_TIME) $@

lp: $(LP_RESULTS)/6_final.gds
	@cd $(LP_RESULTS) && sha256sum 6_final.def

# both modes at SS, FF and TT on the updated extraction, beside the kit-update database's
lp-timing: $(LP_RESULTS)/6_final.def eco/timing.tcl | flow-tool
	$(call eco_timing,$(LP_RESULTS)/6_final.odb,lp)

# The layout is the kit-update database's, so its picture is a map of the thresholds: grey RVT,
# blue LVT and red SLVT where kept, green where swapped.
lp-picture: $(LP_RESULTS)/6_final.def scripts/vt_map.py
	python3 scripts/vt_map.py $(LP_START_DEF) $< $(FLOW_PICTURES)/lp-thresholds.png

# The recovery's own checks: nothing moved, added, removed or rewired against the kit-update
# database, no banned cell, and the frozen design's clock, threshold, scan and reset checks on
# its database at the updated extraction.
check-lp: eco/check_lp.py eco/def_reader.py
	python3 eco/check_lp.py --start $(LP_START_DEF) --lp $(LP_RESULTS)/6_final.def

lp-banned: eco/check_banned.py
	python3 eco/check_banned.py --banned $(ECO_KIT)/banned_cells.txt --def $(LP_RESULTS)/6_final.def \
		--netlist $(LP_RESULTS)/6_final.v

LP_CHECKS = $(LP_BUILD)/checks
LP_CHECK_VARIABLES = CHECKS=$(LP_CHECKS) CLOCK_DESIGN=$(LP_RESULTS)/6_final.odb VT_DESIGN=$(LP_RESULTS)/6_final.odb \
	SCAN_DESIGN=$(LP_RESULTS)/6_final.odb RESET_X_NETLIST=$(LP_RESULTS)/6_final.v \
	CLOCK_RC=$(ECO_KIT)/setRC.tcl CLOCK_RCX=$(ECO_KIT)/rcx_patterns.rules
LP_OWN_CHECKS = check-footprints check-lp lp-banned
LP_FROZEN_CHECKS = $(addprefix lp-,$(FROZEN_OWN_CHECKS))

$(LP_FROZEN_CHECKS): FORCE
	@$(MAKE) --no-print-directory $(LP_CHECK_VARIABLES) $(patsubst lp-%,%,$@)

lp-checks: $(LP_RESULTS)/6_final.gds $(ECO_KIT)/setRC.tcl
	@failed=""; \
	for check in $(LP_OWN_CHECKS) $(LP_FROZEN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "recovery checks failed:$$failed"; exit 1; fi; \
	echo "recovery checks passed"

# the leakage target, on the power of every corner from the last sign-off runs
lp-targets: eco/lp_targets.py
	python3 eco/lp_targets.py --power $(POWER_OUT)/power.tsv --start eco --recovered lp --saving $(LP_LEAKAGE_SAVING)

signoff-lp: lp lp-checks
	$(SIGNOFF) run $(LP_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$(TOP)_lp

# a copy of the LVT LEF with one pin shape of AND2x2 moved, which must leave that cell out
check-footprints-faults: eco/check_footprints.py tests/own/move_pin.py
	@mkdir -p $(LP_BUILD)/faults
	@python3 tests/own/move_pin.py $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef AND2x2_ASAP7_75t_L \
	  $(LP_BUILD)/faults/moved_pin_L.lef
	@python3 eco/check_footprints.py $(subst $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef,$(LP_BUILD)/faults/moved_pin_L.lef,$(LP_FLAVOR_LEFS)) \
	  --out $(LP_BUILD)/faults/footprints.txt > $(LP_BUILD)/faults/footprints.log
	@grep '^differ\|left out' $(LP_BUILD)/faults/footprints.log
	@grep -q '^differ AND2x2:' $(LP_BUILD)/faults/footprints.log && ! grep -qx AND2x2 $(LP_BUILD)/faults/footprints.txt \
	  || { echo "check-footprints kept AND2x2 with a moved pin"; exit 1; }
	@echo "check-footprints left out the cell with the moved pin, as it must"
