# All-layer functional change on the metal-change database, for the performance counters. New
# cells go into free sites, start cells keep their names, places and wires, and only nets
# whose pins changed are routed again. Each stage reads the database of the stage before and
# is redone when the checksums of its inputs and settings change.
COUNTERS_LAYOUT_VARIANT ?= counters
COUNTERS_LAYOUT_BUILD = $(BUILD)/$(COUNTERS_LAYOUT_VARIANT)_layout
COUNTERS_LAYOUT_RESULTS = $(FLOW_BUILD)/results/asap7/cdef_search/$(COUNTERS_LAYOUT_VARIANT)
COUNTERS_LAYOUT_REPORTS = $(FLOW_BUILD)/reports/asap7/cdef_search/$(COUNTERS_LAYOUT_VARIANT)
COUNTERS_LAYOUT_START = $(METAL_RESULTS)/6_final.odb
COUNTERS_LAYOUT_START_DEF = $(METAL_RESULTS)/6_final.def
COUNTERS_LAYOUT_START_NETLIST = $(METAL_RESULTS)/6_final.v
COUNTERS_LAYOUT_THREADS ?= 4
COUNTERS_LAYOUT_RUN = $(PNR) -no_init -threads $(COUNTERS_LAYOUT_THREADS) -exit
COUNTERS_LAYOUT_STAGE_ENV = COUNTERS_SCRIPTS=$(CURDIR)/eco COUNTERS_RESULTS=$(COUNTERS_LAYOUT_RESULTS) \
	COUNTERS_REPORTS=$(COUNTERS_LAYOUT_REPORTS)

# the patch that the derivation takes from the counters copy's synthesis
COUNTERS_LAYOUT_PATCH ?= $(COUNTERS_BUILD)/patch.json

# Every standard cell stays within this reach, Manhattan, of a complete spare cluster. The
# project's spare check also reads the placement, and of its checks those of whole clusters
# and of their reach apply, since the metal change's use of two clusters fails the others.
COUNTERS_LAYOUT_SPARE_PITCH = 20

# Free sites on each side of a new cell while it is legalized. Without them the new cells filled
# the gaps of the dense logic beside the register pins, and detailed routing stopped with 1,306
# markers there (run record Counters 01).
COUNTERS_LAYOUT_PLACE_PADDING = 2

# new registers held beside a start register while the rest are placed
COUNTERS_LAYOUT_ANCHORS = eco/counters/anchors.tsv
COUNTERS_LAYOUT_SPARE_CHECK = python3 eco/check_spare.py --start $(COUNTERS_LAYOUT_START_DEF) --mix eco/spare_mix.tsv \
	$(SPARE_CHECK_LEFS) --pitch $(COUNTERS_LAYOUT_SPARE_PITCH)

# New loads farther than the reach in um from a start net that they read hang on a buffer
# beside it, so that the start net's own paths keep their timing.
COUNTERS_LAYOUT_TAP_REACH = 10
COUNTERS_LAYOUT_TAP_BUFFER = BUFx4_ASAP7_75t_L

# A leaf of the scan enable's tree takes new enable pins up to the fan-out of its fullest leaf,
# within the reach in um and then twice the reach, and pins beyond get a buffer on the nearest
# leaf.
COUNTERS_LAYOUT_ENABLE_REACH = 30
COUNTERS_LAYOUT_ENABLE_BUFFER = BUFx4_ASAP7_75t_L

# Most new enable pins that a leaf of the scan enable's tree takes, and most pins on a new enable
# buffer. Leaves filled up to the fullest one's 45 loads gave 331 ps of slew at start flops'
# enables, over the 320 ps limit at SS (run record Counters 03).
COUNTERS_LAYOUT_ENABLE_ADDED = 4
COUNTERS_LAYOUT_ENABLE_FANOUT = 16

# A leaf of the clock tree takes new clock pins up to the fan-out of the fullest leaf of its
# clock, within the reach in um. Pins beyond hang on buffers beside the nearest leaf's pins,
# the small one for a group of up to the gate fan-out. A new clock gate drives its flops
# directly up to that fan-out, else through levels of buffers.
COUNTERS_LAYOUT_LEAF_REACH = 15

# Most new pins that a leaf takes, and most sinks that a new buffer beside a leaf or behind the
# new clock gate drives. Leaves filled up to the fullest leaf's 41 at the edge of their reach
# gave 60 to 68 ps of slew (run record Counters 02).
COUNTERS_LAYOUT_LEAF_ADDED = 6
COUNTERS_LAYOUT_LEAF_FANOUT = 12
COUNTERS_LAYOUT_GATE_FANOUT = 12
COUNTERS_LAYOUT_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
COUNTERS_LAYOUT_SMALL_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
COUNTERS_LAYOUT_CLOCK_SLEW = $(CLOCK_SLEW_LIMIT)

# New clock gates are sized up to the slew that the tree was built for, under the limit. The
# placement estimate reads some start clock nets over the limit, and a touched one may keep
# its start reading within the tolerance, in ps.
COUNTERS_LAYOUT_CLOCK_SLEW_AIM = 45
COUNTERS_LAYOUT_CLOCK_SLEW_TOLERANCE = 2

# Repair aims over sign-off's slack by the kit-update ECO's margins.
# Repair aims at the hand-off's own worst setup slack on this extraction (+5.8 ps at SS), so
# that it leaves the start paths that the hand-off signed off as they are; at the kit-update
# ECO's 10 ps it sized 1,150 start cells.
COUNTERS_LAYOUT_SETUP_MARGIN = 6
COUNTERS_LAYOUT_HOLD_MARGIN = $(ECO_HOLD_MARGIN)

# Start logic cells (not buffers, inverters, flops or the clock tree) on missing paths may be
# sized by the routed repair. Start paths beside the new logic lost up to 56 ps to the wires
# rerouted around it (run record Counters 02); the specification allows 2% of start cells.
COUNTERS_LAYOUT_REPAIR_START = 1

.PHONY: counters counters-insert counters-place counters-spares counters-scan counters-clock \
	counters-resize counters-route counters-repair counters-final counters-picture counters-timing counters-placed-timing \
	counters-figures counters-clock-check

COUNTERS_LAYOUT_INPUTS_insert = $(COUNTERS_LAYOUT_START) $(COUNTERS_LAYOUT_START_NETLIST) $(COUNTERS_LAYOUT_PATCH) $(ECO_KIT)/banned_cells.txt \
	eco/common.tcl eco/counters_common.tcl eco/counters_insert.tcl flow/common.tcl
COUNTERS_LAYOUT_LINES_insert = echo 'SCAN_CHAINS=$(call flow_setting,SCAN_CHAINS) COUNTERS_TAP_REACH=$(COUNTERS_LAYOUT_TAP_REACH) \
	COUNTERS_TAP_BUFFER=$(COUNTERS_LAYOUT_TAP_BUFFER)'
COUNTERS_LAYOUT_INPUTS_place = $(COUNTERS_LAYOUT_RESULTS)/counters_1_insert.odb $(COUNTERS_LAYOUT_RESULTS)/counters_cells.tsv \
	eco/counters_common.tcl eco/counters_place.tcl eco/check_spare.py eco/def_reader.py eco/spare_mix.tsv \
	$(COUNTERS_LAYOUT_ANCHORS)
COUNTERS_LAYOUT_LINES_place = echo 'COUNTERS_SPARE_PITCH=$(COUNTERS_LAYOUT_SPARE_PITCH) COUNTERS_PLACE_PADDING=$(COUNTERS_LAYOUT_PLACE_PADDING)'
COUNTERS_LAYOUT_INPUTS_spares = $(COUNTERS_LAYOUT_RESULTS)/counters_2_place.odb eco/spare_mix.tsv eco/counters_common.tcl \
	eco/counters_spares.tcl
COUNTERS_LAYOUT_INPUTS_scan = $(COUNTERS_LAYOUT_RESULTS)/counters_2_spares.odb $(COUNTERS_LAYOUT_RESULTS)/counters_chains_start.tsv \
	eco/counters_common.tcl eco/counters_scan.tcl
COUNTERS_LAYOUT_LINES_scan = echo 'COUNTERS_ENABLE_REACH=$(COUNTERS_LAYOUT_ENABLE_REACH) \
	COUNTERS_ENABLE_BUFFER=$(COUNTERS_LAYOUT_ENABLE_BUFFER) COUNTERS_ENABLE_ADDED=$(COUNTERS_LAYOUT_ENABLE_ADDED) COUNTERS_ENABLE_FANOUT=$(COUNTERS_LAYOUT_ENABLE_FANOUT) COUNTERS_SPARE_PITCH=$(COUNTERS_LAYOUT_SPARE_PITCH)'
COUNTERS_LAYOUT_INPUTS_clock = $(COUNTERS_LAYOUT_RESULTS)/counters_3_scan.odb $(COUNTERS_LAYOUT_RESULTS)/counters_3_cells.tsv \
	$(COUNTERS_LAYOUT_BUILD)/start_clock_slew.tsv \
	$(CORNER_LIBS_slow) $(ECO_KIT)/setRC.tcl constraints/func.sdc eco/counters_common.tcl eco/counters_clock.tcl
COUNTERS_LAYOUT_LINES_clock = echo 'COUNTERS_LEAF_REACH=$(COUNTERS_LAYOUT_LEAF_REACH) COUNTERS_LEAF_FANOUT=$(COUNTERS_LAYOUT_LEAF_FANOUT) COUNTERS_LEAF_ADDED=$(COUNTERS_LAYOUT_LEAF_ADDED) COUNTERS_GATE_FANOUT=$(COUNTERS_LAYOUT_GATE_FANOUT) \
	COUNTERS_CLOCK_BUFFER=$(COUNTERS_LAYOUT_CLOCK_BUFFER) COUNTERS_SMALL_CLOCK_BUFFER=$(COUNTERS_LAYOUT_SMALL_CLOCK_BUFFER) \
	COUNTERS_CLOCK_SLEW=$(COUNTERS_LAYOUT_CLOCK_SLEW) COUNTERS_CLOCK_SLEW_AIM=$(COUNTERS_LAYOUT_CLOCK_SLEW_AIM) \
	COUNTERS_CLOCK_SLEW_TOLERANCE=$(COUNTERS_LAYOUT_CLOCK_SLEW_TOLERANCE) COUNTERS_SPARE_PITCH=$(COUNTERS_LAYOUT_SPARE_PITCH) \
	COUNTERS_TAP_REACH=$(COUNTERS_LAYOUT_TAP_REACH) COUNTERS_TAP_BUFFER=$(COUNTERS_LAYOUT_TAP_BUFFER)'
COUNTERS_LAYOUT_INPUTS_resize = $(COUNTERS_LAYOUT_RESULTS)/counters_4_clock.odb $(COUNTERS_LAYOUT_RESULTS)/counters_4_cells.tsv \
	$(CORNER_LIBS_slow) $(ECO_KIT)/setRC.tcl $(ECO_KIT)/banned_cells.txt constraints/func.sdc eco/common.tcl \
	eco/counters_common.tcl eco/counters_resize.tcl $(COUNTERS_RESIZE_HOOK)
COUNTERS_LAYOUT_LINES_resize = echo 'COUNTERS_SETUP_MARGIN=$(COUNTERS_LAYOUT_SETUP_MARGIN) COUNTERS_PLACE_PADDING=$(COUNTERS_LAYOUT_PLACE_PADDING)'
COUNTERS_LAYOUT_INPUTS_route = $(COUNTERS_LAYOUT_RESULTS)/counters_4_resize.odb eco/common.tcl eco/counters_common.tcl \
	eco/counters_route.tcl $(ECO_ROUTE_FINISH) $(SPARE_ROUTER_HOOKS)
COUNTERS_LAYOUT_INPUTS_repair = $(COUNTERS_LAYOUT_RESULTS)/counters_5_route.odb $(ECO_KIT)/banned_cells.txt $(ECO_KIT)/setRC.tcl \
	$(ECO_KIT)/rcx_patterns.rules constraints/func.sdc constraints/shift.sdc eco/common.tcl eco/counters_repair.tcl \
	$(COUNTERS_LAYOUT_RESULTS)/counters_4_resize_cells.tsv \
	$(ECO_REPAIR_HOOK) $(ECO_ROUTE_FINISH)
COUNTERS_LAYOUT_LINES_repair = echo 'COUNTERS_SETUP_MARGIN=$(COUNTERS_LAYOUT_SETUP_MARGIN) COUNTERS_HOLD_MARGIN=$(COUNTERS_LAYOUT_HOLD_MARGIN) COUNTERS_REPAIR_START=$(COUNTERS_LAYOUT_REPAIR_START)'
COUNTERS_LAYOUT_INPUTS_final = $(COUNTERS_LAYOUT_RESULTS)/counters_6_repair.odb eco/final.tcl

$(COUNTERS_LAYOUT_RESULTS)/counters_%.inputs: FORCE
	@mkdir -p $(@D) $(COUNTERS_LAYOUT_REPORTS)
	@{ sha256sum $(COUNTERS_LAYOUT_INPUTS_$*) && $(or $(COUNTERS_LAYOUT_LINES_$*),true); } > $@.new || { rm -f $@.new; exit 1; }
	@cmp -s $@.new $@ && rm $@.new || { echo "counters $*: inputs changed"; mv $@.new $@; }

# new cells and nets, endpoints moved, removed cells deleted, flops swapped for scan flops
$(COUNTERS_LAYOUT_RESULTS)/counters_insert.inputs: $(COUNTERS_LAYOUT_PATCH)

$(COUNTERS_LAYOUT_RESULTS)/counters_1_insert.odb $(COUNTERS_LAYOUT_RESULTS)/counters_cells.tsv &: \
		$(COUNTERS_LAYOUT_RESULTS)/counters_insert.inputs | flow-tool
	$(COUNTERS_LAYOUT_STAGE_ENV) COUNTERS_START=$(COUNTERS_LAYOUT_START) COUNTERS_START_NETLIST=$(COUNTERS_LAYOUT_START_NETLIST) \
	COUNTERS_PATCH=$(COUNTERS_LAYOUT_PATCH) COUNTERS_BANNED=$(ECO_KIT)/banned_cells.txt COUNTERS_FLOW_SCRIPTS=$(CURDIR)/flow \
	COUNTERS_TAP_REACH=$(COUNTERS_LAYOUT_TAP_REACH) COUNTERS_TAP_BUFFER=$(COUNTERS_LAYOUT_TAP_BUFFER) \
	COUNTERS_CHAINS=$(call flow_setting,SCAN_CHAINS) COUNTERS_CHAINS_START=$(COUNTERS_LAYOUT_RESULTS)/counters_chains_start.tsv \
	COUNTERS_CELLS=$(COUNTERS_LAYOUT_RESULTS)/counters_cells.tsv COUNTERS_TOUCHED=$(COUNTERS_LAYOUT_RESULTS)/counters_1_touched.txt \
	COUNTERS_OUT=$(COUNTERS_LAYOUT_RESULTS)/counters_1_insert.odb COUNTERS_OUT_DEF=$(COUNTERS_LAYOUT_RESULTS)/counters_1_insert.def \
	$(COUNTERS_LAYOUT_RUN) eco/counters_insert.tcl > $(COUNTERS_LAYOUT_RESULTS)/counters_1_insert.log 2>&1 \
	  || { rm -f $(COUNTERS_LAYOUT_RESULTS)/counters_1_insert.odb; tail -20 $(COUNTERS_LAYOUT_RESULTS)/counters_1_insert.log; exit 1; }
	@grep "^insert:" $(COUNTERS_LAYOUT_RESULTS)/counters_1_insert.log

counters-insert: $(COUNTERS_LAYOUT_RESULTS)/counters_1_insert.odb

# new cells at the middle of their pins, legalized with every start cell held
$(COUNTERS_LAYOUT_RESULTS)/counters_place.inputs: $(COUNTERS_LAYOUT_RESULTS)/counters_1_insert.odb

$(COUNTERS_LAYOUT_RESULTS)/counters_2_place.odb: $(COUNTERS_LAYOUT_RESULTS)/counters_place.inputs | flow-tool
	$(COUNTERS_LAYOUT_STAGE_ENV) COUNTERS_START=$(COUNTERS_LAYOUT_RESULTS)/counters_1_insert.odb \
	COUNTERS_CELLS=$(COUNTERS_LAYOUT_RESULTS)/counters_cells.tsv COUNTERS_SPARE_PITCH=$(COUNTERS_LAYOUT_SPARE_PITCH) \
	COUNTERS_PLACE_PADDING=$(COUNTERS_LAYOUT_PLACE_PADDING) COUNTERS_ANCHORS=$(COUNTERS_LAYOUT_ANCHORS) \
	COUNTERS_TOUCHED_BEFORE=$(COUNTERS_LAYOUT_RESULTS)/counters_1_touched.txt \
	COUNTERS_TOUCHED=$(COUNTERS_LAYOUT_RESULTS)/counters_2_touched.txt COUNTERS_MOVED=$(COUNTERS_LAYOUT_RESULTS)/counters_2_moved.txt \
	COUNTERS_OUT=$@ COUNTERS_OUT_DEF=$(COUNTERS_LAYOUT_RESULTS)/counters_2_place.def \
	$(COUNTERS_LAYOUT_RUN) eco/counters_place.tcl > $(COUNTERS_LAYOUT_RESULTS)/counters_2_place.log 2>&1 \
	  || { rm -f $@; tail -20 $(COUNTERS_LAYOUT_RESULTS)/counters_2_place.log; exit 1; }
	@grep "^place:" $(COUNTERS_LAYOUT_RESULTS)/counters_2_place.log
	@$(COUNTERS_LAYOUT_SPARE_CHECK) --spare $(COUNTERS_LAYOUT_RESULTS)/counters_2_place.def > $(COUNTERS_LAYOUT_REPORTS)/counters_2_spare.txt; \
	grep -E "^check-spare (complete|pitch):" $(COUNTERS_LAYOUT_REPORTS)/counters_2_spare.txt; \
	grep -q "^check-spare complete: PASS" $(COUNTERS_LAYOUT_REPORTS)/counters_2_spare.txt \
	  && grep -q "^check-spare pitch: PASS" $(COUNTERS_LAYOUT_REPORTS)/counters_2_spare.txt || { rm -f $@; exit 1; }

counters-place: $(COUNTERS_LAYOUT_RESULTS)/counters_2_place.odb

# a whole new spare cluster beside each one that the metal change used, so that every cell is
# again within reach of a complete one
$(COUNTERS_LAYOUT_RESULTS)/counters_spares.inputs: $(COUNTERS_LAYOUT_RESULTS)/counters_2_place.odb

$(COUNTERS_LAYOUT_RESULTS)/counters_2_spares.odb: $(COUNTERS_LAYOUT_RESULTS)/counters_spares.inputs | flow-tool
	COUNTERS_SCRIPTS=$(CURDIR)/eco SPARES_START=$(COUNTERS_LAYOUT_RESULTS)/counters_2_place.odb SPARE_MIX=eco/spare_mix.tsv \
	COUNTERS_TOUCHED_BEFORE=$(COUNTERS_LAYOUT_RESULTS)/counters_2_touched.txt \
	COUNTERS_TOUCHED=$(COUNTERS_LAYOUT_RESULTS)/counters_2_spares_touched.txt \
	SPARES_OUT=$@ SPARES_OUT_DEF=$(COUNTERS_LAYOUT_RESULTS)/counters_2_spares.def \
	$(COUNTERS_LAYOUT_RUN) eco/counters_spares.tcl > $(COUNTERS_LAYOUT_RESULTS)/counters_2_spares.log 2>&1 \
	  || { rm -f $@; tail -20 $(COUNTERS_LAYOUT_RESULTS)/counters_2_spares.log; exit 1; }
	@grep "^spares:" $(COUNTERS_LAYOUT_RESULTS)/counters_2_spares.log

counters-spares: $(COUNTERS_LAYOUT_RESULTS)/counters_2_spares.odb

# The placement is judged before routing by a picture that marks the new cells, and by the slack
# at SS of both modes on placement estimates, against the start on the same estimates. The
# slack is read after the scan and clock stages, the last before routing, since the new
# flops behind a gate have no buffers until then.
COUNTERS_LAYOUT_PICTURE = $(COUNTERS_LAYOUT_REPORTS)/counters-placement.png

$(COUNTERS_LAYOUT_PICTURE): $(COUNTERS_LAYOUT_RESULTS)/counters_2_place.odb eco/counters_picture.tcl | flow-tool
	COUNTERS_SCRIPTS=$(CURDIR)/eco COUNTERS_DESIGN=$< COUNTERS_CELLS=$(COUNTERS_LAYOUT_RESULTS)/counters_cells.tsv \
	COUNTERS_MOVED=$(COUNTERS_LAYOUT_RESULTS)/counters_2_moved.txt COUNTERS_PICTURE=$@ \
	COUNTERS_PICTURE_ZOOM=$(COUNTERS_LAYOUT_REPORTS)/counters-placement-zoom.png \
	$(COUNTERS_LAYOUT_RUN) eco/counters_picture.tcl > $(COUNTERS_LAYOUT_REPORTS)/counters_picture.log 2>&1 \
	  || { rm -f $@; tail -20 $(COUNTERS_LAYOUT_REPORTS)/counters_picture.log; exit 1; }
	@grep "^picture:" $(COUNTERS_LAYOUT_REPORTS)/counters_picture.log

counters-picture: $(COUNTERS_LAYOUT_PICTURE)

counters_timing_run = COUNTERS_SCRIPTS=$(CURDIR)/eco COUNTERS_LIBS="$(CORNER_LIBS_slow)" COUNTERS_DESIGN=$(1) \
	COUNTERS_RC=$(ECO_KIT)/setRC.tcl COUNTERS_MODE=$(2) COUNTERS_SDC=constraints/$(2).sdc COUNTERS_LABEL=$(3) \
	COUNTERS_OUT=$(4).txt $(5) $(PNR) -no_init -threads 1 -exit eco/counters_timing.tcl > $(4).log 2>&1

$(COUNTERS_LAYOUT_BUILD)/start_placed_func.txt $(COUNTERS_LAYOUT_BUILD)/start_placed_shift.txt &: $(COUNTERS_LAYOUT_START) \
		eco/counters_timing.tcl $(ECO_KIT)/setRC.tcl | flow-tool
	@mkdir -p $(@D)
	@status=0; \
	$(foreach mode,func shift,$(call counters_timing_run,$(COUNTERS_LAYOUT_START),$(mode),start,$(COUNTERS_LAYOUT_BUILD)/start_placed_$(mode)) & ) \
	wait; \
	for mode in func shift; do \
	  grep -q "reg_clk hold" $(COUNTERS_LAYOUT_BUILD)/start_placed_$$mode.txt 2>/dev/null \
	    || { tail -5 $(COUNTERS_LAYOUT_BUILD)/start_placed_$$mode.log; status=1; }; \
	done; \
	exit $$status

counters-placed-timing: $(COUNTERS_LAYOUT_RESULTS)/counters_4_resize.odb $(COUNTERS_LAYOUT_BUILD)/start_placed_func.txt \
		$(COUNTERS_LAYOUT_BUILD)/start_placed_shift.txt | flow-tool
	@status=0; \
	$(foreach mode,func shift,$(call counters_timing_run,$<,$(mode),placed,$(COUNTERS_LAYOUT_REPORTS)/counters_2_placed_$(mode),\
	  COUNTERS_CELLS=$(COUNTERS_LAYOUT_RESULTS)/counters_4_resize_cells.tsv) & ) \
	wait; \
	for mode in func shift; do \
	  grep -q "through new cells hold" $(COUNTERS_LAYOUT_REPORTS)/counters_2_placed_$$mode.txt 2>/dev/null \
	    || { tail -5 $(COUNTERS_LAYOUT_REPORTS)/counters_2_placed_$$mode.log; status=1; }; \
	done; \
	cat $(COUNTERS_LAYOUT_BUILD)/start_placed_func.txt $(COUNTERS_LAYOUT_BUILD)/start_placed_shift.txt; \
	grep -h -v '^  ' $(COUNTERS_LAYOUT_REPORTS)/counters_2_placed_func.txt $(COUNTERS_LAYOUT_REPORTS)/counters_2_placed_shift.txt; \
	exit $$status

# new flops stitched into the chains by place, lengths kept even
$(COUNTERS_LAYOUT_RESULTS)/counters_scan.inputs: $(COUNTERS_LAYOUT_RESULTS)/counters_2_spares.odb

$(COUNTERS_LAYOUT_RESULTS)/counters_3_scan.odb $(COUNTERS_LAYOUT_RESULTS)/counters_3_cells.tsv &: \
		$(COUNTERS_LAYOUT_RESULTS)/counters_scan.inputs | flow-tool
	$(COUNTERS_LAYOUT_STAGE_ENV) COUNTERS_START=$(COUNTERS_LAYOUT_RESULTS)/counters_2_spares.odb \
	COUNTERS_CELLS=$(COUNTERS_LAYOUT_RESULTS)/counters_cells.tsv COUNTERS_CELLS_OUT=$(COUNTERS_LAYOUT_RESULTS)/counters_3_cells.tsv \
	COUNTERS_ENABLE_REACH=$(COUNTERS_LAYOUT_ENABLE_REACH) COUNTERS_ENABLE_BUFFER=$(COUNTERS_LAYOUT_ENABLE_BUFFER) COUNTERS_ENABLE_ADDED=$(COUNTERS_LAYOUT_ENABLE_ADDED) COUNTERS_ENABLE_FANOUT=$(COUNTERS_LAYOUT_ENABLE_FANOUT) \
	COUNTERS_SPARE_PITCH=$(COUNTERS_LAYOUT_SPARE_PITCH) COUNTERS_CHAINS=$(call flow_setting,SCAN_CHAINS) \
	COUNTERS_CHAINS_START=$(COUNTERS_LAYOUT_RESULTS)/counters_chains_start.tsv \
	COUNTERS_TOUCHED_BEFORE=$(COUNTERS_LAYOUT_RESULTS)/counters_2_spares_touched.txt COUNTERS_TOUCHED=$(COUNTERS_LAYOUT_RESULTS)/counters_3_touched.txt \
	COUNTERS_OUT=$@ COUNTERS_OUT_DEF=$(COUNTERS_LAYOUT_RESULTS)/counters_3_scan.def \
	$(COUNTERS_LAYOUT_RUN) eco/counters_scan.tcl > $(COUNTERS_LAYOUT_RESULTS)/counters_3_scan.log 2>&1 \
	  || { rm -f $(COUNTERS_LAYOUT_RESULTS)/counters_3_scan.odb; tail -20 $(COUNTERS_LAYOUT_RESULTS)/counters_3_scan.log; exit 1; }
	@grep "^scan:" $(COUNTERS_LAYOUT_RESULTS)/counters_3_scan.log

counters-scan: $(COUNTERS_LAYOUT_RESULTS)/counters_3_scan.odb

# new clock pins on nearby leaves, buffers where the leaves are full or far, and behind new gates
$(COUNTERS_LAYOUT_RESULTS)/counters_clock.inputs: $(COUNTERS_LAYOUT_RESULTS)/counters_3_scan.odb $(COUNTERS_LAYOUT_BUILD)/start_clock_slew.tsv

$(COUNTERS_LAYOUT_BUILD)/start_clock_slew.tsv: $(COUNTERS_LAYOUT_START) eco/counters_clock_slew.tcl $(ECO_KIT)/setRC.tcl | flow-tool
	@mkdir -p $(@D)
	COUNTERS_SCRIPTS=$(CURDIR)/eco COUNTERS_LIBS="$(CORNER_LIBS_slow)" COUNTERS_DESIGN=$(COUNTERS_LAYOUT_START) \
	COUNTERS_SDC=constraints/func.sdc COUNTERS_RC=$(ECO_KIT)/setRC.tcl COUNTERS_OUT=$@ \
	$(COUNTERS_LAYOUT_RUN) eco/counters_clock_slew.tcl > $(COUNTERS_LAYOUT_BUILD)/start_clock_slew.log 2>&1 \
	  || { rm -f $@; tail -20 $(COUNTERS_LAYOUT_BUILD)/start_clock_slew.log; exit 1; }

$(COUNTERS_LAYOUT_RESULTS)/counters_4_clock.odb $(COUNTERS_LAYOUT_RESULTS)/counters_4_cells.tsv &: \
		$(COUNTERS_LAYOUT_RESULTS)/counters_clock.inputs | flow-tool
	$(COUNTERS_LAYOUT_STAGE_ENV) COUNTERS_START=$(COUNTERS_LAYOUT_RESULTS)/counters_3_scan.odb COUNTERS_LIBS="$(CORNER_LIBS_slow)" \
	COUNTERS_CELLS=$(COUNTERS_LAYOUT_RESULTS)/counters_3_cells.tsv COUNTERS_CELLS_OUT=$(COUNTERS_LAYOUT_RESULTS)/counters_4_cells.tsv \
	COUNTERS_LEAF_REACH=$(COUNTERS_LAYOUT_LEAF_REACH) COUNTERS_LEAF_FANOUT=$(COUNTERS_LAYOUT_LEAF_FANOUT) COUNTERS_LEAF_ADDED=$(COUNTERS_LAYOUT_LEAF_ADDED) COUNTERS_GATE_FANOUT=$(COUNTERS_LAYOUT_GATE_FANOUT) \
	COUNTERS_CLOCK_BUFFER=$(COUNTERS_LAYOUT_CLOCK_BUFFER) COUNTERS_SMALL_CLOCK_BUFFER=$(COUNTERS_LAYOUT_SMALL_CLOCK_BUFFER) \
	COUNTERS_CLOCK_SLEW=$(COUNTERS_LAYOUT_CLOCK_SLEW) \
	COUNTERS_CLOCK_SLEW_AIM=$(COUNTERS_LAYOUT_CLOCK_SLEW_AIM) COUNTERS_CLOCK_SLEW_TOLERANCE=$(COUNTERS_LAYOUT_CLOCK_SLEW_TOLERANCE) \
	COUNTERS_TAP_REACH=$(COUNTERS_LAYOUT_TAP_REACH) COUNTERS_TAP_BUFFER=$(COUNTERS_LAYOUT_TAP_BUFFER) \
	COUNTERS_START_SLEW=$(COUNTERS_LAYOUT_BUILD)/start_clock_slew.tsv COUNTERS_SPARE_PITCH=$(COUNTERS_LAYOUT_SPARE_PITCH) COUNTERS_SDC=constraints/func.sdc COUNTERS_RC=$(ECO_KIT)/setRC.tcl \
	COUNTERS_TOUCHED_BEFORE=$(COUNTERS_LAYOUT_RESULTS)/counters_3_touched.txt COUNTERS_TOUCHED=$(COUNTERS_LAYOUT_RESULTS)/counters_4_touched.txt \
	COUNTERS_OUT=$(COUNTERS_LAYOUT_RESULTS)/counters_4_clock.odb COUNTERS_OUT_DEF=$(COUNTERS_LAYOUT_RESULTS)/counters_4_clock.def \
	$(COUNTERS_LAYOUT_RUN) eco/counters_clock.tcl > $(COUNTERS_LAYOUT_RESULTS)/counters_4_clock.log 2>&1 \
	  || { rm -f $(COUNTERS_LAYOUT_RESULTS)/counters_4_clock.odb; tail -20 $(COUNTERS_LAYOUT_RESULTS)/counters_4_clock.log; exit 1; }
	@grep "^clock:" $(COUNTERS_LAYOUT_RESULTS)/counters_4_clock.log

counters-clock: $(COUNTERS_LAYOUT_RESULTS)/counters_4_clock.odb

# the touched nets routed again, incrementally, with every other wire kept
# The new logic sized and buffered on placement estimates, before routing
$(COUNTERS_LAYOUT_RESULTS)/counters_resize.inputs: $(COUNTERS_LAYOUT_RESULTS)/counters_4_clock.odb

$(COUNTERS_LAYOUT_RESULTS)/counters_4_resize.odb: $(COUNTERS_LAYOUT_RESULTS)/counters_resize.inputs | flow-tool
	$(COUNTERS_LAYOUT_STAGE_ENV) COUNTERS_START=$(COUNTERS_LAYOUT_RESULTS)/counters_4_clock.odb COUNTERS_LIBS="$(CORNER_LIBS_slow)" \
	COUNTERS_RC=$(ECO_KIT)/setRC.tcl COUNTERS_BANNED=$(ECO_KIT)/banned_cells.txt COUNTERS_SDC=constraints/func.sdc \
	COUNTERS_CELLS=$(COUNTERS_LAYOUT_RESULTS)/counters_4_cells.tsv COUNTERS_CELLS_OUT=$(COUNTERS_LAYOUT_RESULTS)/counters_4_resize_cells.tsv \
	COUNTERS_SETUP_MARGIN=$(COUNTERS_LAYOUT_SETUP_MARGIN) COUNTERS_PLACE_PADDING=$(COUNTERS_LAYOUT_PLACE_PADDING) \
	COUNTERS_RESIZE_HOOK=$(CURDIR)/$(COUNTERS_RESIZE_HOOK) COUNTERS_TOUCHED_BEFORE=$(COUNTERS_LAYOUT_RESULTS)/counters_4_touched.txt \
	COUNTERS_TOUCHED=$(COUNTERS_LAYOUT_RESULTS)/counters_4_resize_touched.txt \
	COUNTERS_OUT=$@ COUNTERS_OUT_DEF=$(COUNTERS_LAYOUT_RESULTS)/counters_4_resize.def \
	$(COUNTERS_LAYOUT_RUN) eco/counters_resize.tcl > $(COUNTERS_LAYOUT_RESULTS)/counters_4_resize.log 2>&1 \
	  || { rm -f $@; tail -20 $(COUNTERS_LAYOUT_RESULTS)/counters_4_resize.log; exit 1; }
	@grep -E "^(resize|worst slack)" $(COUNTERS_LAYOUT_RESULTS)/counters_4_resize.log

counters-resize: $(COUNTERS_LAYOUT_RESULTS)/counters_4_resize.odb

$(COUNTERS_LAYOUT_RESULTS)/counters_route.inputs: $(COUNTERS_LAYOUT_RESULTS)/counters_4_resize.odb

$(COUNTERS_LAYOUT_RESULTS)/counters_5_route.odb: $(COUNTERS_LAYOUT_RESULTS)/counters_route.inputs | flow-tool
	$(COUNTERS_LAYOUT_STAGE_ENV) COUNTERS_START=$(COUNTERS_LAYOUT_RESULTS)/counters_4_resize.odb \
	COUNTERS_TOUCHED=$(COUNTERS_LAYOUT_RESULTS)/counters_4_resize_touched.txt COUNTERS_ROUTER_HOOKS=$(CURDIR)/$(SPARE_ROUTER_HOOKS) \
	COUNTERS_DRC=$(COUNTERS_LAYOUT_REPORTS)/counters_5_route_drc.rpt COUNTERS_DRC_CHECK=$(COUNTERS_LAYOUT_REPORTS)/counters_5_check_drc.rpt \
	COUNTERS_OUT=$@ COUNTERS_OUT_DEF=$(COUNTERS_LAYOUT_RESULTS)/counters_5_route.def $(ECO_ROUTE_ENV) \
	$(COUNTERS_LAYOUT_RUN) eco/counters_route.tcl > $(COUNTERS_LAYOUT_RESULTS)/counters_5_route.log 2>&1 \
	  || { rm -f $@; tail -20 $(COUNTERS_LAYOUT_RESULTS)/counters_5_route.log; exit 1; }
	@grep "^route:" $(COUNTERS_LAYOUT_RESULTS)/counters_5_route.log

counters-route: $(COUNTERS_LAYOUT_RESULTS)/counters_5_route.odb

# The routed repair round of the kit-update ECO, in functional mode and then in shift mode,
# each followed by fill.
COUNTERS_LAYOUT_REPAIR_ENV = ECO_SCRIPTS=$(CURDIR)/eco ECO_BANNED=$(ECO_KIT)/banned_cells.txt \
	COUNTERS_NEW_CELLS=$(COUNTERS_LAYOUT_RESULTS)/counters_4_resize_cells.tsv COUNTERS_REPAIR_START=$(COUNTERS_LAYOUT_REPAIR_START) \
	ECO_SLOW_LIBS="$(CORNER_LIBS_slow)" ECO_FAST_LIBS="$(CORNER_LIBS_fast)" ECO_RC=$(ECO_KIT)/setRC.tcl \
	ECO_RCX=$(ECO_KIT)/rcx_patterns.rules ECO_REPORTS=$(COUNTERS_LAYOUT_REPORTS) ECO_SETUP_MARGIN=$(COUNTERS_LAYOUT_SETUP_MARGIN) \
	ECO_HOLD_MARGIN=$(COUNTERS_LAYOUT_HOLD_MARGIN) ECO_REPAIR_HOOK=$(ECO_REPAIR_HOOK) $(ECO_ROUTE_ENV)

$(COUNTERS_LAYOUT_RESULTS)/counters_repair.inputs: $(COUNTERS_LAYOUT_RESULTS)/counters_5_route.odb

$(COUNTERS_LAYOUT_RESULTS)/counters_6_repair.odb: $(COUNTERS_LAYOUT_RESULTS)/counters_repair.inputs | flow-tool
	$(COUNTERS_LAYOUT_REPAIR_ENV) ECO_START=$(COUNTERS_LAYOUT_RESULTS)/counters_5_route.odb ECO_SDC=constraints/func.sdc \
	ECO_REPAIRED=$(COUNTERS_LAYOUT_RESULTS)/counters_6_repaired_func.odb ECO_OUT=$(COUNTERS_LAYOUT_RESULTS)/counters_6_repair_func.odb \
	$(COUNTERS_LAYOUT_RUN) eco/counters_repair.tcl > $(COUNTERS_LAYOUT_RESULTS)/counters_6_repair_func.log 2>&1 \
	  || { tail -20 $(COUNTERS_LAYOUT_RESULTS)/counters_6_repair_func.log; exit 1; }
	@grep -E "^repair|RCX-091[01]" $(COUNTERS_LAYOUT_RESULTS)/counters_6_repair_func.log
	$(COUNTERS_LAYOUT_REPAIR_ENV) ECO_START=$(COUNTERS_LAYOUT_RESULTS)/counters_6_repair_func.odb ECO_SDC=constraints/shift.sdc \
	ECO_REPAIRED=$(COUNTERS_LAYOUT_RESULTS)/counters_6_repaired_shift.odb ECO_OUT=$@ \
	$(COUNTERS_LAYOUT_RUN) eco/counters_repair.tcl > $(COUNTERS_LAYOUT_RESULTS)/counters_6_repair_shift.log 2>&1 \
	  || { rm -f $@; tail -20 $(COUNTERS_LAYOUT_RESULTS)/counters_6_repair_shift.log; exit 1; }
	@grep -E "^repair|RCX-091[01]" $(COUNTERS_LAYOUT_RESULTS)/counters_6_repair_shift.log

counters-repair: $(COUNTERS_LAYOUT_RESULTS)/counters_6_repair.odb

$(COUNTERS_LAYOUT_RESULTS)/counters_final.inputs: $(COUNTERS_LAYOUT_RESULTS)/counters_6_repair.odb

# final database, netlist and DEF, then the GDS merge
$(COUNTERS_LAYOUT_RESULTS)/6_final.def: $(COUNTERS_LAYOUT_RESULTS)/counters_final.inputs | flow-tool
	ECO_START=$(COUNTERS_LAYOUT_RESULTS)/counters_6_repair.odb ECO_RESULTS=$(COUNTERS_LAYOUT_RESULTS) \
	$(COUNTERS_LAYOUT_RUN) eco/final.tcl > $(COUNTERS_LAYOUT_RESULTS)/counters_7_final.log 2>&1 \
	  || { tail -20 $(COUNTERS_LAYOUT_RESULTS)/counters_7_final.log; exit 1; }
	cp constraints/func.sdc $(COUNTERS_LAYOUT_RESULTS)/6_final.sdc

$(COUNTERS_LAYOUT_RESULTS)/6_final.gds: $(COUNTERS_LAYOUT_RESULTS)/6_final.def $(FLOW_STREAM_TECH) scripts/gds_time.py
	rm -f $@
	mkdir -p $(FLOW_BUILD)/logs/asap7/cdef_search/$(COUNTERS_LAYOUT_VARIANT)
	$(FLOW_MAKE) FLOW_VARIANT=$(COUNTERS_LAYOUT_VARIANT) do-gds
	$(GDS_FIXED_TIME) $@

counters-final: $(COUNTERS_LAYOUT_RESULTS)/6_final.def

# cells added, start cells removed, moved or resized, and nets routed anew, against the start
$(COUNTERS_LAYOUT_BUILD)/start_survey.tsv: $(COUNTERS_LAYOUT_START) eco/counters_figures.tcl | flow-tool
	@mkdir -p $(@D)
	@COUNTERS_SCRIPTS=$(CURDIR)/eco COUNTERS_DESIGN=$(COUNTERS_LAYOUT_START) COUNTERS_SURVEY=$@ \
	$(COUNTERS_LAYOUT_RUN) eco/counters_figures.tcl > $(COUNTERS_LAYOUT_BUILD)/start_survey.log 2>&1 \
	  || { rm -f $@; tail -20 $(COUNTERS_LAYOUT_BUILD)/start_survey.log; exit 1; }

$(COUNTERS_LAYOUT_REPORTS)/counters_figures.txt: $(COUNTERS_LAYOUT_RESULTS)/6_final.def $(COUNTERS_LAYOUT_BUILD)/start_survey.tsv \
		eco/counters_figures.tcl | flow-tool
	@COUNTERS_SCRIPTS=$(CURDIR)/eco COUNTERS_DESIGN=$(COUNTERS_LAYOUT_RESULTS)/6_final.odb \
	COUNTERS_SURVEY=$(COUNTERS_LAYOUT_REPORTS)/counters_survey.tsv COUNTERS_BASE=$(COUNTERS_LAYOUT_BUILD)/start_survey.tsv \
	COUNTERS_CELLS=$(COUNTERS_LAYOUT_RESULTS)/counters_4_resize_cells.tsv COUNTERS_OUT=$@ \
	$(COUNTERS_LAYOUT_RUN) eco/counters_figures.tcl > $(COUNTERS_LAYOUT_REPORTS)/counters_figures.log 2>&1 \
	  || { rm -f $@; tail -20 $(COUNTERS_LAYOUT_REPORTS)/counters_figures.log; exit 1; }

counters-figures: $(COUNTERS_LAYOUT_REPORTS)/counters_figures.txt
	@cat $<

counters: $(COUNTERS_LAYOUT_RESULTS)/6_final.gds $(COUNTERS_LAYOUT_REPORTS)/counters_figures.txt
	@cat $(COUNTERS_LAYOUT_REPORTS)/counters_figures.txt
	@cd $(COUNTERS_LAYOUT_RESULTS) && sha256sum 6_final.def

# Both modes at SS, FF and TT on the updated extraction, three sessions of one thread at a
# time.
counters-timing: $(COUNTERS_LAYOUT_RESULTS)/6_final.def eco/timing.tcl | flow-tool
	@status=0; \
	$(foreach mode,func shift,$(foreach corner,$(ECO_TIMING_CORNERS), \
	ECO_LIBS="$(call eco_corner_libs,$(corner))" ECO_DESIGN=$(COUNTERS_LAYOUT_RESULTS)/6_final.odb \
	ECO_RC=$(ECO_KIT)/setRC.tcl ECO_RCX=$(ECO_KIT)/rcx_patterns.rules ECO_MODE=$(mode) ECO_CORNER=$(corner) \
	ECO_LABEL=$(COUNTERS_LAYOUT_VARIANT) ECO_REPORTS=$(COUNTERS_LAYOUT_REPORTS) ECO_SDC=constraints/$(mode).sdc \
	$(PNR) -no_init -threads 1 -exit eco/timing.tcl \
	  > $(COUNTERS_LAYOUT_REPORTS)/$(COUNTERS_LAYOUT_VARIANT)_$(mode)_$(corner).log 2>&1 & ) wait; ) \
	for report in $(foreach mode,func shift,$(foreach corner,$(ECO_TIMING_CORNERS),$(COUNTERS_LAYOUT_REPORTS)/$(COUNTERS_LAYOUT_VARIANT)_$(mode)_$(corner))); do \
	  grep -q ' wire: ' $$report.txt 2>/dev/null || { echo "$$report: stopped"; tail -3 $$report.log; status=1; }; \
	  grep -v '^  ' $$report.txt 2>/dev/null; \
	done; \
	exit $$status

# the final layout with the change's cells, buffers of the clock stage and of the resize stage
# among them, marked over the start's
COUNTERS_LAYOUT_FINAL_PICTURE = $(COUNTERS_LAYOUT_REPORTS)/counters-layout.png

$(COUNTERS_LAYOUT_FINAL_PICTURE): $(COUNTERS_LAYOUT_RESULTS)/6_final.def eco/counters_picture.tcl | flow-tool
	COUNTERS_SCRIPTS=$(CURDIR)/eco COUNTERS_DESIGN=$(COUNTERS_LAYOUT_RESULTS)/6_final.odb \
	COUNTERS_CELLS=$(COUNTERS_LAYOUT_RESULTS)/counters_4_resize_cells.tsv \
	COUNTERS_MOVED=$(COUNTERS_LAYOUT_RESULTS)/counters_2_moved.txt COUNTERS_PICTURE=$@ \
	COUNTERS_PICTURE_ZOOM=$(COUNTERS_LAYOUT_REPORTS)/counters-layout-zoom.png \
	$(COUNTERS_LAYOUT_RUN) eco/counters_picture.tcl > $(COUNTERS_LAYOUT_REPORTS)/counters_layout_picture.log 2>&1 \
	  || { rm -f $@; tail -20 $(COUNTERS_LAYOUT_REPORTS)/counters_layout_picture.log; exit 1; }
	@grep "^picture:" $(COUNTERS_LAYOUT_REPORTS)/counters_layout_picture.log

counters-layout-picture: $(COUNTERS_LAYOUT_FINAL_PICTURE)
