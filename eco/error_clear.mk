# The error clear change: an ERROR clear acts at one clk edge only, the refinement turnaround
# assertion times the first window read, and the shift mode times scan_en. It is a metal-only
# change on spare cells of the hand-off (the metal-change database), of the 1.2 GHz grade and of
# the compact derivative, which carry the same RTL. The patches apply on top of the metal
# change's to copies in each build folder, and each database is changed in stages that read the
# stage before, as in the metal change.
ERROR_CLEAR_BUILD = $(BUILD)/error_clear
ERROR_CLEAR_SOURCES = $(ERROR_CLEAR_BUILD)/src
ERROR_CLEAR_SYNTH = $(ERROR_CLEAR_BUILD)/synth
ERROR_CLEAR_PATCHES = eco/error_clear/rtl.patch eco/error_clear/tb.patch
ERROR_CLEAR_RTL_FILES = $(addprefix $(ERROR_CLEAR_SOURCES)/rtl/,$(notdir $(RTL_FILES)))
ERROR_CLEAR_ORIGINALS = $(wildcard rtl/*.sv) $(wildcard model/*.sv) $(wildcard tb/*.sv tb/*.svh) $(METAL_PATCHES)

# the hand-off's settings; the grade and the derivative give their own below
ERROR_CLEAR_START_VARIANT ?= metal
ERROR_CLEAR_CHANGE ?= eco/error_clear/change.tsv
ERROR_CLEAR_REGISTERS = eco/error_clear/registers.tsv
ERROR_CLEAR_CONFIG ?= signoff/$(TOP)_error_clear.toml
ERROR_CLEAR_DESIGN_JSON ?= eco/error_clear/design.json
ERROR_CLEAR_SHIFT_SDC = constraints/error_clear/shift.sdc

.PHONY: error-clear-sources error-clear-synth error-clear-equiv error-clear-added

$(ERROR_CLEAR_BUILD)/sources.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ERROR_CLEAR_ORIGINALS) $(ERROR_CLEAR_PATCHES) > $@.new || { rm -f $@.new; exit 1; }
	@cmp -s $@.new $@ && rm $@.new || { echo "error clear sources: inputs changed"; mv $@.new $@; }

$(ERROR_CLEAR_SOURCES)/patched: $(ERROR_CLEAR_BUILD)/sources.inputs
	rm -rf $(ERROR_CLEAR_SOURCES)
	mkdir -p $(ERROR_CLEAR_SOURCES)/rtl $(ERROR_CLEAR_SOURCES)/model $(ERROR_CLEAR_SOURCES)/tb
	cp rtl/*.sv $(ERROR_CLEAR_SOURCES)/rtl/
	cp model/*.sv $(ERROR_CLEAR_SOURCES)/model/
	cp tb/*.sv tb/*.svh $(ERROR_CLEAR_SOURCES)/tb/
	for patch in $(METAL_PATCHES) $(ERROR_CLEAR_PATCHES); do patch -s -p1 -d $(ERROR_CLEAR_SOURCES) < $$patch || exit 1; done
	touch $@

error-clear-sources: $(ERROR_CLEAR_SOURCES)/patched

# Synthesis of the patched copy with the database's own synthesis settings, redone when the
# patched RTL's content changes, not when a testbench patch renews the copies.
$(ERROR_CLEAR_SYNTH)/synth.inputs: FORCE | $(ERROR_CLEAR_SOURCES)/patched
	@mkdir -p $(@D)
	@sha256sum $(ERROR_CLEAR_RTL_FILES) $(SYNTH_SDC) $(SYNTH_DEPS) > $@.new || { rm -f $@.new; exit 1; }
	@echo 'LANES=$(LANES) SYNTH_OPTIONS=$(SYNTH_OPTIONS)' >> $@.new
	@cmp -s $@.new $@ && rm $@.new || { echo "error clear synthesis: inputs changed"; mv $@.new $@; }

$(ERROR_CLEAR_SYNTH)/$(TOP).v: $(ERROR_CLEAR_SYNTH)/synth.inputs
	@echo "synthesis of the error clear copy, log in $(@D)/synth.log"
	@$(SYNTH) out=$(@D) sdc=$(SYNTH_SDC) libs='$(SLOW_LIBS)' rtl='$(ERROR_CLEAR_RTL_FILES)' lanes=$(LANES) \
		$(SYNTH_OPTIONS) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@cat $(@D)/counts.txt

error-clear-synth: $(ERROR_CLEAR_SYNTH)/$(TOP).v

error-clear-equiv: $(ERROR_CLEAR_SYNTH)/$(TOP).v $(EQUIV_DEPS)
	@echo "equivalence of $< to the error clear copy, log in $(ERROR_CLEAR_SYNTH)/equiv/"
	@$(EQUIV) out=$(ERROR_CLEAR_SYNTH) netlist=$< libs='$(SLOW_LIBS)' rtl='$(ERROR_CLEAR_RTL_FILES)' lanes=$(LANES)

# registers that the patched netlist adds to the database's own synthesis, and those it drops
error-clear-added: $(ERROR_CLEAR_SYNTH)/$(TOP).v $(SYNTH_OUT)/$(TOP).v
	@grep -oE '^ +(DFF|SDF|DLL|DHL|ICG)[A-Za-z0-9_]+ +[^ ]+' $(SYNTH_OUT)/$(TOP).v | awk '{ print $$2 }' | sort \
	  > $(ERROR_CLEAR_SYNTH)/start.registers
	@grep -oE '^ +(DFF|SDF|DLL|DHL|ICG)[A-Za-z0-9_]+ +[^ ]+' $< | awk '{ print $$2 }' | sort > $(ERROR_CLEAR_SYNTH)/patched.registers
	@echo "registers added:"; comm -13 $(ERROR_CLEAR_SYNTH)/start.registers $(ERROR_CLEAR_SYNTH)/patched.registers
	@echo "registers removed:"; comm -23 $(ERROR_CLEAR_SYNTH)/start.registers $(ERROR_CLEAR_SYNTH)/patched.registers

# The change on the start database: spare cells connected by the change table, the touched
# nets routed with every other wire held, the routes spliced in, then the wiring
# and marker checks and the final files. No cell is added, moved, resized or removed.
ERROR_CLEAR_RESULTS = $(FLOW_BUILD)/results/asap7/cdef_search/error_clear
ERROR_CLEAR_REPORTS = $(FLOW_BUILD)/reports/asap7/cdef_search/error_clear
ERROR_CLEAR_START_RESULTS = $(FLOW_BUILD)/results/asap7/cdef_search/$(ERROR_CLEAR_START_VARIANT)
ERROR_CLEAR_START = $(ERROR_CLEAR_START_RESULTS)/6_final.odb
ERROR_CLEAR_START_DEF = $(ERROR_CLEAR_START_RESULTS)/6_final.def
ERROR_CLEAR_THREADS ?= 4
ERROR_CLEAR_RUN = $(PNR) -no_init -threads $(ERROR_CLEAR_THREADS) -exit
# Touched nets are routed again in full on M2 to M6. The ERROR clear nets and the scan enable
# leaf of the hand-off reach M5 and M6, so those masks are cut again, and M7 and up and V6 and
# up keep every shape.
ERROR_CLEAR_TOP_LEVEL = 6
ERROR_CLEAR_LAYERS = M2-M6
ERROR_CLEAR_KEPT_LAYERS = M7,M8,M9,V6,V7,V8
ERROR_CLEAR_SKEW_PENALTY = 20

.PHONY: error-clear error-clear-timing error-clear-checks signoff-error-clear error-clear-layers error-clear-banned

ERROR_CLEAR_INPUTS_connect = $(ERROR_CLEAR_START) $(ERROR_CLEAR_CHANGE) eco/wires.tcl eco/error_clear.tcl
ERROR_CLEAR_LINES_connect = echo 'TOP_LEVEL=$(ERROR_CLEAR_TOP_LEVEL) SKEW_PENALTY=$(ERROR_CLEAR_SKEW_PENALTY)'
ERROR_CLEAR_INPUTS_route = $(ERROR_CLEAR_RESULTS)/clear_1_connect.def $(ERROR_CLEAR_RESULTS)/touched_nets.txt \
	eco/wires.tcl eco/metal_route.tcl $(ECO_ROUTE_FINISH) $(SPARE_ROUTER_HOOKS)
ERROR_CLEAR_LINES_route = echo 'LAYERS=$(ERROR_CLEAR_LAYERS)'
ERROR_CLEAR_INPUTS_splice = $(ERROR_CLEAR_RESULTS)/clear_1_connect.def $(ERROR_CLEAR_RESULTS)/clear_2_route.def \
	$(ERROR_CLEAR_RESULTS)/touched_nets.txt eco/metal_splice.py eco/spare_splice.py
ERROR_CLEAR_LINES_splice = echo 'TOP_LEVEL=$(ERROR_CLEAR_TOP_LEVEL)'
ERROR_CLEAR_INPUTS_check = $(ERROR_CLEAR_RESULTS)/clear_3_splice.def $(SPARE_RESULTS)/layer_rc.tcl eco/metal_check.tcl \
	$(SPARE_ROUTER_HOOKS)
ERROR_CLEAR_INPUTS_final = $(ERROR_CLEAR_RESULTS)/clear_4_check.odb eco/final.tcl $(FLOW_SDC)

$(ERROR_CLEAR_RESULTS)/clear_%.inputs: FORCE
	@mkdir -p $(@D) $(ERROR_CLEAR_REPORTS)
	@{ sha256sum $(ERROR_CLEAR_INPUTS_$*) && $(or $(ERROR_CLEAR_LINES_$*),true); } > $@.new || { rm -f $@.new; exit 1; }
	@cmp -s $@.new $@ && rm $@.new || { echo "error clear $*: inputs changed"; mv $@.new $@; }

$(ERROR_CLEAR_RESULTS)/clear_connect.inputs: $(ERROR_CLEAR_START_DEF)

# spare cells connected, touched nets unrouted
$(ERROR_CLEAR_RESULTS)/clear_1_connect.def $(ERROR_CLEAR_RESULTS)/touched_nets.txt &: $(ERROR_CLEAR_RESULTS)/clear_connect.inputs | flow-tool
	METAL_START=$(ERROR_CLEAR_START) METAL_SCRIPTS=$(CURDIR)/eco METAL_CHANGE=$(ERROR_CLEAR_CHANGE) \
	METAL_TOP_LEVEL=$(ERROR_CLEAR_TOP_LEVEL) METAL_SKEW_PENALTY=$(ERROR_CLEAR_SKEW_PENALTY) \
	METAL_TOUCHED=$(ERROR_CLEAR_RESULTS)/touched_nets.txt METAL_CELLS=$(ERROR_CLEAR_RESULTS)/clear_cells.tsv \
	METAL_LINKS=$(ERROR_CLEAR_RESULTS)/clear_links.tsv METAL_OUT=$(ERROR_CLEAR_RESULTS)/clear_1_connect.odb \
	METAL_OUT_DEF=$(ERROR_CLEAR_RESULTS)/clear_1_connect.def \
	$(ERROR_CLEAR_RUN) eco/error_clear.tcl > $(ERROR_CLEAR_RESULTS)/clear_1_connect.log 2>&1 \
	  || { rm -f $(ERROR_CLEAR_RESULTS)/clear_1_connect.def; tail -20 $(ERROR_CLEAR_RESULTS)/clear_1_connect.log; exit 1; }
	@grep "^error clear:" $(ERROR_CLEAR_RESULTS)/clear_1_connect.log

$(ERROR_CLEAR_RESULTS)/clear_route.inputs: $(ERROR_CLEAR_RESULTS)/clear_1_connect.def

# the touched nets' routes, with every other wire held
$(ERROR_CLEAR_RESULTS)/clear_2_route.def: $(ERROR_CLEAR_RESULTS)/clear_route.inputs | flow-tool
	METAL_LEFS="$(FLOW_LEFS)" METAL_SCRIPTS=$(CURDIR)/eco METAL_CONNECTED_DEF=$(ERROR_CLEAR_RESULTS)/clear_1_connect.def \
	METAL_TOUCHED=$(ERROR_CLEAR_RESULTS)/touched_nets.txt METAL_LAYERS=$(ERROR_CLEAR_LAYERS) \
	METAL_DRC=$(ERROR_CLEAR_REPORTS)/clear_2_route_drc.rpt METAL_ROUTE_FINISH=$(CURDIR)/$(ECO_ROUTE_FINISH) \
	METAL_ROUTER_HOOKS=$(CURDIR)/$(SPARE_ROUTER_HOOKS) METAL_ROUTED_DEF=$@ \
	$(ERROR_CLEAR_RUN) eco/metal_route.tcl > $(ERROR_CLEAR_RESULTS)/clear_2_route.log 2>&1 \
	  || { rm -f $@; tail -20 $(ERROR_CLEAR_RESULTS)/clear_2_route.log; exit 1; }
	@grep "^metal route:" $(ERROR_CLEAR_RESULTS)/clear_2_route.log

$(ERROR_CLEAR_RESULTS)/clear_splice.inputs: $(ERROR_CLEAR_RESULTS)/clear_2_route.def

$(ERROR_CLEAR_RESULTS)/clear_3_splice.def: $(ERROR_CLEAR_RESULTS)/clear_splice.inputs
	python3 eco/metal_splice.py --connected $(ERROR_CLEAR_RESULTS)/clear_1_connect.def \
	  --routed $(ERROR_CLEAR_RESULTS)/clear_2_route.def --touched $(ERROR_CLEAR_RESULTS)/touched_nets.txt \
	  --top-level $(ERROR_CLEAR_TOP_LEVEL) --out $@

$(ERROR_CLEAR_RESULTS)/clear_check.inputs: $(ERROR_CLEAR_RESULTS)/clear_3_splice.def

# supplies, then the wiring and marker checks
$(ERROR_CLEAR_RESULTS)/clear_4_check.odb: $(ERROR_CLEAR_RESULTS)/clear_check.inputs | flow-tool
	METAL_LEFS="$(FLOW_LEFS)" METAL_SPLICED_DEF=$(ERROR_CLEAR_RESULTS)/clear_3_splice.def \
	METAL_DRC=$(ERROR_CLEAR_REPORTS)/clear_4_check_drc.rpt METAL_ROUTER_HOOKS=$(CURDIR)/$(SPARE_ROUTER_HOOKS) \
	METAL_LAYER_RC=$(SPARE_RESULTS)/layer_rc.tcl METAL_OUT=$@ \
	$(ERROR_CLEAR_RUN) eco/metal_check.tcl > $(ERROR_CLEAR_RESULTS)/clear_4_check.log 2>&1 \
	  || { rm -f $@; tail -20 $(ERROR_CLEAR_RESULTS)/clear_4_check.log; exit 1; }
	@grep "^metal check:" $(ERROR_CLEAR_RESULTS)/clear_4_check.log

$(ERROR_CLEAR_RESULTS)/clear_final.inputs: $(ERROR_CLEAR_RESULTS)/clear_4_check.odb

# final database, netlist and DEF, then the GDS merge
$(ERROR_CLEAR_RESULTS)/6_final.def: $(ERROR_CLEAR_RESULTS)/clear_final.inputs | flow-tool
	ECO_START=$(ERROR_CLEAR_RESULTS)/clear_4_check.odb ECO_RESULTS=$(ERROR_CLEAR_RESULTS) \
	$(ERROR_CLEAR_RUN) eco/final.tcl > $(ERROR_CLEAR_RESULTS)/clear_5_final.log 2>&1 \
	  || { tail -20 $(ERROR_CLEAR_RESULTS)/clear_5_final.log; exit 1; }
	cp $(FLOW_SDC) $(ERROR_CLEAR_RESULTS)/6_final.sdc

$(ERROR_CLEAR_RESULTS)/6_final.gds: $(ERROR_CLEAR_RESULTS)/6_final.def $(FLOW_STREAM_TECH) scripts/gds_time.py
	rm -f $@
	mkdir -p $(FLOW_BUILD)/logs/asap7/cdef_search/error_clear
	$(FLOW_MAKE) FLOW_VARIANT=error_clear do-gds
	$(GDS_FIXED_TIME) $@

error-clear: $(ERROR_CLEAR_RESULTS)/6_final.gds
	@cd $(ERROR_CLEAR_RESULTS) && sha256sum 6_final.def

# both modes at SS, FF and TT on the updated extraction, the shift mode with scan_en timed
error-clear-timing: $(ERROR_CLEAR_RESULTS)/6_final.def eco/timing.tcl | flow-tool
	@mkdir -p $(ECO_REPORTS)
	@status=0; \
	$(foreach mode,func shift,$(foreach corner,$(ECO_TIMING_CORNERS), \
	ECO_LIBS="$(call eco_corner_libs,$(corner))" ECO_DESIGN=$(ERROR_CLEAR_RESULTS)/6_final.odb \
	ECO_RC=$(ECO_KIT)/setRC.tcl ECO_RCX=$(ECO_KIT)/rcx_patterns.rules ECO_MODE=$(mode) ECO_CORNER=$(corner) \
	ECO_LABEL=error_clear ECO_REPORTS=$(ECO_REPORTS) ECO_SDC=$(if $(filter func,$(mode)),$(FLOW_SDC),$(ERROR_CLEAR_SHIFT_SDC)) \
	$(PNR) -no_init -threads 1 -exit eco/timing.tcl > $(ECO_REPORTS)/error_clear_$(mode)_$(corner).log 2>&1 & )) \
	wait; \
	for report in $(foreach mode,func shift,$(foreach corner,$(ECO_TIMING_CORNERS),$(ECO_REPORTS)/error_clear_$(mode)_$(corner))); do \
	  grep -q ' wire: ' $$report.txt 2>/dev/null || { echo "$$report: stopped"; tail -3 $$report.log; status=1; }; \
	done; \
	cat $(foreach mode,func shift,$(foreach corner,$(ECO_TIMING_CORNERS),$(ECO_REPORTS)/error_clear_$(mode)_$(corner).txt)) \
		| grep -v '^  '; \
	exit $$status

# masks that the change re-cuts, against the start database
error-clear-layers: $(ERROR_CLEAR_RESULTS)/6_final.def eco/metal_layers.py eco/def_reader.py
	python3 eco/metal_layers.py --start $(ERROR_CLEAR_START_DEF) --changed $(ERROR_CLEAR_RESULTS)/6_final.def \
		--keep $(ERROR_CLEAR_KEPT_LAYERS)

error-clear-banned: eco/check_banned.py
	python3 eco/check_banned.py --banned $(ECO_KIT)/banned_cells.txt --def $(ERROR_CLEAR_RESULTS)/6_final.def \
		--netlist $(ERROR_CLEAR_RESULTS)/6_final.v

# The spare cells that the change uses carry the patched netlist's next states, the new flops
# sit on the core clock and in scan chains, and nothing else moved. In the hand-off the change
# is checked together with the metal change before it, against the spare-cell database that
# both start from, so that every used spare cell is accounted for.
ERROR_CLEAR_EARLIER_CHANGE ?= eco/metal/change.tsv
ERROR_CLEAR_EARLIER_REGISTERS ?= eco/metal/registers.tsv
ERROR_CLEAR_EARLIER_CELLS ?= $(METAL_RESULTS)/metal_cells.tsv
ERROR_CLEAR_TABLES = $(ERROR_CLEAR_BUILD)/tables
merge_tables = awk 'FNR == 1 { file++ } file > 1 && /^cell\t/ { next } { print }' $(1) > $(2)

ERROR_CLEAR_CHECK_RUN = python3 eco/check_metal.py --start $(SPARE_RESULTS)/6_final.def \
	--reference $(ERROR_CLEAR_SYNTH)/$(TOP).v --change $(ERROR_CLEAR_TABLES)/change.tsv \
	--registers $(ERROR_CLEAR_TABLES)/registers.tsv --cells $(ERROR_CLEAR_TABLES)/cells.tsv $(METAL_CHECK_LIBS) \
	$(foreach bit,0 1 2,--compare 'u_sched.st_error[$(bit)]$$_DFF_P_')

.PHONY: error-clear-tables

error-clear-tables: $(ERROR_CLEAR_CHANGE) $(ERROR_CLEAR_REGISTERS) $(ERROR_CLEAR_EARLIER_CHANGE) $(ERROR_CLEAR_EARLIER_REGISTERS)
	@mkdir -p $(ERROR_CLEAR_TABLES)
	@$(call merge_tables,$(ERROR_CLEAR_EARLIER_CHANGE) $(ERROR_CLEAR_CHANGE),$(ERROR_CLEAR_TABLES)/change.tsv)
	@$(call merge_tables,$(ERROR_CLEAR_EARLIER_REGISTERS) $(ERROR_CLEAR_REGISTERS),$(ERROR_CLEAR_TABLES)/registers.tsv)
	@$(call merge_tables,$(ERROR_CLEAR_EARLIER_CELLS) $(ERROR_CLEAR_RESULTS)/clear_cells.tsv,$(ERROR_CLEAR_TABLES)/cells.tsv)

.PHONY: error-clear-check error-clear-check-faults

error-clear-check: eco/check_metal.py eco/check_spare.py eco/def_reader.py error-clear-tables $(ERROR_CLEAR_SYNTH)/$(TOP).v
	$(ERROR_CLEAR_CHECK_RUN) --metal $(ERROR_CLEAR_RESULTS)/6_final.def

# each bad input and the check that must fail on it, as for the metal change
ERROR_CLEAR_FAULTS = $(ERROR_CLEAR_BUILD)/faults
ERROR_CLEAR_FAULT_CHECKS = untied:ties clock:clock chain:chain moved:start

error-clear-fault-%:
	$(FAULT_GUARD)
	$(METAL_FAULT_RUN) --metal $(ERROR_CLEAR_RESULTS)/6_final.def --kind $*

# the same bad inputs planted in scratch copies, each removed once checked
error-clear-check-faults: eco/check_metal.py eco/check_spare.py eco/def_reader.py tests/own/metal_faults.py \
	error-clear-tables
	@test -f $(ERROR_CLEAR_RESULTS)/6_final.def || { echo "no $(ERROR_CLEAR_RESULTS)/6_final.def to damage"; exit 1; }
	@mkdir -p $(ERROR_CLEAR_FAULTS)
	@failed=""; \
	for pair in $(ERROR_CLEAR_FAULT_CHECKS); do \
		kind=$${pair%%:*}; check=$${pair##*:}; copy=$(ERROR_CLEAR_FAULTS)/$$kind.def; \
		cp $(ERROR_CLEAR_RESULTS)/6_final.def $$copy; \
		if ! $(METAL_FAULT_RUN) --metal $$copy --kind $$kind; then \
			failed="$$failed $$kind"; rm -f $$copy; continue; \
		fi; \
		$(ERROR_CLEAR_CHECK_RUN) --metal $$copy > $(ERROR_CLEAR_FAULTS)/$$kind.log; status=$$?; rm -f $$copy; \
		grep ': FAIL' $(ERROR_CLEAR_FAULTS)/$$kind.log; \
		if [ $$status -ne 0 ] && grep -q "^check-metal $$check: FAIL" $(ERROR_CLEAR_FAULTS)/$$kind.log; then \
			echo "the change check failed its $$check check on the $$kind fault, as it must"; \
		else \
			echo "the change check missed the $$kind fault in its $$check check"; failed="$$failed $$kind"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "error clear faults missed:$$failed"; exit 1; fi; \
	echo "the change check caught every fault"

# The own checks: the change itself, the layers it re-cuts, no banned cell, the patched
# copy's synthesis against its RTL, and the frozen design's clock, threshold, scan and reset
# checks on this database at the updated extraction.
ERROR_CLEAR_CHECKS = $(ERROR_CLEAR_BUILD)/checks
# the flops that the change and any metal change before it put into the chains
ERROR_CLEAR_FLOPS = $(shell awk -F'\t' '$$4 == "sdfh" { print $$2 }' $(ERROR_CLEAR_EARLIER_CELLS) \
	$(ERROR_CLEAR_RESULTS)/clear_cells.tsv 2>/dev/null)
ERROR_CLEAR_CHECK_VARIABLES = CHECKS=$(ERROR_CLEAR_CHECKS) CLOCK_DESIGN=$(ERROR_CLEAR_RESULTS)/6_final.odb \
	VT_DESIGN=$(ERROR_CLEAR_RESULTS)/6_final.odb SCAN_DESIGN=$(ERROR_CLEAR_RESULTS)/6_final.odb \
	RESET_X_NETLIST=$(ERROR_CLEAR_RESULTS)/6_final.v RESET_X_RTL='$(ERROR_CLEAR_RTL_FILES)' \
	CLOCK_RC=$(ECO_KIT)/setRC.tcl CLOCK_RCX=$(ECO_KIT)/rcx_patterns.rules \
	CLOCK_WATCH='$(ERROR_CLEAR_FLOPS)' SCAN_JOINED='$(ERROR_CLEAR_FLOPS)'
ERROR_CLEAR_OWN_CHECKS = error-clear-check error-clear-equiv error-clear-layers error-clear-banned
ERROR_CLEAR_FROZEN_CHECKS = $(addprefix error-clear-,$(FROZEN_OWN_CHECKS))

.PHONY: $(ERROR_CLEAR_FROZEN_CHECKS)

$(ERROR_CLEAR_FROZEN_CHECKS): FORCE
	@$(MAKE) --no-print-directory $(ERROR_CLEAR_CHECK_VARIABLES) $(patsubst error-clear-%,%,$@)

error-clear-checks: $(ERROR_CLEAR_RESULTS)/6_final.gds $(ERROR_CLEAR_SOURCES)/patched
	@failed=""; \
	for check in $(ERROR_CLEAR_OWN_CHECKS) $(ERROR_CLEAR_FROZEN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "error clear checks failed:$$failed"; exit 1; fi; \
	echo "error clear checks passed"

signoff-error-clear: error-clear error-clear-checks
	$(SIGNOFF) run $(ERROR_CLEAR_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$(notdir $(basename $(ERROR_CLEAR_CONFIG)))

# The grade and the derivative: the same targets in their build folders, with their spare-cell
# databases as the start and their own change tables.
ERROR_CLEAR_FIRST = ERROR_CLEAR_START_VARIANT=spare ERROR_CLEAR_EARLIER_CHANGE= ERROR_CLEAR_EARLIER_REGISTERS= \
	ERROR_CLEAR_EARLIER_CELLS=
ERROR_CLEAR_FAST = $(ERROR_CLEAR_FIRST) ERROR_CLEAR_CHANGE=eco/error_clear/change_fast.tsv \
	ERROR_CLEAR_CONFIG=signoff/$(TOP)_fast_error_clear.toml ERROR_CLEAR_DESIGN_JSON=eco/error_clear/design_fast.json
ERROR_CLEAR_COMPACT = $(ERROR_CLEAR_FIRST) ERROR_CLEAR_CHANGE=eco/error_clear/change_compact.tsv \
	ERROR_CLEAR_CONFIG=signoff/$(TOP)_compact_error_clear.toml ERROR_CLEAR_DESIGN_JSON=eco/error_clear/design_compact.json

.PHONY: fast-error-clear compact-error-clear

fast-error-clear: $(FAST_SOURCES)/patched $(FAST_PLATFORM)/setRC.tcl
	+$(FAST_MAKE) $(ERROR_CLEAR_FAST) error-clear

fast-error-clear-%: $(FAST_SOURCES)/patched $(FAST_PLATFORM)/setRC.tcl
	+$(FAST_MAKE) $(ERROR_CLEAR_FAST) error-clear-$*

compact-error-clear: $(COMPACT_SOURCES)/patched $(COMPACT_PLATFORM)/setRC.tcl
	+$(COMPACT_MAKE) $(ERROR_CLEAR_COMPACT) error-clear

compact-error-clear-%: $(COMPACT_SOURCES)/patched $(COMPACT_PLATFORM)/setRC.tcl
	+$(COMPACT_MAKE) $(ERROR_CLEAR_COMPACT) error-clear-$*

# Hand-off views of the changed database, with the shift mode's SDC that times scan_en, and
# their reading back. In the grade's and the derivative's folders they are written by
# fast-error-clear-views and compact-error-clear-views.
ERROR_CLEAR_VIEWS = $(FLOW_BUILD)/views_error_clear

.PHONY: error-clear-views error-clear-check-views fast-error-clear-check-views compact-error-clear-check-views

error-clear-views: FLOW_SHIFT_SDC = $(CURDIR)/$(ERROR_CLEAR_SHIFT_SDC)
error-clear-views: flow/views.tcl flow/sdc_view.tcl $(FLOW_SDC) $(ERROR_CLEAR_SHIFT_SDC) | flow-tool
	$(call write_updated_views,$(ERROR_CLEAR_RESULTS),$(ERROR_CLEAR_VIEWS),$(abspath $(ERROR_CLEAR_BUILD))/views_source)

error-clear-check-views:
	+$(MAKE) --no-print-directory check-views VIEWS_DIR=$(ERROR_CLEAR_VIEWS) VIEWS_REFERENCE_shift=$(ERROR_CLEAR_SHIFT_SDC)

fast-error-clear-check-views:
	+$(MAKE) --no-print-directory check-views VIEWS_DIR=$(FAST_BUILD)/flow/views_error_clear \
		VIEWS_REFERENCE_func=constraints/fast/func.sdc VIEWS_REFERENCE_shift=$(ERROR_CLEAR_SHIFT_SDC)

compact-error-clear-check-views:
	+$(MAKE) --no-print-directory check-views VIEWS_DIR=$(COMPACT_BUILD)/flow/views_error_clear \
		VIEWS_CONFIG="flow/config.mk compact/config.mk" VIEWS_REFERENCE_shift=$(ERROR_CLEAR_SHIFT_SDC)

# power at SS, TT and FF of the three changed databases, with the activity of their last
# sign-off runs
.PHONY: error-clear-power-corners

error-clear-power-corners: scripts/power_corners.py scripts/power_corners.tcl | flow-tool
	@status=0; \
	for database in $(TOP)_error_clear:constraints/func.sdc:$(TOP):$(FLOW_BUILD) \
	    $(TOP)_fast_error_clear:constraints/fast/func.sdc:$(TOP)_fast:$(CURDIR)/$(FAST_BUILD)/flow \
	    $(TOP)_compact_error_clear:constraints/func.sdc:$(TOP)_compact:$(CURDIR)/$(COMPACT_BUILD)/flow; do \
	  set -- $$(echo $$database | tr : ' '); name=$$1; sdc=$$2; limits=$$3; flow=$$4; \
	  python3 scripts/power_corners.py --pnr '$(POWER_RUN)' --tcl scripts/power_corners.tcl --sdc $$sdc \
	    --limits signoff/$$limits.limits.toml --out $(BUILD)/power_$$name \
	    --corner SS '$(CORNER_LIBS_slow)' --corner TT '$(CORNER_LIBS_typical)' --corner FF '$(CORNER_LIBS_fast)' \
	    --database $$name $$flow/results/asap7/cdef_search/error_clear/6_final.odb $(ECO_KIT)/setRC.tcl \
	    $(ECO_KIT)/rcx_patterns.rules $(SIGNOFF_OUT)/$$name/activity/activity.tcl $(SIGNOFF_OUT)/$$name/report.json \
	    || status=1; \
	done; \
	exit $$status

# the used spare cells in yellow and the rerouted wires over the region of the change
.PHONY: error-clear-picture

error-clear-picture: $(ERROR_CLEAR_RESULTS)/6_final.def scripts/metal_map.py eco/metal_layers.py
	python3 scripts/metal_map.py $< $(FLOW_PICTURES)/error-clear.png --cells $(ERROR_CLEAR_RESULTS)/clear_cells.tsv \
	  --nets $(ERROR_CLEAR_RESULTS)/touched_nets.txt

# The three changed databases' whole sign-off runs, then their power and views, as make signoff
# runs them; signoff-error-clear-all builds and checks the databases first.
ERROR_CLEAR_CONFIGS = $(TOP)_error_clear $(TOP)_fast_error_clear $(TOP)_compact_error_clear

.PHONY: error-clear-signoff-runs signoff-error-clear-all

error-clear-signoff-runs:
	@status=0; \
	for config in $(ERROR_CLEAR_CONFIGS); do \
	  $(SIGNOFF) run signoff/$$config.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$config || status=1; \
	done; \
	for step in error-clear-power-corners error-clear-views fast-error-clear-views compact-error-clear-views \
	    error-clear-check-views fast-error-clear-check-views compact-error-clear-check-views; do \
	  $(MAKE) --no-print-directory $$step || status=1; \
	done; \
	exit $$status

signoff-error-clear-all: error-clear error-clear-checks fast-error-clear fast-error-clear-checks compact-error-clear \
		compact-error-clear-checks
	+$(MAKE) --no-print-directory error-clear-signoff-runs

# The bench on the error clear copy, built as sign-off builds it but without optimization, which
# builds in about a minute where the optimized build takes twenty. The stream_errors run ends
# with the ERROR clear cases. Bad copies show that the bench fails on the RTL without the mend
# and on a refinement turnaround one cycle over six, and passes at six.
ERROR_CLEAR_BENCH = $(ERROR_CLEAR_BUILD)/bench
ERROR_CLEAR_BENCH_FLAGS = $(TB_FLAGS) -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
ERROR_CLEAR_BENCH_CELLS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
ERROR_CLEAR_BENCH_FILES = $(addprefix rtl/,$(notdir $(RTL_FILES))) model/cdef_model_pkg.sv tb/cdef_search_tb.sv

# $(1) the copy's folder, $(2) the run's name, $(3) its plusargs, $(4) pass or fail, $(5) the line
# that a failing run must print
define error_clear_bench
	@mkdir -p $(ERROR_CLEAR_BENCH)/$(2)
	@cd $(1) && $(VERILATOR) $(ERROR_CLEAR_BENCH_FLAGS) -Itb --Mdir $(CURDIR)/$(ERROR_CLEAR_BENCH)/$(2)/obj \
		--top-module cdef_search_tb -o bench $(CURDIR)/tb/extra/memories.sv $(ERROR_CLEAR_BENCH_FILES) \
		$(ERROR_CLEAR_BENCH_CELLS) > $(CURDIR)/$(ERROR_CLEAR_BENCH)/$(2)/build.log 2>&1 \
		|| { grep %Error $(ERROR_CLEAR_BENCH)/$(2)/build.log | head; echo "$(2): the bench was not built"; exit 1; }
	@timeout 300 $(ERROR_CLEAR_BENCH)/$(2)/obj/bench $(3) > $(ERROR_CLEAR_BENCH)/$(2)/run.log 2>&1; status=$$?; \
	if [ "$(4)" = pass ]; then \
	  if [ $$status -eq 0 ] && tail -5 $(ERROR_CLEAR_BENCH)/$(2)/run.log | grep -q '^BENCH PASS'; then \
	    echo "$(2): BENCH PASS, as it must"; \
	  else tail -5 $(ERROR_CLEAR_BENCH)/$(2)/run.log; echo "$(2): the bench did not pass"; exit 1; fi; \
	else \
	  if [ $$status -ne 0 ] && grep -q '$(5)' $(ERROR_CLEAR_BENCH)/$(2)/run.log; then \
	    grep -m3 '$(5)' $(ERROR_CLEAR_BENCH)/$(2)/run.log; echo "$(2): the bench failed, as it must"; \
	  else tail -5 $(ERROR_CLEAR_BENCH)/$(2)/run.log; echo "$(2): the bench did not fail with '$(5)'"; exit 1; fi; \
	fi
endef

.PHONY: error-clear-bench error-clear-bench-faults

error-clear-bench: $(ERROR_CLEAR_SOURCES)/patched
	$(call error_clear_bench,$(ERROR_CLEAR_SOURCES),stream_errors,+test=stream_errors,pass)
	$(call error_clear_bench,$(ERROR_CLEAR_SOURCES),workload,+test=workload,pass)

# the copy without the RTL mend, and copies whose refinement pick waits two and three cycles more
ERROR_CLEAR_FAULT_SOURCES = $(ERROR_CLEAR_BUILD)/fault_src
ERROR_CLEAR_PICK_WAIT = s/^  assign refine_issue = state == S_REFINE_PICK \&\& /  logic [2:0] pick_age;\n  always_ff @(posedge clk) pick_age <= state == S_REFINE_PICK ? pick_age + 3'd1 : 3'd0;\n  assign refine_issue = state == S_REFINE_PICK \&\& pick_age >= 3'dWAIT \&\& /

error-clear-bench-faults: $(ERROR_CLEAR_SOURCES)/patched
	rm -rf $(ERROR_CLEAR_FAULT_SOURCES)
	mkdir -p $(ERROR_CLEAR_FAULT_SOURCES)/unmended/rtl $(ERROR_CLEAR_FAULT_SOURCES)/unmended/model \
		$(ERROR_CLEAR_FAULT_SOURCES)/unmended/tb
	cp rtl/*.sv $(ERROR_CLEAR_FAULT_SOURCES)/unmended/rtl/
	cp model/*.sv $(ERROR_CLEAR_FAULT_SOURCES)/unmended/model/
	cp tb/*.sv tb/*.svh $(ERROR_CLEAR_FAULT_SOURCES)/unmended/tb/
	for patch in $(METAL_PATCHES) $(filter-out eco/error_clear/rtl.patch,$(ERROR_CLEAR_PATCHES)); do \
		patch -s -p1 -d $(ERROR_CLEAR_FAULT_SOURCES)/unmended < $$patch || exit 1; done
	! grep -q err_clear_seen $(ERROR_CLEAR_FAULT_SOURCES)/unmended/rtl/candidate_sched.sv
	for wait in 2 3; do \
		cp -r $(ERROR_CLEAR_SOURCES) $(ERROR_CLEAR_FAULT_SOURCES)/pick_wait_$$wait; \
		sed -i "$(subst WAIT,$$wait,$(ERROR_CLEAR_PICK_WAIT))" $(ERROR_CLEAR_FAULT_SOURCES)/pick_wait_$$wait/rtl/candidate_sched.sv; \
		grep -q "pick_age >= 3'd$$wait" $(ERROR_CLEAR_FAULT_SOURCES)/pick_wait_$$wait/rtl/candidate_sched.sv || exit 1; \
	done
	$(call error_clear_bench,$(ERROR_CLEAR_FAULT_SOURCES)/unmended,unmended,+test=stream_errors,fail,^BENCH FAIL stream_errors: ERROR)
	$(call error_clear_bench,$(ERROR_CLEAR_FAULT_SOURCES)/pick_wait_2,turnaround_6,+test=workload,pass)
	$(call error_clear_bench,$(ERROR_CLEAR_FAULT_SOURCES)/pick_wait_3,turnaround_7,+test=workload,fail,first window read of the next refinement pass not within six cycles)
