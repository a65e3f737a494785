FLOW_HOME ?= /opt/orfs/flow

CHECKS ?= build/checks
CHECK_THREADS = 3
CHECK_TIMEOUT = 1800
CHECK_RESULTS = build/flow/results/asap7/cdef_search/base
CHECK_PLATFORM = $(FLOW_HOME)/platforms/asap7
CHECK_PNR = timeout $(CHECK_TIMEOUT) $(PNR) -no_init -threads $(CHECK_THREADS) -exit
CHECK_SIM = $(SIM_RUN) $(CHECK_THREADS)

# latest database of the layout flow
check_latest = $(lastword $(wildcard $(addprefix $(CHECK_RESULTS)/,$(1))))
CHECK_PLACED = $(call check_latest,3_place.odb 4_cts.odb 5_2_route.odb 6_final.odb)
CHECK_TREE = $(call check_latest,4_cts.odb 5_2_route.odb 6_final.odb)

.PHONY: own-checks scan-shift reset-x clock-check vt-share FORCE

# Run every check, so that one miss does not hide the others.
own-checks:
	@failed=""; \
	for check in check-floorplan scan-shift reset-x clock-check vt-share; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# cell models
# The kit models RVT alone. The LVT and SLVT copies differ only in name, and flop and latch
# outputs switch 50 ps after the clock, so that zero-delay clock buffers cannot race the data.
CHECK_MODEL_FILES = $(wildcard $(CHECK_PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) \
	$(CHECK_PLATFORM)/verilog/stdcell/empty.v
CHECK_CELLS = $(foreach vt,R L SL,$(CHECKS)/cells/cells_$(vt).v)
CHECK_MEMORIES = $(CHECK_PLATFORM)/verilog/fakeram_256x128.v $(CHECK_PLATFORM)/verilog/fakeram_256x64.v

$(CHECKS)/cells/cells_%.v: $(CHECK_MODEL_FILES)
	@mkdir -p $(@D)
	@sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' \
		-e 's/^\tbuf (\(QN\?\), \(int_fwire_IQN\?\));/\tbuf #0.05 (\1, \2);/' $^ > $@

# scan shift
SCAN_DESIGN ?= $(CHECK_PLACED)
SCAN_STITCH_LOG ?= build/flow/logs/asap7/cdef_search/base/3_1_place_gp_skip_io.log
SCAN_NETLIST ?= $(CHECKS)/layout.v
# scan flops stitched in by a metal change after the stitch report
SCAN_JOINED ?=

# a database that replaces another, older or not, writes the netlist again
$(CHECKS)/layout.source: FORCE
	@mkdir -p $(@D)
	@echo '$(SCAN_DESIGN)' | cmp -s - $@ || echo '$(SCAN_DESIGN)' > $@

$(CHECKS)/layout.v $(CHECKS)/chains.f &: $(CHECKS)/layout.source $(SCAN_DESIGN) $(SCAN_STITCH_LOG) scripts/scan_chains.tcl
	@test -n "$(SCAN_DESIGN)" || { echo "scan-shift: no placed or routed database in $(CHECK_RESULTS)"; exit 1; }
	@CHECK_DESIGN=$(SCAN_DESIGN) CHECK_NETLIST=$(CHECKS)/layout.v CHECK_EXPECTATIONS=$(CHECKS)/chains.f \
		CHECK_STITCH_LOG=$(SCAN_STITCH_LOG) CHECK_CHAINS=8 $(if $(SCAN_JOINED),CHECK_JOINED='$(SCAN_JOINED)') \
		$(CHECK_PNR) scripts/scan_chains.tcl > $(CHECKS)/chains.log 2>&1 \
		|| { grep -E '^chains?( [0-9]+)?: .*(on no chain|on none|cells traced|not in the stitch)' $(CHECKS)/chains.log; \
		     tail -5 $(CHECKS)/chains.log; exit 1; }
	@grep '^chain' $(CHECKS)/chains.log

# a copy with one chain cut short, on which scan-shift must fail
$(CHECKS)/broken_chain.v: $(SCAN_DESIGN) tests/own/break_chain.tcl
	@CHECK_DESIGN=$(SCAN_DESIGN) CHECK_NETLIST=$@ $(CHECK_PNR) tests/own/break_chain.tcl > $(CHECKS)/broken_chain.log 2>&1 \
		|| { tail -20 $(CHECKS)/broken_chain.log; exit 1; }
	@grep '^SI of' $(CHECKS)/broken_chain.log

scan-shift: $(SCAN_NETLIST) $(CHECKS)/chains.f $(CHECK_CELLS) $(CHECK_MEMORIES) scripts/scan_shift_tb.sv
	@test -n "$(SCAN_DESIGN)" || { echo "scan-shift: no placed or routed database in $(CHECK_RESULTS)"; exit 1; }
	@echo "scan shift through $(SCAN_NETLIST) from $(SCAN_DESIGN), log in $(CHECKS)/scan_shift.log"
	@timeout $(CHECK_TIMEOUT) $(CHECK_SIM) $(SIM_NO_DELAYS) $(SIM_TOP) scan_shift_tb $(SIM_LIST) $(CHECKS)/chains.f $(CHECK_CELLS) \
		$(CHECK_MEMORIES) $(SCAN_NETLIST) scripts/scan_shift_tb.sv > $(CHECKS)/scan_shift.log 2>&1; \
	status=$$?; \
	grep -E '^(chain|scan shift)|FATAL' $(CHECKS)/scan_shift.log || tail -20 $(CHECKS)/scan_shift.log; \
	test $$status -eq 0 && grep -q '^scan shift: 8 chains PASS' $(CHECKS)/scan_shift.log

# four-state reset
RESET_X_RTL ?= $(or $(RTL_FILES),rtl/cdef_pkg.sv $(filter-out rtl/cdef_pkg.sv,$(wildcard rtl/*.sv)))
RESET_X_NETLIST ?= $(or $(wildcard $(SYNTH_OUT)/$(TOP).v),$(CHECKS)/layout.v)
RESET_X_ORDERS = together core_first register_first
RESET_X_SEEDS = 1 2 3 4
RESET_X_ARGS ?=

reset-x: $(CHECK_CELLS) $(CHECK_MEMORIES) $(RESET_X_RTL) $(RESET_X_NETLIST) scripts/reset_x_tb.sv scripts/reset_x.tcl
	@echo "reset-x on the RTL and $(RESET_X_NETLIST), logs in $(CHECKS)/reset_x"
	@CHECK_SIM='$(CHECK_SIM)' CHECK_SIM_TOP='$(SIM_TOP)' CHECK_SIM_NO_DELAYS='$(SIM_NO_DELAYS)' \
		CHECK_SIM_RANDOM='$(SIM_RANDOM_START)' CHECK_TIMEOUT=$(CHECK_TIMEOUT) CHECK_OUT=$(CHECKS)/reset_x \
		CHECK_MODELS='$(CHECK_CELLS) $(CHECK_MEMORIES)' CHECK_RTL='$(RESET_X_RTL)' CHECK_NETLIST=$(RESET_X_NETLIST) \
		CHECK_BENCH=scripts/reset_x_tb.sv CHECK_ORDERS='$(RESET_X_ORDERS)' CHECK_SEEDS='$(RESET_X_SEEDS)' \
		CHECK_ARGS='$(RESET_X_ARGS)' tclsh scripts/reset_x.tcl

# clock tree
CLOCK_DESIGN ?= $(CHECK_TREE)
CLOCK_SLEW_LIMIT = 60

# registers joined to a leaf by a metal change, and how far outside their neighbours' arrivals
# they may be, in ps
CLOCK_WATCH ?=
CLOCK_WATCH_MARGIN = 10
CLOCK_SDC_func ?= constraints/func.sdc
CLOCK_SDC_shift ?= constraints/shift.sdc
CLOCK_RC ?= $(CHECK_PLATFORM)/setRC.tcl
CLOCK_RCX ?= $(CHECK_PLATFORM)/rcx_patterns.rules
CHECK_LIB_DIR = $(CHECK_PLATFORM)/lib/NLDM
check_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(CHECK_LIB_DIR)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
	SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) $(CHECK_LIB_DIR)/fakeram_256x128.lib $(CHECK_LIB_DIR)/fakeram_256x64.lib

clock-check: scripts/clock_tree.tcl
	@test -n "$(CLOCK_DESIGN)" || { echo "clock-check: no clock tree yet, neither 4_cts.odb nor a routed database in $(CHECK_RESULTS)"; exit 1; }
	@echo "clock tree of $(CLOCK_DESIGN), logs in $(CHECKS)/clock"
	@mkdir -p $(CHECKS)/clock
	@rm -f $(CHECKS)/clock/*.spef
	@status=0; \
	$(foreach mode,func shift,$(foreach corner,SS FF TT, \
	CHECK_DESIGN=$(CLOCK_DESIGN) CHECK_MODE=$(mode) CHECK_SDC=$(CLOCK_SDC_$(mode)) CHECK_CORNER=$(corner) \
		CHECK_LIBS='$(call check_libs,$(corner))' CHECK_CLOCKS='clk reg_clk' CHECK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) \
		CHECK_RC=$(CLOCK_RC) CHECK_RCX_RULES=$(CLOCK_RCX) \
		CHECK_SPEF=$(CHECKS)/clock/extracted.spef $(if $(CLOCK_WATCH),CHECK_WATCH='$(CLOCK_WATCH)' CHECK_WATCH_MARGIN=$(CLOCK_WATCH_MARGIN)) \
		$(CHECK_PNR) scripts/clock_tree.tcl > $(CHECKS)/clock/$(mode)_$(corner).log 2>&1 || status=1;)) \
	printf '%-6s %-6s %-8s %9s %7s %7s %7s %6s %-13s %6s %6s %5s  %s\n' mode corner clock registers min mean max skew \
		macros pins slew over 'worst pin'; \
	grep -h '^row' $(foreach mode,func shift,$(foreach corner,SS FF TT,$(CHECKS)/clock/$(mode)_$(corner).log)) \
		| cut -c5-; \
	grep -h '^watch' $(foreach mode,func shift,$(foreach corner,SS FF TT,$(CHECKS)/clock/$(mode)_$(corner).log)) \
		| cut -c7-; \
	grep -h -E '^(func|shift) ' $(foreach mode,func shift,$(foreach corner,SS FF TT,$(CHECKS)/clock/$(mode)_$(corner).log)); \
	$(foreach mode,func shift,$(foreach corner,SS FF TT,grep -q '^parasitics' $(CHECKS)/clock/$(mode)_$(corner).log \
		|| echo "$(mode) $(corner): stopped, $$(tail -1 $(CHECKS)/clock/$(mode)_$(corner).log)";)) \
	grep -h '^parasitics' $(CHECKS)/clock/*.log | sort -u; \
	exit $$status

# Vt share
VT_DESIGN ?= $(CHECK_PLACED)
VT_LIMIT = 32
CHECK_LEFS = $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(CHECK_PLATFORM)/lef/fakeram_256x128.lef $(CHECK_PLATFORM)/lef/fakeram_256x64.lef

vt-share: scripts/vt_share.tcl
	@test -n "$(VT_DESIGN)" || { echo "vt-share: no placed or routed database in $(CHECK_RESULTS)"; exit 1; }
	@mkdir -p $(CHECKS)
	@CHECK_DESIGN=$(VT_DESIGN) CHECK_LEFS='$(CHECK_LEFS)' CHECK_LIMIT=$(VT_LIMIT) \
		$(CHECK_PNR) scripts/vt_share.tcl > $(CHECKS)/vt_share.log 2>&1; \
	status=$$?; \
	grep '^vt-share' $(CHECKS)/vt_share.log || tail -20 $(CHECKS)/vt_share.log; \
	exit $$status

# Power of each database at SS, TT and FF with the workload's activity from that database's
# last sign-off run, which must be in place. The memories' typical view serves every corner.
POWER_OUT = $(BUILD)/power
POWER_DATABASES = frozen eco lp spare metal counters
POWER_RUN = $(PNR) -no_init -threads 2 -exit
power_signoff = $(SIGNOFF_OUT)/$(1)/activity/activity.tcl $(SIGNOFF_OUT)/$(1)/report.json
POWER_frozen = $(FLOW_RESULTS)/6_final.odb $(FLOW_PLATFORM)/setRC.tcl $(FLOW_PLATFORM)/rcx_patterns.rules \
	$(call power_signoff,$(TOP))
POWER_eco = $(ECO_RESULTS)/6_final.odb $(ECO_KIT)/setRC.tcl $(ECO_KIT)/rcx_patterns.rules \
	$(call power_signoff,$(TOP)_eco)
POWER_lp = $(LP_RESULTS)/6_final.odb $(ECO_KIT)/setRC.tcl $(ECO_KIT)/rcx_patterns.rules \
	$(call power_signoff,$(TOP)_lp)
POWER_spare = $(SPARE_RESULTS)/6_final.odb $(ECO_KIT)/setRC.tcl $(ECO_KIT)/rcx_patterns.rules \
	$(call power_signoff,$(TOP)_spare)
POWER_metal = $(METAL_RESULTS)/6_final.odb $(ECO_KIT)/setRC.tcl $(ECO_KIT)/rcx_patterns.rules \
	$(call power_signoff,$(TOP)_metal)
POWER_counters = $(COUNTERS_LAYOUT_RESULTS)/6_final.odb $(ECO_KIT)/setRC.tcl $(ECO_KIT)/rcx_patterns.rules \
	$(call power_signoff,$(TOP)_counters)

power-corners: scripts/power_corners.py scripts/power_corners.tcl | flow-tool
	@python3 scripts/power_corners.py --pnr '$(POWER_RUN)' --tcl scripts/power_corners.tcl --sdc constraints/func.sdc \
	  --limits signoff/$(TOP).limits.toml --out $(POWER_OUT) \
	  --corner SS '$(CORNER_LIBS_slow)' --corner TT '$(CORNER_LIBS_typical)' --corner FF '$(CORNER_LIBS_fast)' \
	  $(foreach database,$(POWER_DATABASES),--database $(database) $(POWER_$(database)))

# bad inputs for power-corners, each of which must fail it: the frozen database's activity cut to
# its first 20,000 entries, and limits that give the memories no stated power
POWER_FAULTS = $(BUILD)/power_faults
power_faults_run = python3 scripts/power_corners.py --pnr '$(POWER_RUN)' --tcl scripts/power_corners.tcl \
	--sdc constraints/func.sdc --out $(POWER_FAULTS)/$(1) --corner TT '$(CORNER_LIBS_typical)' --limits $(2) \
	--database frozen $(wordlist 1,3,$(POWER_frozen)) $(3) $(lastword $(POWER_frozen)) > $(POWER_FAULTS)/$(1).log 2>&1

power-corners-faults: scripts/power_corners.py scripts/power_corners.tcl | flow-tool
	@rm -rf $(POWER_FAULTS) && mkdir -p $(POWER_FAULTS)
	@head -n 20000 $(word 4,$(POWER_frozen)) > $(POWER_FAULTS)/activity_cut.tcl
	@sed 's/^\(macro_mw\.[a-z0-9_]*\) = .*/\1 = 0.0/' signoff/$(TOP).limits.toml > $(POWER_FAULTS)/limits_unstated.toml
	@status=0; \
	if $(call power_faults_run,activity_cut,signoff/$(TOP).limits.toml,$(POWER_FAULTS)/activity_cut.tcl); then \
	  echo "activity_cut: power-corners passed"; status=1; \
	else grep '^FAIL' $(POWER_FAULTS)/activity_cut.log | sed 's/^/activity_cut: /'; fi; \
	if $(call power_faults_run,memories_unstated,$(POWER_FAULTS)/limits_unstated.toml,$(word 4,$(POWER_frozen))); then \
	  echo "memories_unstated: power-corners passed"; status=1; \
	else grep '^FAIL' $(POWER_FAULTS)/memories_unstated.log | sed 's/^/memories_unstated: /'; fi; \
	test $$status -eq 0 && echo "power-corners failed on both bad inputs"
