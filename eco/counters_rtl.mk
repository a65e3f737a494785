# The counters change: patches on top of the metal change's, applied to copies in the build
# folder and synthesized with the frozen design's own script and settings, without xp33 cells.
COUNTERS_BUILD = $(BUILD)/counters
COUNTERS_SOURCES = $(COUNTERS_BUILD)/src
COUNTERS_SYNTH = $(COUNTERS_BUILD)/synth
COUNTERS_PATCHES = eco/counters/rtl.patch eco/counters/tb.patch
COUNTERS_DESIGN_JSON = eco/counters/design.json
COUNTERS_NEW_FILES = perf_counters.sv
COUNTERS_RTL_FILES = $(addprefix $(COUNTERS_SOURCES)/rtl/,$(notdir $(RTL_FILES)) $(COUNTERS_NEW_FILES))

.PHONY: counters-sources counters-synth counters-equiv counters-added counters-derive

COUNTERS_ORIGINALS = $(METAL_ORIGINALS) $(METAL_PATCHES)

$(COUNTERS_BUILD)/sources.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(COUNTERS_ORIGINALS) $(COUNTERS_PATCHES) > $@.new || { rm -f $@.new; exit 1; }
	@cmp -s $@.new $@ && rm $@.new || { echo "counters sources: inputs changed"; mv $@.new $@; }

$(COUNTERS_SOURCES)/patched: $(COUNTERS_BUILD)/sources.inputs
	rm -rf $(COUNTERS_SOURCES)
	mkdir -p $(COUNTERS_SOURCES)/rtl $(COUNTERS_SOURCES)/model $(COUNTERS_SOURCES)/tb
	cp $(RTL_FILES) $(COUNTERS_SOURCES)/rtl/
	cp model/*.sv $(COUNTERS_SOURCES)/model/
	cp tb/*.sv tb/*.svh $(COUNTERS_SOURCES)/tb/
	for patch in $(METAL_PATCHES) $(COUNTERS_PATCHES); do patch -s -p1 -d $(COUNTERS_SOURCES) < $$patch || exit 1; done
	touch $@

counters-sources: $(COUNTERS_SOURCES)/patched

# synthesis of the patched copy with the frozen design's script, constraints and LANES, without
# the cells that the kit update bans
COUNTERS_BANNED = *xp33_ASAP7_75t_*

# Synthesis is redone when the patched RTL's content changes, not when a testbench patch
# renews the copies.
$(COUNTERS_SYNTH)/synth.inputs: FORCE | $(COUNTERS_SOURCES)/patched
	@mkdir -p $(@D)
	@sha256sum $(COUNTERS_RTL_FILES) constraints/func.sdc $(SYNTH_DEPS) $(SYNTH_OUT)/lanes.txt > $@.new \
		|| { rm -f $@.new; exit 1; }
	@echo 'COUNTERS_BANNED=$(COUNTERS_BANNED)' >> $@.new
	@cmp -s $@.new $@ && rm $@.new || { echo "counters synthesis: inputs changed"; mv $@.new $@; }

$(COUNTERS_SYNTH)/$(TOP).v: $(COUNTERS_SYNTH)/synth.inputs
	@mkdir -p $(@D)
	@echo "synthesis of the counters copy, log in $(@D)/synth.log"
	@$(SYNTH) out=$(@D) sdc=constraints/func.sdc libs='$(SLOW_LIBS)' rtl='$(COUNTERS_RTL_FILES)' lanes=$(LANES) \
		banned='$(COUNTERS_BANNED)' \
		> $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@cat $(@D)/counts.txt

counters-synth: $(COUNTERS_SYNTH)/$(TOP).v

counters-equiv: $(COUNTERS_SYNTH)/$(TOP).v $(EQUIV_DEPS)
	@echo "equivalence of $< to the counters copy, log in $(COUNTERS_SYNTH)/equiv/"
	@$(EQUIV) out=$(COUNTERS_SYNTH) netlist=$< libs='$(SLOW_LIBS)' rtl='$(COUNTERS_RTL_FILES)' lanes=$(LANES)

# registers that the counters netlist adds to the metal change's, and those it drops
counters-added: $(COUNTERS_SYNTH)/$(TOP).v $(METAL_SYNTH)/$(TOP).v
	@grep -oE '^ +(DFF|SDF|DLL|DHL|ICG)[A-Za-z0-9_]+ +[^ ]+' $(METAL_SYNTH)/$(TOP).v | awk '{ print $$2 }' | sort \
	  > $(COUNTERS_SYNTH)/start.registers
	@grep -oE '^ +(DFF|SDF|DLL|DHL|ICG)[A-Za-z0-9_]+ +[^ ]+' $< | awk '{ print $$2 }' | sort > $(COUNTERS_SYNTH)/patched.registers
	@echo "registers added: $$(comm -13 $(COUNTERS_SYNTH)/start.registers $(COUNTERS_SYNTH)/patched.registers | wc -l)"
	@echo "registers removed:"; comm -23 $(COUNTERS_SYNTH)/start.registers $(COUNTERS_SYNTH)/patched.registers
	@paste $(METAL_SYNTH)/counts.txt $(COUNTERS_SYNTH)/counts.txt | awk '{ printf "%-16s %10s %10s\n", $$1, $$2, $$4 }'

# The patch to the metal-change netlist, derived from the counters netlist: registers and ports
# matched by name, every register input and output port compared by simulation of both
# netlists from the same random values and then proved, and the cone of each new or changed one
# taken back to the first start register or port, reusing a start net only where a proof shows
# it equal. Endpoints that no proof settles within its time stay as they are: they are the
# direction search's sums, for which the start netlist's own synthesis chose other values than
# this one's in states that the design never reaches. The final netlist is proved equal to the
# counters copy as a whole (counters-equiv-final). Without the proofs, a start net that was 0
# in every random pattern stood in for the stall count's all-ones compare (run record Counters
# 03).
COUNTERS_PATCH = $(COUNTERS_BUILD)/patch.json
COUNTERS_DERIVE_OPTIONS = --jobs 4
COUNTERS_DERIVE_LIBS = $(foreach vt,$(VTS),$(addprefix $(LIB_DIR)/asap7sc7p5t_,AO_$(vt)_TT_nldm_211120.lib.gz \
	INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz SEQ_$(vt)_TT_nldm_220123.lib \
	SIMPLE_$(vt)_TT_nldm_211120.lib.gz)) $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib

$(COUNTERS_BUILD)/derive.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(COUNTERS_SYNTH)/$(TOP).v $(METAL_RESULTS)/6_final.v eco/counters_derive.py > $@.new \
		|| { rm -f $@.new; exit 1; }
	@echo 'COUNTERS_DERIVE_OPTIONS=$(COUNTERS_DERIVE_OPTIONS)' >> $@.new
	@cmp -s $@.new $@ && rm $@.new || { echo "counters derive: inputs changed"; mv $@.new $@; }

$(COUNTERS_BUILD)/derive.inputs: $(COUNTERS_SYNTH)/$(TOP).v

$(COUNTERS_PATCH): $(COUNTERS_BUILD)/derive.inputs
	@python3 eco/counters_derive.py --new $(COUNTERS_SYNTH)/$(TOP).v --start $(METAL_RESULTS)/6_final.v \
		--liberty $(COUNTERS_DERIVE_LIBS) $(COUNTERS_DERIVE_OPTIONS) --work $(COUNTERS_BUILD)/derive --out $@ > $(COUNTERS_BUILD)/derive.log 2>&1 \
		|| { rm -f $@; tail -20 $(COUNTERS_BUILD)/derive.log; exit 1; }
	@grep -v '^    ' $(COUNTERS_BUILD)/derive.log

counters-derive: $(COUNTERS_PATCH)
