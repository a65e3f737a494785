# Spare cells on the recovered database: clusters placed in the fill's sites, tied through
# their own tie cells and routed on M1 to M3, with no start cell moved, resized or removed and
# the wires on M4 and up as they were. Each stage reads the results of the stage before.
SPARE_BUILD = $(BUILD)/spare
SPARE_RESULTS = $(FLOW_BUILD)/results/asap7/cdef_search/spare
SPARE_REPORTS = $(FLOW_BUILD)/reports/asap7/cdef_search/spare
SPARE_START ?= $(LP_RESULTS)/6_final.odb
SPARE_START_DEF ?= $(LP_RESULTS)/6_final.def
SPARE_THREADS ?= 8
SPARE_RUN = $(PNR) -no_init -threads $(SPARE_THREADS) -exit
SPARE_CONFIG = signoff/$(TOP)_spare.toml
SPARE_MIX = eco/spare_mix.tsv
SPARE_PLACES = doc/spare_clusters.tsv

# Every standard cell must lie within the pitch, Manhattan, of a cluster's centre. Targets
# lie on a lattice that reaches every place within the step, and the 4 um between the two
# leave room for a cluster to settle in the fill near its target.
SPARE_PITCH = 20
SPARE_STEP = 16

# A place under held wires on M1 and M2 costs 1 um of distance for each, and a spare cell's
# own M1 and M2 shapes keep 40 nm from them, the end-of-line keep-out on M2. Nets on M1 to M3
# alone within 2 um of a cluster may move for the ties.
SPARE_WIRE_PENALTY = 1
SPARE_CLEARANCE = 40
SPARE_MARGIN = 2

.PHONY: spare spare-timing spare-picture spare-places signoff-spare

SPARE_INPUTS_place = $(SPARE_START) $(SPARE_MIX) eco/common.tcl eco/wires.tcl eco/spare.tcl
SPARE_LINES_place = echo 'SPARE_PITCH=$(SPARE_PITCH) SPARE_STEP=$(SPARE_STEP) SPARE_WIRE_PENALTY=$(SPARE_WIRE_PENALTY) SPARE_CLEARANCE=$(SPARE_CLEARANCE)'
SPARE_INPUTS_route = $(SPARE_RESULTS)/spare_1_place.def eco/wires.tcl eco/spare_route.tcl $(ECO_ROUTE_FINISH) $(SPARE_ROUTER_HOOKS)
SPARE_LINES_route = echo 'SPARE_MARGIN=$(SPARE_MARGIN)'
SPARE_INPUTS_splice = $(SPARE_RESULTS)/spare_1_place.def $(SPARE_RESULTS)/spare_2_route.def eco/spare_splice.py
SPARE_INPUTS_fill = $(SPARE_RESULTS)/spare_3_splice.def $(SPARE_RESULTS)/layer_rc.tcl eco/common.tcl eco/spare_fill.tcl \
	$(SPARE_ROUTER_HOOKS)
SPARE_INPUTS_final = $(SPARE_RESULTS)/spare_4_fill.odb eco/final.tcl

$(SPARE_RESULTS)/spare_%.inputs: FORCE
	@mkdir -p $(@D) $(SPARE_REPORTS)
	@{ sha256sum $(SPARE_INPUTS_$*) && $(or $(SPARE_LINES_$*),true); } > $@.new || { rm -f $@.new; exit 1; }
	@cmp -s $@.new $@ && rm $@.new || { echo "spare $*: inputs changed"; mv $@.new $@; }

$(SPARE_RESULTS)/spare_place.inputs: $(SPARE_START_DEF)

# clusters in the fill, tied
$(SPARE_RESULTS)/spare_1_place.def: $(SPARE_RESULTS)/spare_place.inputs | flow-tool
	SPARE_START=$(SPARE_START) SPARE_SCRIPTS=$(CURDIR)/eco SPARE_MIX=$(SPARE_MIX) SPARE_PITCH=$(SPARE_PITCH) \
	SPARE_STEP=$(SPARE_STEP) SPARE_WIRE_PENALTY=$(SPARE_WIRE_PENALTY) SPARE_CLEARANCE=$(SPARE_CLEARANCE) \
	SPARE_PLACES=$(SPARE_RESULTS)/clusters.tsv \
	SPARE_OUT=$(SPARE_RESULTS)/spare_1_place.odb SPARE_OUT_DEF=$@ SPARE_LAYER_RC=$(SPARE_RESULTS)/layer_rc.tcl \
	$(SPARE_RUN) eco/spare.tcl > $(SPARE_RESULTS)/spare_1_place.log 2>&1 \
	  || { rm -f $@; tail -20 $(SPARE_RESULTS)/spare_1_place.log; exit 1; }
	@grep "^spare:" $(SPARE_RESULTS)/spare_1_place.log

$(SPARE_RESULTS)/spare_route.inputs: $(SPARE_RESULTS)/spare_1_place.def

# the ties' routes, with the design's other wires held
$(SPARE_RESULTS)/spare_2_route.def: $(SPARE_RESULTS)/spare_route.inputs | flow-tool
	SPARE_LEFS="$(FLOW_LEFS)" SPARE_SCRIPTS=$(CURDIR)/eco SPARE_PLACED_DEF=$(SPARE_RESULTS)/spare_1_place.def \
	SPARE_MARGIN=$(SPARE_MARGIN) \
	SPARE_FREE=$(SPARE_RESULTS)/free_nets.txt SPARE_DRC=$(SPARE_REPORTS)/spare_2_route_drc.rpt \
	SPARE_ROUTE_FINISH=$(CURDIR)/$(ECO_ROUTE_FINISH) SPARE_ROUTER_HOOKS=$(CURDIR)/$(SPARE_ROUTER_HOOKS) SPARE_ROUTED_DEF=$@ \
	$(SPARE_RUN) eco/spare_route.tcl > $(SPARE_RESULTS)/spare_2_route.log 2>&1 \
	  || { rm -f $@; tail -20 $(SPARE_RESULTS)/spare_2_route.log; exit 1; }
	@grep "^spare route:" $(SPARE_RESULTS)/spare_2_route.log

$(SPARE_RESULTS)/spare_splice.inputs: $(SPARE_RESULTS)/spare_2_route.def

$(SPARE_RESULTS)/spare_3_splice.def: $(SPARE_RESULTS)/spare_splice.inputs
	python3 eco/spare_splice.py --placed $(SPARE_RESULTS)/spare_1_place.def --routed $(SPARE_RESULTS)/spare_2_route.def \
	  --free $(SPARE_RESULTS)/free_nets.txt --out $@

$(SPARE_RESULTS)/spare_fill.inputs: $(SPARE_RESULTS)/spare_3_splice.def

# fill again, with the wiring and marker checks
$(SPARE_RESULTS)/spare_4_fill.odb: $(SPARE_RESULTS)/spare_fill.inputs | flow-tool
	SPARE_LEFS="$(FLOW_LEFS)" SPARE_SCRIPTS=$(CURDIR)/eco SPARE_SPLICED_DEF=$(SPARE_RESULTS)/spare_3_splice.def \
	SPARE_DRC=$(SPARE_REPORTS)/spare_4_fill_drc.rpt SPARE_ROUTER_HOOKS=$(CURDIR)/$(SPARE_ROUTER_HOOKS) \
	SPARE_LAYER_RC=$(SPARE_RESULTS)/layer_rc.tcl SPARE_OUT=$@ \
	$(SPARE_RUN) eco/spare_fill.tcl > $(SPARE_RESULTS)/spare_4_fill.log 2>&1 \
	  || { rm -f $@; tail -20 $(SPARE_RESULTS)/spare_4_fill.log; exit 1; }
	@grep "^spare fill:" $(SPARE_RESULTS)/spare_4_fill.log

$(SPARE_RESULTS)/spare_final.inputs: $(SPARE_RESULTS)/spare_4_fill.odb

# final database, netlist and DEF, then the GDS merge
$(SPARE_RESULTS)/6_final.def: $(SPARE_RESULTS)/spare_final.inputs | flow-tool
	ECO_START=$(SPARE_RESULTS)/spare_4_fill.odb ECO_RESULTS=$(SPARE_RESULTS) \
	$(SPARE_RUN) eco/final.tcl > $(SPARE_RESULTS)/spare_5_final.log 2>&1 \
	  || { tail -20 $(SPARE_RESULTS)/spare_5_final.log; exit 1; }
	cp $(FLOW_SDC) $(SPARE_RESULTS)/6_final.sdc

$(SPARE_RESULTS)/6_final.gds: $(SPARE_RESULTS)/6_final.def $(FLOW_STREAM_TECH) scripts/gds_time.py
	rm -f $@
	mkdir -p $(FLOW_BUILD)/logs/asap7/cdef_search/spare
	$(FLOW_MAKE) FLOW_VARIANT=spare do-gds
	$(GDS_FIXED_TIME) $@

spare: $(SPARE_RESULTS)/6_final.gds
	@cd $(SPARE_RESULTS) && sha256sum 6_final.def

# the cluster centres, committed for the integration notes
spare-places: $(SPARE_RESULTS)/spare_1_place.def
	cp $(SPARE_RESULTS)/clusters.tsv $(SPARE_PLACES)

# the spare cells in red over the density of the design's own cells, memories in green
spare-picture: $(SPARE_RESULTS)/6_final.def scripts/spare_map.py
	python3 scripts/spare_map.py $< $(FLOW_PICTURES)/spare-cells.png \
	  --lef $(FLOW_PLATFORM)/lef/fakeram_256x128.lef --lef $(FLOW_PLATFORM)/lef/fakeram_256x64.lef

# both modes at SS, FF and TT on the updated extraction
spare-timing: $(SPARE_RESULTS)/6_final.def eco/timing.tcl | flow-tool
	$(call eco_timing,$(SPARE_RESULTS)/6_final.odb,spare)

signoff-spare: spare spare-checks
	$(SIGNOFF) run $(SPARE_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$(TOP)_spare

# The own checks: the clusters (check-spare), no banned cell, and the frozen design's clock,
# threshold, scan and reset checks on this database at the updated extraction.
spare-banned: eco/check_banned.py
	python3 eco/check_banned.py --banned $(ECO_KIT)/banned_cells.txt --def $(SPARE_RESULTS)/6_final.def \
		--netlist $(SPARE_RESULTS)/6_final.v

SPARE_CHECKS = $(SPARE_BUILD)/checks
SPARE_CHECK_VARIABLES = CHECKS=$(SPARE_CHECKS) CLOCK_DESIGN=$(SPARE_RESULTS)/6_final.odb \
	VT_DESIGN=$(SPARE_RESULTS)/6_final.odb SCAN_DESIGN=$(SPARE_RESULTS)/6_final.odb \
	RESET_X_NETLIST=$(SPARE_RESULTS)/6_final.v CLOCK_RC=$(ECO_KIT)/setRC.tcl CLOCK_RCX=$(ECO_KIT)/rcx_patterns.rules
SPARE_OWN_CHECKS = check-spare spare-banned
SPARE_FROZEN_CHECKS = $(addprefix spare-,$(FROZEN_OWN_CHECKS))

.PHONY: spare-banned spare-checks $(SPARE_FROZEN_CHECKS)

$(SPARE_FROZEN_CHECKS): FORCE
	@$(MAKE) --no-print-directory $(SPARE_CHECK_VARIABLES) $(patsubst spare-%,%,$@)

spare-checks: $(SPARE_RESULTS)/6_final.gds $(ECO_KIT)/setRC.tcl
	@failed=""; \
	for check in $(SPARE_OWN_CHECKS) $(SPARE_FROZEN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "spare-cell checks failed:$$failed"; exit 1; fi; \
	echo "spare-cell checks passed"
