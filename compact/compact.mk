# The compact derivative: the current hand-off's function (the frozen RTL with the metal
# change's patches) at 1.1 GHz on the updated kit, laid out anew in a plain rectangular slot
# in a build folder of its own. Its stages run the project's own targets with its settings
# and its own outline, pin and memory scripts.
COMPACT_BUILD = $(BUILD)/compact
COMPACT_SOURCES = $(COMPACT_BUILD)/src
COMPACT_PATCHES = eco/metal/rtl.patch eco/metal/model.patch eco/metal/tb.patch
COMPACT_CONFIG = signoff/$(TOP)_compact.toml
COMPACT_ORIGINALS = $(wildcard rtl/*.sv) $(wildcard model/*.sv) $(wildcard tb/*.sv tb/*.svh)

# the updated kit, as for the grade: no xp33 cell, and its layer RC and extraction rules
COMPACT_BANNED = *xp33_ASAP7_75t_*
COMPACT_KIT = $(abspath $(ECO_KIT))
COMPACT_PLATFORM = $(abspath $(COMPACT_BUILD))/platform

$(COMPACT_PLATFORM)/setRC.tcl: $(ECO_KIT)/setRC.tcl $(ECO_KIT)/rcx_patterns.rules
	rm -rf $(COMPACT_PLATFORM)
	mkdir -p $(COMPACT_PLATFORM)
	for entry in $(FLOW_PLATFORM)/*; do ln -s $$entry $(COMPACT_PLATFORM)/; done
	rm $(COMPACT_PLATFORM)/setRC.tcl $(COMPACT_PLATFORM)/rcx_patterns.rules
	cp $(ECO_KIT)/rcx_patterns.rules $(COMPACT_PLATFORM)/
	cp $(ECO_KIT)/setRC.tcl $@

COMPACT_SETUP_MARGIN = 15
COMPACT_HOLD_MARGIN = 5

# the recorded runs of the derivative's layout used 8 threads, and the count is pinned so that they repeat
COMPACT_THREADS = 8

# Frozen at the first floorplan: the die that 62% starting utilization gave on the scan
# netlist at 1.2:1. Empty derives it again from the netlist.
COMPACT_OUTLINE = 214.812 179.010

COMPACT_HOOKS = compact/outline.tcl compact/pins.tcl compact/macros.tcl compact/post_cts.tcl fast/placed_repair.tcl

COMPACT_MAKE = $(MAKE) --no-print-directory BUILD=$(COMPACT_BUILD) DESIGN_JSON=compact/design.json FLOW_THREADS=$(COMPACT_THREADS) \
	SYNTH_SDC=constraints/func.sdc SYNTH_OPTIONS="banned='$(COMPACT_BANNED)'" \
	FLOW_SDC=$(CURDIR)/constraints/func.sdc FLOW_CONFIG=$(CURDIR)/compact/config.mk \
	FLOW_CONFIG_FILES="flow/config.mk compact/config.mk" FLOW_DONT_USE='DFFHQx4_ASAP7_75t_* $(COMPACT_BANNED)' \
	FLOW_RC_TCL=$(COMPACT_KIT)/setRC.tcl FLOW_RCX_RULES=$(COMPACT_KIT)/rcx_patterns.rules PLATFORM_DIR=$(COMPACT_PLATFORM) \
	FLOW_BANNED='$(COMPACT_BANNED)' FROZEN_OUTLINE='$(COMPACT_OUTLINE)' \
	FLOW_MORE_INPUTS="$(ECO_KIT)/setRC.tcl $(ECO_KIT)/rcx_patterns.rules $(COMPACT_HOOKS)" \
	FLOW_PICTURES=$(CURDIR)/$(COMPACT_BUILD)/pictures FLOW_LIMITS_FILE=signoff/$(TOP)_compact.limits.toml \
	FLOW_ROUTE_ECO=1 ROUTE_ECO_SETUP_MARGIN=$(COMPACT_SETUP_MARGIN) ROUTE_ECO_HOLD_MARGIN=$(COMPACT_HOLD_MARGIN) ROUTE_ECO_REPAIR_DESIGN=1 \
	SPARE_START='$$(FLOW_RESULTS)/6_final.odb' SPARE_START_DEF='$$(FLOW_RESULTS)/6_final.def' ECO_KIT=$(abspath $(ECO_KIT)) \
	CHECK_RESULTS='$$(FLOW_RESULTS)' SCAN_STITCH_LOG=$(COMPACT_BUILD)/flow/logs/asap7/cdef_search/base/3_1_place_gp_skip_io.log \
	VIEWS_OUTLINE_SHAPE=rectangle SIGNOFF_CONFIG=$(COMPACT_CONFIG)

.PHONY: compact-sources

$(COMPACT_BUILD)/sources.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(COMPACT_ORIGINALS) $(COMPACT_PATCHES) > $@.new || { rm -f $@.new; exit 1; }
	@cmp -s $@.new $@ && rm $@.new || { echo "derivative sources: inputs changed"; mv $@.new $@; }

$(COMPACT_SOURCES)/patched: $(COMPACT_BUILD)/sources.inputs
	rm -rf $(COMPACT_SOURCES)
	mkdir -p $(COMPACT_SOURCES)/rtl $(COMPACT_SOURCES)/model $(COMPACT_SOURCES)/tb
	cp rtl/*.sv $(COMPACT_SOURCES)/rtl/
	cp model/*.sv $(COMPACT_SOURCES)/model/
	cp tb/*.sv tb/*.svh $(COMPACT_SOURCES)/tb/
	for patch in $(COMPACT_PATCHES); do patch -s -p1 -d $(COMPACT_SOURCES) < $$patch || exit 1; done
	touch $@

compact-sources: $(COMPACT_SOURCES)/patched

# any project target on the derivative, such as compact-synth, compact-place or compact-timing-grt
compact-%: $(COMPACT_SOURCES)/patched $(COMPACT_PLATFORM)/setRC.tcl
	+$(COMPACT_MAKE) $*

# The derivative's own checks: the floorplan and scan targets on its placement, then on its
# final database the spare clusters, no banned cell, the clock tree at each corner and mode,
# the SLVT share, scan shift through every chain and the four-state reset, the equivalence
# of its netlist to its RTL, and the extra bench on its RTL.
.PHONY: compact-checks

compact-checks: $(COMPACT_SOURCES)/patched $(COMPACT_PLATFORM)/setRC.tcl
	@failed=""; \
	for check in check-floorplan spare-checks equiv; do \
		$(COMPACT_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory extra-bench-compact || failed="$$failed extra-bench-compact"; \
	if [ -n "$$failed" ]; then echo "derivative checks failed:$$failed"; exit 1; fi; \
	echo "derivative checks passed"

# Slack and failing ends by path class at 909 ps on the updated extraction, for the
# derivative's final database and for the current hand-off, the metal-change database.
COMPACT_REPORTS = $(COMPACT_BUILD)/reports
COMPACT_RESULTS = $(COMPACT_BUILD)/flow/results/asap7/cdef_search/spare
COMPACT_CLASS_RUNS = func:SS:max:constraints/func.sdc func:TT:max:constraints/func.sdc \
	func:FF:min:constraints/func.sdc shift:FF:min:constraints/shift.sdc shift:SS:max:constraints/shift.sdc

.PHONY: compact-class-timing compact-handoff-timing

compact-class-timing: fast/class_timing.tcl | flow-tool
	$(call class_timing,$(COMPACT_RESULTS)/6_final.odb,final,$(COMPACT_CLASS_RUNS),$(COMPACT_REPORTS))

compact-handoff-timing: $(METAL_RESULTS)/6_final.def fast/class_timing.tcl | flow-tool
	$(call class_timing,$(METAL_RESULTS)/6_final.odb,handoff,$(COMPACT_CLASS_RUNS),$(COMPACT_REPORTS))

# hand-off views of the derivative's final database, and their reading back
COMPACT_VIEWS = $(COMPACT_BUILD)/flow/views_spare

.PHONY: compact-views compact-check-views compact-check-views-faults compact-power-corners compact-picture compact-bumps

compact-views: $(COMPACT_SOURCES)/patched $(COMPACT_PLATFORM)/setRC.tcl
	+$(COMPACT_MAKE) spare-views

COMPACT_VIEWS_SETTINGS = VIEWS_DIR=$(COMPACT_VIEWS) VIEWS_CONFIG="flow/config.mk compact/config.mk"

compact-check-views:
	+$(MAKE) --no-print-directory check-views $(COMPACT_VIEWS_SETTINGS)

# the view check on bad copies of the derivative's views
compact-check-views-faults:
	+$(MAKE) --no-print-directory check-views-faults $(COMPACT_VIEWS_SETTINGS)

# power at SS, TT and FF with the activity of the derivative's last sign-off run
compact-power-corners: scripts/power_corners.py scripts/power_corners.tcl | flow-tool
	@python3 scripts/power_corners.py --pnr '$(POWER_RUN)' --tcl scripts/power_corners.tcl --sdc constraints/func.sdc \
	  --limits signoff/$(TOP)_compact.limits.toml --out $(BUILD)/power_compact \
	  --corner SS '$(CORNER_LIBS_slow)' --corner TT '$(CORNER_LIBS_typical)' --corner FF '$(CORNER_LIBS_fast)' \
	  --database compact $(COMPACT_RESULTS)/6_final.odb $(ECO_KIT)/setRC.tcl $(ECO_KIT)/rcx_patterns.rules \
	  $(call power_signoff,$(TOP)_compact)

# feed points of the bump grid on the derivative's die, committed for sign-off's drop analysis
compact-bumps: $(COMPACT_RESULTS)/6_final.odb scripts/bump_sources.tcl | flow-tool
	BUMP_DESIGN=$< BUMP_OUT=signoff/bumps_compact.toml $(FLOW_RUN) scripts/bump_sources.tcl

# the derivative's final layout, for the run records
compact-picture: $(COMPACT_RESULTS)/6_final.def
	QT_QPA_PLATFORM=offscreen FLOW_LEFS="$(FLOW_LEFS)" FLOW_DEF=$< FLOW_PICTURE=$(CURDIR)/runs/compact-layout.png \
	openroad -no_init -exit $(CURDIR)/flow/routed_picture.tcl

# Bad inputs for the derivative's own checks, made in a copy of the project and its build:
# the frozen layout, with its xp33 cells, in place of the derivative's.
.PHONY: fault-compact-banned

fault-compact-banned:
	$(FAULT_GUARD)
	cp $(FLOW_RESULTS)/6_final.def $(COMPACT_RESULTS)/6_final.def
	cp $(FLOW_RESULTS)/6_final.v $(COMPACT_RESULTS)/6_final.v
