# The 1.2 GHz grade: the current hand-off's function (the frozen RTL with the metal change's
# patches) with the grade's own timing changes, laid out from the start on the updated kit in a
# build folder of its own. The frozen files stay as they are: every change is a patch applied
# to copies, and the grade's stages run the project's own targets with the grade's settings.
FAST_BUILD = $(BUILD)/fast
FAST_SOURCES = $(FAST_BUILD)/src
FAST_PATCHES = eco/metal/rtl.patch eco/metal/model.patch eco/metal/tb.patch $(wildcard fast/*.patch)
FAST_CONFIG = signoff/$(TOP)_fast.toml
FAST_ORIGINALS = $(wildcard rtl/*.sv) $(wildcard model/*.sv) $(wildcard tb/*.sv tb/*.svh)

# The updated kit: no xp33 cell, and its layer RC and extraction rules at every stage. The
# flow's steps read the RC from the platform folder, so the grade runs on a copy of it that
# links every file of the kit's platform but these two.
FAST_BANNED = *xp33_ASAP7_75t_*
FAST_KIT = $(abspath $(ECO_KIT))
FAST_PLATFORM = $(abspath $(FAST_BUILD))/platform

$(FAST_PLATFORM)/setRC.tcl: $(ECO_KIT)/setRC.tcl $(ECO_KIT)/rcx_patterns.rules
	rm -rf $(FAST_PLATFORM)
	mkdir -p $(FAST_PLATFORM)
	for entry in $(FLOW_PLATFORM)/*; do ln -s $$entry $(FAST_PLATFORM)/; done
	rm $(FAST_PLATFORM)/setRC.tcl $(FAST_PLATFORM)/rcx_patterns.rules
	cp $(ECO_KIT)/rcx_patterns.rules $(FAST_PLATFORM)/
	cp $(ECO_KIT)/setRC.tcl $@

# The routed database's ECO round repairs setup to 15 ps and hold to 5 ps, as the stage timing
# reads about 6 ps less setup slack at SS than sign-off does.
FAST_SETUP_MARGIN = 15
FAST_HOLD_MARGIN = 5

# the recorded runs of the grade's layout used 8 threads, and the count is pinned so that they repeat
FAST_THREADS = 8

FAST_MAKE = $(MAKE) --no-print-directory BUILD=$(FAST_BUILD) DESIGN_JSON=fast/design.json FLOW_THREADS=$(FAST_THREADS) \
	SYNTH_SDC=constraints/fast/func.sdc SYNTH_OPTIONS="banned='$(FAST_BANNED)'" \
	FLOW_SDC=$(CURDIR)/constraints/fast/func.sdc FLOW_CONFIG=$(CURDIR)/fast/config.mk \
	FLOW_CONFIG_FILES="flow/config.mk fast/config.mk" FLOW_DONT_USE='DFFHQx4_ASAP7_75t_* $(FAST_BANNED)' \
	FLOW_RC_TCL=$(FAST_KIT)/setRC.tcl FLOW_RCX_RULES=$(FAST_KIT)/rcx_patterns.rules PLATFORM_DIR=$(FAST_PLATFORM) \
	FLOW_BANNED='$(FAST_BANNED)' \
	FLOW_MORE_INPUTS="$(ECO_KIT)/setRC.tcl $(ECO_KIT)/rcx_patterns.rules fast/placed_repair.tcl" \
	FLOW_PICTURES=$(CURDIR)/$(FAST_BUILD)/pictures FLOW_LIMITS_FILE=signoff/$(TOP)_fast.limits.toml \
	FLOW_ROUTE_ECO=1 ROUTE_ECO_SETUP_MARGIN=$(FAST_SETUP_MARGIN) ROUTE_ECO_HOLD_MARGIN=$(FAST_HOLD_MARGIN) \
	SPARE_START='$$(FLOW_RESULTS)/6_final.odb' SPARE_START_DEF='$$(FLOW_RESULTS)/6_final.def' ECO_KIT=$(abspath $(ECO_KIT)) \
	CHECK_RESULTS='$$(FLOW_RESULTS)' SCAN_STITCH_LOG=$(FAST_BUILD)/flow/logs/asap7/cdef_search/base/3_1_place_gp_skip_io.log \
	CLOCK_SDC_func=constraints/fast/func.sdc SIGNOFF_CONFIG=$(FAST_CONFIG)

.PHONY: fast-sources fast-checks

$(FAST_BUILD)/sources.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(FAST_ORIGINALS) $(FAST_PATCHES) > $@.new || { rm -f $@.new; exit 1; }
	@cmp -s $@.new $@ && rm $@.new || { echo "grade sources: inputs changed"; mv $@.new $@; }

$(FAST_SOURCES)/patched: $(FAST_BUILD)/sources.inputs
	rm -rf $(FAST_SOURCES)
	mkdir -p $(FAST_SOURCES)/rtl $(FAST_SOURCES)/model $(FAST_SOURCES)/tb
	cp rtl/*.sv $(FAST_SOURCES)/rtl/
	cp model/*.sv $(FAST_SOURCES)/model/
	cp tb/*.sv tb/*.svh $(FAST_SOURCES)/tb/
	for patch in $(FAST_PATCHES); do patch -s -p1 -d $(FAST_SOURCES) < $$patch || exit 1; done
	touch $@

fast-sources: $(FAST_SOURCES)/patched

# any project target on the grade, such as fast-synth, fast-place or fast-timing-grt
fast-%: $(FAST_SOURCES)/patched $(FAST_PLATFORM)/setRC.tcl
	+$(FAST_MAKE) $*

# The grade's own checks: the floorplan and scan targets on its placement, then on its final
# database the spare clusters, no banned cell, the clock tree at each corner and mode, the
# SLVT share, scan shift through every chain and the four-state reset, the equivalence of its
# netlist to its RTL, and the extra bench on its RTL.
fast-checks: $(FAST_SOURCES)/patched $(FAST_PLATFORM)/setRC.tcl
	@failed=""; \
	for check in check-floorplan spare-checks equiv; do \
		$(FAST_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory extra-bench-fast || failed="$$failed extra-bench-fast"; \
	if [ -n "$$failed" ]; then echo "grade checks failed:$$failed"; exit 1; fi; \
	echo "grade checks passed"

# Slack and failing ends by path class at 833 ps on the updated extraction: setup in func mode
# at SS and TT, hold in both modes at FF. fast-start-timing reads the current hand-off, the
# metal-change database, and fast-class-timing the grade's final database.
FAST_REPORTS = $(FAST_BUILD)/reports
FAST_CLASS_RUNS = func:SS:max:constraints/fast/func.sdc func:TT:max:constraints/fast/func.sdc \
	func:FF:min:constraints/fast/func.sdc shift:FF:min:constraints/shift.sdc shift:SS:max:constraints/shift.sdc

# design, label, runs and reports folder
define class_timing
	@mkdir -p $(4)
	@status=0; \
	for run in $(3); do \
	  mode=$$(echo $$run | cut -d: -f1); corner=$$(echo $$run | cut -d: -f2); \
	  delay=$$(echo $$run | cut -d: -f3); sdc=$$(echo $$run | cut -d: -f4); \
	  case $$corner in SS) libs="$(CORNER_LIBS_slow)";; FF) libs="$(CORNER_LIBS_fast)";; *) libs="$(CORNER_LIBS_typical)";; esac; \
	  CLASS_LIBS="$$libs" CLASS_DESIGN=$(1) CLASS_RC=$(ECO_KIT)/setRC.tcl CLASS_RCX=$(ECO_KIT)/rcx_patterns.rules \
	  CLASS_MODE=$$mode CLASS_CORNER=$$corner CLASS_LABEL=$(2) CLASS_REPORTS=$(4) \
	  CLASS_PARASITICS=extraction CLASS_TREE_BUILT=1 CLASS_SDC=$$sdc CLASS_DELAYS=$$delay \
	  $(PNR) -no_init -threads 1 -exit fast/class_timing.tcl > $(4)/$(2)_$${mode}_$$corner.log 2>&1 & \
	done; \
	wait; \
	for run in $(3); do \
	  mode=$$(echo $$run | cut -d: -f1); corner=$$(echo $$run | cut -d: -f2); \
	  grep -q ' all: ' $(4)/$(2)_$${mode}_$$corner.txt 2>/dev/null \
	    || { echo "$(2) $$mode $$corner: stopped"; tail -3 $(4)/$(2)_$${mode}_$$corner.log; status=1; }; \
	  grep -v '^  ' $(4)/$(2)_$${mode}_$$corner.txt 2>/dev/null; \
	done; \
	exit $$status
endef

.PHONY: fast-start-timing fast-class-timing

fast-start-timing: $(METAL_RESULTS)/6_final.def fast/class_timing.tcl | flow-tool
	$(call class_timing,$(METAL_RESULTS)/6_final.odb,start,$(FAST_CLASS_RUNS),$(FAST_REPORTS))

fast-class-timing: fast/class_timing.tcl | flow-tool
	$(call class_timing,$(FAST_BUILD)/flow/results/asap7/cdef_search/spare/6_final.odb,final,$(FAST_CLASS_RUNS),$(FAST_REPORTS))

# hand-off views of the grade's final database, and their reading back
FAST_RESULTS = $(FAST_BUILD)/flow/results/asap7/cdef_search/spare
FAST_VIEWS = $(FAST_BUILD)/flow/views_spare

.PHONY: fast-views fast-check-views fast-power-corners fast-picture

fast-views: $(FAST_SOURCES)/patched $(FAST_PLATFORM)/setRC.tcl
	+$(FAST_MAKE) spare-views

fast-check-views:
	+$(MAKE) --no-print-directory check-views VIEWS_DIR=$(FAST_VIEWS) VIEWS_REFERENCE_func=constraints/fast/func.sdc

# power at SS, TT and FF with the activity of the grade's last sign-off run
fast-power-corners: scripts/power_corners.py scripts/power_corners.tcl | flow-tool
	@python3 scripts/power_corners.py --pnr '$(POWER_RUN)' --tcl scripts/power_corners.tcl --sdc constraints/fast/func.sdc \
	  --limits signoff/$(TOP)_fast.limits.toml --out $(BUILD)/power_fast \
	  --corner SS '$(CORNER_LIBS_slow)' --corner TT '$(CORNER_LIBS_typical)' --corner FF '$(CORNER_LIBS_fast)' \
	  --database fast $(FAST_RESULTS)/6_final.odb $(ECO_KIT)/setRC.tcl $(ECO_KIT)/rcx_patterns.rules \
	  $(call power_signoff,$(TOP)_fast)

# Bad inputs for the grade's own checks, made in a copy of the project and its build, as the
# other configurations' are: the frozen layout, with its xp33 cells, in place of the grade's.
.PHONY: fault-fast-banned

fault-fast-banned:
	$(FAULT_GUARD)
	cp $(FLOW_RESULTS)/6_final.def $(FAST_RESULTS)/6_final.def
	cp $(FLOW_RESULTS)/6_final.v $(FAST_RESULTS)/6_final.v

# the grade's final layout, for the run records
fast-picture: $(FAST_RESULTS)/6_final.def
	QT_QPA_PLATFORM=offscreen FLOW_LEFS="$(FLOW_LEFS)" FLOW_DEF=$< FLOW_PICTURE=$(CURDIR)/runs/fast-layout.png \
	openroad -no_init -exit $(CURDIR)/flow/routed_picture.tcl
