# included after eco/metal.mk, fast/fast.mk and compact/compact.mk, whose variables it reads
EXTRA_BENCH_OUT = $(BUILD)/extra_bench
EXTRA_BENCH_FILES = tb/extra/memories.sv tb/extra/cdef_extra_tb.sv

# the kit's clock gate, last in the list, since its time unit would carry into the files after it
EXTRA_BENCH_CELLS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

EXTRA_BENCH_THREADS = 4
EXTRA_BENCH_TIMEOUT = 300

# the fewest checks that a passing run can count, with every open outcome on its shorter path
EXTRA_BENCH_CHECKS = 2969

# the simulator's build takes every core unless held, so the run is pinned to four
define extra_bench
@mkdir -p $(EXTRA_BENCH_OUT)/$(1)
@echo "extra bench on the $(1) copy, log in $(EXTRA_BENCH_OUT)/$(1)/bench.log"
@period=$$(python3 tb/extra/bench_files.py --design $(2) --build $(BUILD) \
		--out $(EXTRA_BENCH_OUT)/$(1)/files.f $(EXTRA_BENCH_FILES) $(EXTRA_BENCH_CELLS)) || exit 1; \
	timeout $(EXTRA_BENCH_TIMEOUT) taskset -c 0-$$(($(EXTRA_BENCH_THREADS) - 1)) $(SIM_RUN) $(EXTRA_BENCH_THREADS) \
		$(SIM_LIST) $(EXTRA_BENCH_OUT)/$(1)/files.f $(SIM_TOP) cdef_extra_tb +period_ns=$$period \
		> $(EXTRA_BENCH_OUT)/$(1)/bench.log 2>&1; \
	status=$$?; \
	grep -E '^(EXTRA FAIL|extra bench: [0-9]+ checks)' $(EXTRA_BENCH_OUT)/$(1)/bench.log; \
	test $$status -eq 0 || { \
		tail -5 $(EXTRA_BENCH_OUT)/$(1)/bench.log; echo "extra bench: exit status $$status"; exit 1; }; \
	awk -v least=$(EXTRA_BENCH_CHECKS) ' \
		/^extra bench: [0-9]+ checks, [0-9]+ failed$$/ { checks = $$3; failed = $$5; seen = 1 } \
		END { \
			if (!seen) { print "extra bench: no summary line"; exit 1 } \
			if (failed != 0 || checks < least) { \
				printf "extra bench: %d checks of at least %d, %d failed\n", checks, least, failed; exit 1 } \
		}' $(EXTRA_BENCH_OUT)/$(1)/bench.log
endef

.PHONY: extra-bench-metal extra-bench-fast extra-bench-compact extra-bench-counters

extra-bench-metal: $(METAL_SOURCES)/patched $(METAL_DESIGN_JSON) tb/extra/bench_files.py $(EXTRA_BENCH_FILES)
	$(call extra_bench,metal,$(METAL_DESIGN_JSON))

extra-bench-fast: $(FAST_SOURCES)/patched fast/design.json tb/extra/bench_files.py $(EXTRA_BENCH_FILES)
	$(call extra_bench,fast,fast/design.json)

extra-bench-compact: $(COMPACT_SOURCES)/patched compact/design.json tb/extra/bench_files.py $(EXTRA_BENCH_FILES)
	$(call extra_bench,compact,compact/design.json)

# a bad design for the extra bench, made in a copy only: the register reset keeps commit
.PHONY: fault-extra-commit-kept fault-extra-commit-kept-compact

fault-extra-commit-kept: $(FAST_SOURCES)/patched
	$(FAULT_GUARD)
	sed -i "0,/cfg_commit <= 1'b0;/s//cfg_commit <= cfg_commit;/" $(FAST_SOURCES)/rtl/axil_regfile.sv
	grep -q "cfg_commit <= cfg_commit;" $(FAST_SOURCES)/rtl/axil_regfile.sv

fault-extra-commit-kept-compact: $(COMPACT_SOURCES)/patched
	$(FAULT_GUARD)
	sed -i "0,/cfg_commit <= 1'b0;/s//cfg_commit <= cfg_commit;/" $(COMPACT_SOURCES)/rtl/axil_regfile.sv
	grep -q "cfg_commit <= cfg_commit;" $(COMPACT_SOURCES)/rtl/axil_regfile.sv

extra-bench-counters: $(COUNTERS_SOURCES)/patched $(COUNTERS_DESIGN_JSON) tb/extra/bench_files.py $(EXTRA_BENCH_FILES)
	$(call extra_bench,counters,$(COUNTERS_DESIGN_JSON))
