# The counters' stop at all ones, on counts preloaded near the top through the design's hierarchy. Sign-off's
# bench may not reach inside the design, so this bench stands apart from it. COUNTERS_TOP_RTL_DIR may name
# another copy of the counters RTL, such as a bad one on which the bench must fail.
COUNTERS_TOP_OUT ?= $(COUNTERS_BUILD)/top_bench
COUNTERS_TOP_RTL_DIR ?= $(COUNTERS_SOURCES)/rtl
COUNTERS_TOP_RTL = $(addprefix $(COUNTERS_TOP_RTL_DIR)/,$(notdir $(COUNTERS_RTL_FILES)))

# the extra bench's memories, which write whole words, and the kit's clock gate last, since its time unit
# would carry into the files after it
COUNTERS_TOP_FILES = $(COUNTERS_TOP_RTL) tb/extra/memories.sv $(COUNTERS_SOURCES)/model/cdef_model_pkg.sv \
	tests/counters_top_tb.sv $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

COUNTERS_TOP_THREADS = 2
COUNTERS_TOP_TIMEOUT = 300

# the checks that a passing run counts
COUNTERS_TOP_CHECKS = 46

.PHONY: counters-top-bench

counters-top-bench: $(COUNTERS_SOURCES)/patched tests/counters_top_tb.sv
	@mkdir -p $(COUNTERS_TOP_OUT)
	@echo "counters top bench on $(COUNTERS_TOP_RTL_DIR), log in $(COUNTERS_TOP_OUT)/bench.log"
	@test -n "$(COUNTERS_TOP_RTL)" || { echo "counters-top-bench: FAIL, no counters RTL files"; exit 1; }
	@missing=""; \
	for file in $(COUNTERS_TOP_FILES); do test -f $$file || missing="$$missing $$file"; done; \
	test -z "$$missing" || { echo "counters-top-bench: FAIL, missing$$missing"; exit 1; }
	@period=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
		$(COUNTERS_DESIGN_JSON)) || { echo "counters-top-bench: FAIL, no clock period"; exit 1; }; \
	printf '%s\n' $(COUNTERS_TOP_FILES) > $(COUNTERS_TOP_OUT)/files.f; \
	timeout $(COUNTERS_TOP_TIMEOUT) taskset -c 0-$$(($(COUNTERS_TOP_THREADS) - 1)) $(SIM_RUN) $(COUNTERS_TOP_THREADS) \
		$(SIM_LIST) $(COUNTERS_TOP_OUT)/files.f $(SIM_TOP) counters_top_tb +period_ns=$$period \
		> $(COUNTERS_TOP_OUT)/bench.log 2>&1; \
	status=$$?; \
	grep -E '^(COUNTERS TOP FAIL|counters top: )' $(COUNTERS_TOP_OUT)/bench.log; \
	awk -v status=$$status -v least=$(COUNTERS_TOP_CHECKS) ' \
		/^counters top: [0-9]+ checks, [0-9]+ failed/ { checks = $$3; failed = $$5; seen = 1 } \
		/^COUNTERS TOP PASS$$/ { passed = 1 } \
		END { \
			if (!seen) { printf "counters-top-bench: FAIL, no summary line, exit status %d\n", status; exit 2 } \
			if (status != 0 || failed != 0 || !passed || checks < least) { \
				printf "counters-top-bench: FAIL, %d checks of at least %d, %d failed, exit status %d\n", \
					checks, least, failed, status; \
				exit 1 \
			} \
			printf "counters-top-bench: PASS, %d checks\n", checks \
		}' $(COUNTERS_TOP_OUT)/bench.log; \
	result=$$?; \
	test $$result -ne 2 || tail -5 $(COUNTERS_TOP_OUT)/bench.log; \
	test $$result -eq 0
