# Metal-only functional change on the spare-cell database: header bit 45 of the result stream
# tells whether the core copied the pending register set at the start of that superblock. The
# frozen RTL, model and testbench stay as they are; the change is a set of patches applied to
# copies in the build folder, synthesized with the frozen design's own script and settings.
METAL_BUILD = $(BUILD)/metal
METAL_SOURCES = $(METAL_BUILD)/src
METAL_SYNTH = $(METAL_BUILD)/synth
METAL_PATCHES = eco/metal/rtl.patch eco/metal/model.patch eco/metal/tb.patch
METAL_DESIGN_JSON = eco/metal/design.json
METAL_RTL_FILES = $(addprefix $(METAL_SOURCES)/rtl/,$(notdir $(RTL_FILES)))
METAL_CONFIG = signoff/$(TOP)_metal.toml

.PHONY: metal-sources metal-synth metal-equiv metal-added

# patched copies of the RTL, the model and the testbench
METAL_ORIGINALS = $(RTL_FILES) $(wildcard model/*.sv) $(wildcard tb/*.sv tb/*.svh)

$(METAL_BUILD)/sources.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(METAL_ORIGINALS) $(METAL_PATCHES) > $@.new || { rm -f $@.new; exit 1; }
	@cmp -s $@.new $@ && rm $@.new || { echo "metal sources: inputs changed"; mv $@.new $@; }

$(METAL_SOURCES)/patched: $(METAL_BUILD)/sources.inputs
	rm -rf $(METAL_SOURCES)
	mkdir -p $(METAL_SOURCES)/rtl $(METAL_SOURCES)/model $(METAL_SOURCES)/tb
	cp $(RTL_FILES) $(METAL_SOURCES)/rtl/
	cp model/*.sv $(METAL_SOURCES)/model/
	cp tb/*.sv tb/*.svh $(METAL_SOURCES)/tb/
	for patch in $(METAL_PATCHES); do patch -s -p1 -d $(METAL_SOURCES) < $$patch || exit 1; done
	touch $@

metal-sources: $(METAL_SOURCES)/patched

# synthesis of the patched RTL with the frozen design's script, constraints and LANES
$(METAL_SYNTH)/$(TOP).v: $(METAL_SOURCES)/patched constraints/func.sdc $(SYNTH_DEPS) $(SYNTH_OUT)/lanes.txt
	@mkdir -p $(@D)
	@echo "synthesis of the patched $(TOP), log in $(@D)/synth.log"
	@$(SYNTH) out=$(@D) sdc=constraints/func.sdc libs='$(SLOW_LIBS)' \
		rtl='$(METAL_RTL_FILES)' lanes=$(LANES) > $(@D)/synth.log 2>&1 \
		|| (tail -20 $(@D)/synth.log; exit 1)
	@cat $(@D)/counts.txt

metal-synth: $(METAL_SYNTH)/$(TOP).v

# the patched netlist against the patched RTL
metal-equiv: $(METAL_SYNTH)/$(TOP).v $(EQUIV_DEPS)
	@echo "equivalence of $< to the patched RTL, log in $(METAL_SYNTH)/equiv/"
	@$(EQUIV) out=$(METAL_SYNTH) netlist=$< libs='$(SLOW_LIBS)' rtl='$(METAL_RTL_FILES)' lanes=$(LANES)

# registers that the patched netlist adds to the frozen one, and those it drops
metal-added: $(METAL_SYNTH)/$(TOP).v $(SYNTH_OUT)/$(TOP).v
	@grep -oE '^ +(DFF|SDF|DLL|DHL)[A-Za-z0-9_]+ +[^ ]+' $(SYNTH_OUT)/$(TOP).v | awk '{ print $$2 }' | sort \
	  > $(METAL_SYNTH)/frozen.registers
	@grep -oE '^ +(DFF|SDF|DLL|DHL)[A-Za-z0-9_]+ +[^ ]+' $< | awk '{ print $$2 }' | sort > $(METAL_SYNTH)/patched.registers
	@echo "registers added:"; comm -13 $(METAL_SYNTH)/frozen.registers $(METAL_SYNTH)/patched.registers
	@echo "registers removed:"; comm -23 $(METAL_SYNTH)/frozen.registers $(METAL_SYNTH)/patched.registers
	@paste $(SYNTH_OUT)/counts.txt $(METAL_SYNTH)/counts.txt | awk '{ printf "%-16s %10s %10s\n", $$1, $$2, $$4 }'

# The change on the spare-cell database, in stages that each read the stage before: spare cells
# connected by the change table, the touched nets routed with every other wire held, the routes
# spliced into the connected DEF, then the wiring and marker checks and the final files. No
# cell is added, moved, resized or removed, and the fill stays as it is.
METAL_RESULTS = $(FLOW_BUILD)/results/asap7/cdef_search/metal
METAL_REPORTS = $(FLOW_BUILD)/reports/asap7/cdef_search/metal
METAL_START = $(SPARE_RESULTS)/6_final.odb
METAL_START_DEF = $(SPARE_RESULTS)/6_final.def
METAL_THREADS ?= 8
METAL_RUN = $(PNR) -no_init -threads $(METAL_THREADS) -exit
METAL_CHANGE = eco/metal/change.tsv

# Touched nets are routed again in full on M2 to M4, the layers that they used before, so
# that M5 and up and V4 and up keep every shape.
METAL_TOP_LEVEL = 4
METAL_LAYERS = M2-M4

# A scan link that starts on a leaf other than the new flop's costs this many um more, for the
# skew that the short path from its flop's output then meets.
METAL_SKEW_PENALTY = 20

.PHONY: metal metal-timing metal-paths metal-picture metal-checks signoff-metal

METAL_INPUTS_connect = $(METAL_START) $(METAL_CHANGE) eco/wires.tcl eco/metal.tcl
METAL_LINES_connect = echo 'METAL_TOP_LEVEL=$(METAL_TOP_LEVEL) METAL_SKEW_PENALTY=$(METAL_SKEW_PENALTY)'
METAL_INPUTS_route = $(METAL_RESULTS)/metal_1_connect.def $(METAL_RESULTS)/touched_nets.txt eco/wires.tcl \
	eco/metal_route.tcl $(ECO_ROUTE_FINISH) $(SPARE_ROUTER_HOOKS)
METAL_LINES_route = echo 'METAL_LAYERS=$(METAL_LAYERS)'
METAL_INPUTS_splice = $(METAL_RESULTS)/metal_1_connect.def $(METAL_RESULTS)/metal_2_route.def \
	$(METAL_RESULTS)/touched_nets.txt eco/metal_splice.py eco/spare_splice.py
METAL_LINES_splice = echo 'METAL_TOP_LEVEL=$(METAL_TOP_LEVEL)'
METAL_INPUTS_check = $(METAL_RESULTS)/metal_3_splice.def $(SPARE_RESULTS)/layer_rc.tcl eco/metal_check.tcl \
	$(SPARE_ROUTER_HOOKS)
METAL_INPUTS_final = $(METAL_RESULTS)/metal_4_check.odb eco/final.tcl

$(METAL_RESULTS)/metal_%.inputs: FORCE
	@mkdir -p $(@D) $(METAL_REPORTS)
	@{ sha256sum $(METAL_INPUTS_$*) && $(or $(METAL_LINES_$*),true); } > $@.new || { rm -f $@.new; exit 1; }
	@cmp -s $@.new $@ && rm $@.new || { echo "metal $*: inputs changed"; mv $@.new $@; }

$(METAL_RESULTS)/metal_connect.inputs: $(METAL_START_DEF)

# spare cells connected, touched nets unrouted
$(METAL_RESULTS)/metal_1_connect.def $(METAL_RESULTS)/touched_nets.txt &: $(METAL_RESULTS)/metal_connect.inputs | flow-tool
	METAL_START=$(METAL_START) METAL_SCRIPTS=$(CURDIR)/eco METAL_CHANGE=$(METAL_CHANGE) \
	METAL_TOP_LEVEL=$(METAL_TOP_LEVEL) METAL_SKEW_PENALTY=$(METAL_SKEW_PENALTY) METAL_TOUCHED=$(METAL_RESULTS)/touched_nets.txt \
	METAL_CELLS=$(METAL_RESULTS)/metal_cells.tsv METAL_LINKS=$(METAL_RESULTS)/metal_links.tsv \
	METAL_OUT=$(METAL_RESULTS)/metal_1_connect.odb METAL_OUT_DEF=$(METAL_RESULTS)/metal_1_connect.def \
	$(METAL_RUN) eco/metal.tcl > $(METAL_RESULTS)/metal_1_connect.log 2>&1 \
	  || { rm -f $(METAL_RESULTS)/metal_1_connect.def; tail -20 $(METAL_RESULTS)/metal_1_connect.log; exit 1; }
	@grep "^metal:" $(METAL_RESULTS)/metal_1_connect.log

$(METAL_RESULTS)/metal_route.inputs: $(METAL_RESULTS)/metal_1_connect.def

# the touched nets' routes, with every other wire held
$(METAL_RESULTS)/metal_2_route.def: $(METAL_RESULTS)/metal_route.inputs | flow-tool
	METAL_LEFS="$(FLOW_LEFS)" METAL_SCRIPTS=$(CURDIR)/eco METAL_CONNECTED_DEF=$(METAL_RESULTS)/metal_1_connect.def \
	METAL_TOUCHED=$(METAL_RESULTS)/touched_nets.txt METAL_LAYERS=$(METAL_LAYERS) \
	METAL_DRC=$(METAL_REPORTS)/metal_2_route_drc.rpt METAL_ROUTE_FINISH=$(CURDIR)/$(ECO_ROUTE_FINISH) \
	METAL_ROUTER_HOOKS=$(CURDIR)/$(SPARE_ROUTER_HOOKS) METAL_ROUTED_DEF=$@ \
	$(METAL_RUN) eco/metal_route.tcl > $(METAL_RESULTS)/metal_2_route.log 2>&1 \
	  || { rm -f $@; tail -20 $(METAL_RESULTS)/metal_2_route.log; exit 1; }
	@grep "^metal route:" $(METAL_RESULTS)/metal_2_route.log

$(METAL_RESULTS)/metal_splice.inputs: $(METAL_RESULTS)/metal_2_route.def

$(METAL_RESULTS)/metal_3_splice.def: $(METAL_RESULTS)/metal_splice.inputs
	python3 eco/metal_splice.py --connected $(METAL_RESULTS)/metal_1_connect.def \
	  --routed $(METAL_RESULTS)/metal_2_route.def --touched $(METAL_RESULTS)/touched_nets.txt \
	  --top-level $(METAL_TOP_LEVEL) --out $@

$(METAL_RESULTS)/metal_check.inputs: $(METAL_RESULTS)/metal_3_splice.def

# supplies, then the wiring and marker checks
$(METAL_RESULTS)/metal_4_check.odb: $(METAL_RESULTS)/metal_check.inputs | flow-tool
	METAL_LEFS="$(FLOW_LEFS)" METAL_SPLICED_DEF=$(METAL_RESULTS)/metal_3_splice.def \
	METAL_DRC=$(METAL_REPORTS)/metal_4_check_drc.rpt METAL_ROUTER_HOOKS=$(CURDIR)/$(SPARE_ROUTER_HOOKS) \
	METAL_LAYER_RC=$(SPARE_RESULTS)/layer_rc.tcl METAL_OUT=$@ \
	$(METAL_RUN) eco/metal_check.tcl > $(METAL_RESULTS)/metal_4_check.log 2>&1 \
	  || { rm -f $@; tail -20 $(METAL_RESULTS)/metal_4_check.log; exit 1; }
	@grep "^metal check:" $(METAL_RESULTS)/metal_4_check.log

$(METAL_RESULTS)/metal_final.inputs: $(METAL_RESULTS)/metal_4_check.odb

# final database, netlist and DEF, then the GDS merge
$(METAL_RESULTS)/6_final.def: $(METAL_RESULTS)/metal_final.inputs | flow-tool
	ECO_START=$(METAL_RESULTS)/metal_4_check.odb ECO_RESULTS=$(METAL_RESULTS) \
	$(METAL_RUN) eco/final.tcl > $(METAL_RESULTS)/metal_5_final.log 2>&1 \
	  || { tail -20 $(METAL_RESULTS)/metal_5_final.log; exit 1; }
	cp constraints/func.sdc $(METAL_RESULTS)/6_final.sdc

$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_final.def $(FLOW_STREAM_TECH) scripts/gds_time.py
	rm -f $@
	mkdir -p $(FLOW_BUILD)/logs/asap7/cdef_search/metal
	$(FLOW_MAKE) FLOW_VARIANT=metal do-gds
	$(GDS_FIXED_TIME) $@

metal: $(METAL_RESULTS)/6_final.gds
	@cd $(METAL_RESULTS) && sha256sum 6_final.def

# both modes at SS, FF and TT on the updated extraction
metal-timing: $(METAL_RESULTS)/6_final.def eco/timing.tcl | flow-tool
	$(call eco_timing,$(METAL_RESULTS)/6_final.odb,metal)

# the new paths' slack at every corner in both modes, on the parasitics of metal-timing
$(METAL_RESULTS)/metal_flops.txt: $(METAL_RESULTS)/6_final.def
	awk -F'\t' '$$4 == "sdfh" { print $$2 }' $(METAL_RESULTS)/metal_cells.tsv > $@

metal-paths: $(METAL_RESULTS)/metal_flops.txt eco/metal_paths.tcl | flow-tool
	@status=0; \
	$(foreach mode,func shift,$(foreach corner,$(ECO_TIMING_CORNERS), \
	ECO_LIBS="$(call eco_corner_libs,$(corner))" ECO_DESIGN=$(METAL_RESULTS)/6_final.odb ECO_REPORTS=$(ECO_REPORTS) \
	ECO_MODE=$(mode) ECO_CORNER=$(corner) ECO_SDC=constraints/$(mode).sdc METAL_FLOPS=$(METAL_RESULTS)/metal_flops.txt \
	$(PNR) -no_init -threads 1 -exit eco/metal_paths.tcl > $(ECO_REPORTS)/metal_paths_$(mode)_$(corner).log 2>&1 \
	  || { tail -3 $(ECO_REPORTS)/metal_paths_$(mode)_$(corner).log; status=1; }; )) \
	cat $(foreach mode,func shift,$(foreach corner,$(ECO_TIMING_CORNERS),$(ECO_REPORTS)/metal_paths_$(mode)_$(corner).txt)); \
	exit $$status

# masks that the change re-cuts, against the spare-cell database; M5 and up must keep every shape
METAL_KEPT_LAYERS = M5,M6,M7,M8,M9,V4,V5,V6,V7,V8

metal-layers: $(METAL_RESULTS)/6_final.def eco/metal_layers.py eco/def_reader.py
	python3 eco/metal_layers.py --start $(METAL_START_DEF) --changed $(METAL_RESULTS)/6_final.def --keep $(METAL_KEPT_LAYERS)

metal-banned: eco/check_banned.py
	python3 eco/check_banned.py --banned $(ECO_KIT)/banned_cells.txt --def $(METAL_RESULTS)/6_final.def \
		--netlist $(METAL_RESULTS)/6_final.v

# The own checks: the change itself (check-metal), the layers it re-cuts, no banned cell, and
# the frozen design's clock, threshold, scan and reset checks on this database at the updated
# extraction. The clock check also sets each new flop's arrival beside its leaf's other
# registers'.
METAL_CHECKS = $(METAL_BUILD)/checks
METAL_CHECK_VARIABLES = CHECKS=$(METAL_CHECKS) CLOCK_DESIGN=$(METAL_RESULTS)/6_final.odb \
	VT_DESIGN=$(METAL_RESULTS)/6_final.odb SCAN_DESIGN=$(METAL_RESULTS)/6_final.odb \
	RESET_X_NETLIST=$(METAL_RESULTS)/6_final.v RESET_X_RTL='$(METAL_RTL_FILES)' CLOCK_RC=$(ECO_KIT)/setRC.tcl CLOCK_RCX=$(ECO_KIT)/rcx_patterns.rules \
	CLOCK_WATCH='$(METAL_FLOPS)' SCAN_JOINED='$(METAL_FLOPS)'
METAL_FLOPS = $(shell awk -F'\t' '$$4 == "sdfh" { print $$2 }' $(METAL_RESULTS)/metal_cells.tsv 2>/dev/null)
METAL_OWN_CHECKS = check-metal metal-equiv metal-layers metal-banned extra-bench-metal
METAL_FROZEN_CHECKS = $(addprefix metal-,$(FROZEN_OWN_CHECKS))

.PHONY: metal-layers metal-banned $(METAL_FROZEN_CHECKS)

$(METAL_FROZEN_CHECKS): FORCE
	@$(MAKE) --no-print-directory $(METAL_CHECK_VARIABLES) $(patsubst metal-%,%,$@)

metal-checks: $(METAL_RESULTS)/6_final.gds $(ECO_KIT)/setRC.tcl $(METAL_SOURCES)/patched
	@failed=""; \
	for check in $(METAL_OWN_CHECKS) $(METAL_FROZEN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "metal-change checks failed:$$failed"; exit 1; fi; \
	echo "metal-change checks passed"

signoff-metal: metal metal-checks
	$(SIGNOFF) run $(METAL_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$(TOP)_metal

# the used spare cells in yellow and the rerouted wires over the region of the change
metal-picture: $(METAL_RESULTS)/6_final.def scripts/metal_map.py eco/metal_layers.py
	python3 scripts/metal_map.py $< $(FLOW_PICTURES)/metal-change.png --cells $(METAL_RESULTS)/metal_cells.tsv \
	  --nets $(METAL_RESULTS)/touched_nets.txt
