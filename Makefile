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

# empty keeps the value that the RTL sets
LANES ?=
SWEEP_LANES = 4 5 6 7 8

.PHONY: synth synth-sweep equiv FORCE

synth: $(SYNTH_OUT)/$(TOP).v

$(SYNTH_OUT)/lanes.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(LANES)' | cmp -s - $@ || echo '$(LANES)' > $@

$(SYNTH_OUT)/$(TOP).v: $(DESIGN_JSON) $(RTL_FILES) constraints/func.sdc $(SYNTH_DEPS) $(SYNTH_OUT)/lanes.txt
	$(if $(RTL_FILES),,$(error $(DESIGN_JSON) lists no RTL files))
	@echo "synthesis of $(TOP), LANES $(or $(LANES),as in the RTL), log in $(@D)/synth.log"
	@$(SYNTH) out=$(@D) sdc=constraints/func.sdc libs='$(SLOW_LIBS)' rtl='$(RTL_FILES)' lanes=$(LANES) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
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
