include tools/tools.mk

TOP = cdef_search
BUILD = build
SYNTH_OUT = $(BUILD)/synth

DESIGN_JSON = design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)

# slow corner, with the memories last
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VTS = LVT RVT SLVT
SLOW_LIBS = $(foreach vt,$(VTS),\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
	$(LIB_DIR)/fakeram_256x128.lib \
	$(LIB_DIR)/fakeram_256x64.lib

# constraints and further settings of the synthesis script, such as banned cells
SYNTH_SDC ?= constraints/func.sdc
SYNTH_OPTIONS ?=

# empty keeps the value that the RTL sets
LANES ?=
SWEEP_LANES = 4 5 6 7 8

.PHONY: synth synth-sweep equiv FORCE

synth: $(SYNTH_OUT)/$(TOP).v

$(SYNTH_OUT)/lanes.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(LANES)' | cmp -s - $@ || echo '$(LANES)' > $@

$(SYNTH_OUT)/$(TOP).v: $(DESIGN_JSON) $(RTL_FILES) $(SYNTH_SDC) $(SYNTH_DEPS) $(SYNTH_OUT)/lanes.txt
	$(if $(RTL_FILES),,$(error $(DESIGN_JSON) lists no RTL files))
	@echo "synthesis of $(TOP), LANES $(or $(LANES),as in the RTL), log in $(@D)/synth.log"
	@$(SYNTH) out=$(@D) sdc=$(SYNTH_SDC) libs='$(SLOW_LIBS)' rtl='$(RTL_FILES)' lanes=$(LANES) $(SYNTH_OPTIONS) \
		> $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@cat $(@D)/counts.txt

# one synthesis at a time, to hold the thread count
.NOTPARALLEL: synth-sweep
synth-sweep: $(foreach lanes,$(SWEEP_LANES),$(SYNTH_OUT)/lanes$(lanes)/$(TOP).v)
	@awk '{ values[FNR] = values[FNR] sprintf("%12s", $$2); keys[FNR] = $$1 } \
		END { for (i = 1; i <= FNR; i++) printf "%-20s%s\n", keys[i], values[i] }' \
		$(foreach lanes,$(SWEEP_LANES),$(SYNTH_OUT)/lanes$(lanes)/counts.txt)

$(SYNTH_OUT)/lanes%/$(TOP).v: $(DESIGN_JSON) $(RTL_FILES) constraints/func.sdc $(SYNTH_DEPS)
	$(if $(RTL_FILES),,$(error $(DESIGN_JSON) lists no RTL files))
	@mkdir -p $(@D)
	@echo "synthesis of $(TOP), LANES $*, log in $(@D).log"
	@$(SYNTH) out=$(@D) sdc=constraints/func.sdc libs='$(SLOW_LIBS)' rtl='$(RTL_FILES)' lanes=$* > $(@D).log 2>&1 || (tail -20 $(@D).log; exit 1)

# a later netlist of the layout flow can be given in place of the synthesized one
EQUIV_NETLIST ?= $(SYNTH_OUT)/$(TOP).v

equiv: $(EQUIV_NETLIST) $(EQUIV_DEPS)
	@echo "equivalence of $(EQUIV_NETLIST) to the RTL, log in $(SYNTH_OUT)/equiv/"
	@$(EQUIV) out=$(SYNTH_OUT) netlist=$(EQUIV_NETLIST) libs='$(SLOW_LIBS)' rtl='$(RTL_FILES)' lanes=$(LANES)

# the other stages keep their own targets
-include flow/flow.mk
-include tb/tb.mk
-include scripts/checks.mk
-include eco/eco.mk
-include eco/lp.mk
-include eco/spare.mk
-include eco/spare_checks.mk
-include eco/metal.mk
-include eco/metal_checks.mk
-include eco/counters_rtl.mk
-include eco/counters/formal.mk
-include tests/counters_top.mk
-include eco/counters.mk
-include eco/counters_checks.mk
-include scripts/views.mk
-include scripts/faults.mk
-include fast/fast.mk
-include compact/compact.mk
-include eco/error_clear.mk
-include tb/extra/extra.mk

# the layout flow names the synthesized netlist by its full path
$(CURDIR)/$(SYNTH_OUT)/$(TOP).v: $(SYNTH_OUT)/$(TOP).v

# sign-off
SIGNOFF = signoff
SIGNOFF_CORES = 8
# --release for a release: the release faults too, and nothing may be open
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIG = signoff/$(TOP).toml
SIGNOFF_OUT = $(BUILD)/signoff
PLACED = $(FLOW_RESULTS)/3_place
BENCH_CHECKS = lock,design,bench,coverage,mutants

.PHONY: bench equiv-placed early ci signoff bumps drop-map

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only $(BENCH_CHECKS) --out $(SIGNOFF_OUT)/bench

$(PLACED).v: $(PLACED).odb flow/write_netlist.tcl | flow-tool
	FLOW_DESIGN=$< FLOW_NETLIST_OUT=$@ $(FLOW_RUN) flow/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
		|| { tail -20 $(@D)/write_netlist.log; exit 1; }

# the scan-stitched placed netlist against the RTL, scan held off
equiv-placed: $(PLACED).v
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(PLACED).v

early: $(PLACED).def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(PLACED).def --out $(SIGNOFF_OUT)/early

# The landing checks: bench, coverage and mutants, and beside them the flow through placement
# with its floorplan check, equivalence of the placed netlist and the early sign-off of its
# constraints, for the 1.1 GHz design, the 1.2 GHz grade and the compact derivative. Each step
# runs whatever the others gave, and the last line counts them.
CI_FLOW_STEPS = place check-floorplan equiv-placed early fast-place fast-check-floorplan fast-equiv-placed fast-early \
	compact-place compact-check-floorplan compact-equiv-placed compact-early

ci:
	@mkdir -p $(BUILD)
	@( $(MAKE) --no-print-directory bench > $(BUILD)/ci_bench.log 2>&1; echo $$? > $(BUILD)/ci_bench.status ) & \
	passed=0; failed=0; missed=""; \
	for step in $(CI_FLOW_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
	done; \
	wait; \
	echo "== bench"; \
	cat $(BUILD)/ci_bench.log; \
	if [ "$$(cat $(BUILD)/ci_bench.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); missed="$$missed bench"; fi; \
	test -z "$$missed" || echo "failed steps:$$missed"; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Every level from a clean checkout to GDS: the frozen design, its kit-update ECO, the leakage
# recovery on that, the spare cells on the recovered database, the metal change on those, the
# counters change on the metal change's, the 1.2 GHz grade and the compact derivative, and the
# error clear change on the metal change's, the grade's and the derivative's databases, each
# with its own checks and its whole sign-off run; then the power of all eleven at every corner
# with the activity of those runs, the recovery's leakage target, and the hand-off views of
# each, read back. The steps go on when one fails, and the target fails if any step did.
signoff: final-def gds own-checks eco eco-checks lp lp-checks spare spare-checks metal metal-synth metal-checks \
		counters counters-checks fast-spare fast-checks compact-spare compact-checks \
		error-clear error-clear-checks fast-error-clear fast-error-clear-checks compact-error-clear \
		compact-error-clear-checks
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP) || status=1; \
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP)_eco || status=1; \
	$(SIGNOFF) run $(LP_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP)_lp || status=1; \
	$(SIGNOFF) run $(SPARE_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP)_spare || status=1; \
	$(SIGNOFF) run $(METAL_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP)_metal || status=1; \
	$(SIGNOFF) run $(COUNTERS_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP)_counters || status=1; \
	$(SIGNOFF) run $(FAST_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP)_fast || status=1; \
	$(SIGNOFF) run $(COMPACT_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP)_compact || status=1; \
	$(MAKE) --no-print-directory error-clear-signoff-runs || status=1; \
	$(MAKE) --no-print-directory power-corners fast-power-corners compact-power-corners || status=1; \
	$(MAKE) --no-print-directory lp-targets || status=1; \
	$(MAKE) --no-print-directory views eco-views lp-views spare-views metal-views counters-views fast-views compact-views \
		|| status=1; \
	for views in $(FLOW_VIEWS) $(FLOW_VIEWS)_eco $(FLOW_VIEWS)_lp $(FLOW_VIEWS)_spare $(FLOW_VIEWS)_metal $(FLOW_VIEWS)_counters; do \
	  $(MAKE) --no-print-directory check-views VIEWS_DIR=$$views || status=1; \
	done; \
	$(MAKE) --no-print-directory fast-check-views compact-check-views || status=1; \
	exit $$status

# drop maps of the last whole run; its static analysis runs at the typical 0.7 V
DROP_VOLTAGES = $(SIGNOFF_OUT)/$(TOP)/ir

drop-map: $(DROP_VOLTAGES)/VDD.voltage.csv $(DROP_VOLTAGES)/VSS.voltage.csv scripts/drop_map.py
	python3 scripts/drop_map.py $(DROP_VOLTAGES)/VDD.voltage.csv power 0.7 runs/ir-drop-vdd.png
	python3 scripts/drop_map.py $(DROP_VOLTAGES)/VSS.voltage.csv ground 0 runs/ir-drop-vss.png

# feed points of the bump grid, committed for sign-off's drop analysis
bumps: $(FLOW_RESULTS)/6_final.odb scripts/bump_sources.tcl | flow-tool
	BUMP_DESIGN=$< BUMP_OUT=signoff/bumps.toml $(FLOW_RUN) scripts/bump_sources.tcl
