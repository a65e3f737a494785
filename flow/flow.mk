FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(CURDIR)/build/flow
FLOW_NETLIST ?= $(CURDIR)/build/synth/cdef_search.v
FLOW_SDC ?= $(CURDIR)/constraints/func.sdc
FLOW_THREADS ?= 6
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/cdef_search/base

# The platform sets its own DONT_USE_CELLS, which only the command line overrides.
# Scan flops, clock gates and the xp cells stay usable, and DFFHQx4 stays banned because
# it has no scan twin.
FLOW_DONT_USE = DFFHQx4_ASAP7_75t_*

FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_BUILD) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_BUILD) \
	FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) \
	OPENROAD_EXE=$(PNR) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

FLOW_RUN = $(PNR) -no_init -threads $(FLOW_THREADS) -exit

.PHONY: floorplan place check-floorplan clean-flow flow-tool

flow-tool:
	@test -n "$(PNR)" || { echo "PNR is not set: the router's command comes from tools/tools.mk"; exit 1; }

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST) | flow-tool
	mkdir -p $(FLOW_RESULTS)
	cp $< $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC) | flow-tool
	mkdir -p $(FLOW_RESULTS)
	cp $< $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

# a changed hook or setting redoes the floorplan and all after it
$(FLOW_RESULTS)/settings.stamp: $(wildcard $(CURDIR)/flow/*.tcl) $(CURDIR)/flow/config.mk
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/2_1_floorplan.odb
	touch $@

floorplan: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOW_RESULTS)/settings.stamp
	$(FLOW_MAKE) floorplan

place: floorplan
	$(FLOW_MAKE) place

check-floorplan: $(FLOW_RESULTS)/3_place.odb
	FLOW_DESIGN=$< FLOW_RESULTS=$(FLOW_RESULTS) FLOW_CONFIG=$(CURDIR)/flow/config.mk \
	$(FLOW_RUN) $(CURDIR)/scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects
