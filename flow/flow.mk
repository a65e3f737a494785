FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(CURDIR)/$(BUILD)/flow
FLOW_NETLIST ?= $(CURDIR)/$(SYNTH_OUT)/$(TOP).v
FLOW_SDC ?= $(CURDIR)/constraints/func.sdc
FLOW_SHIFT_SDC ?= $(CURDIR)/constraints/shift.sdc
FLOW_THREADS ?= 6
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/cdef_search/base
FLOW_PICTURES ?= $(CURDIR)/runs
FLOW_CONFIG ?= $(CURDIR)/flow/config.mk
FLOW_CONFIG_FILES ?= flow/config.mk
FLOW_LIMITS_FILE ?= signoff/cdef_search.limits.toml

# The platform sets its own DONT_USE_CELLS, which only the command line overrides.
# Scan flops, clock gates and the xp cells stay usable, and DFFHQx4 stays banned because
# it has no scan twin.
FLOW_DONT_USE ?= DFFHQx4_ASAP7_75t_*

FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_BUILD) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_BUILD) SET_RC_TCL=$(FLOW_RC_TCL) RCX_RULES=$(FLOW_RCX_RULES) \
	FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) \
	OPENROAD_EXE=$(PNR) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	KLAYOUT_TECH_FILE=$(FLOW_STREAM_TECH) -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

FLOW_RUN = $(PNR) -no_init -threads $(FLOW_THREADS) -exit
flow_setting = $(shell sed -n 's/^export $(1) *= *//p' $(CURDIR)/flow/config.mk)
FLOW_PLATFORM = $(FLOW_HOME)/platforms/asap7

# layer RC and extraction rules, and further inputs of every stage, such as an updated kit's files
FLOW_RC_TCL ?= $(FLOW_PLATFORM)/setRC.tcl
FLOW_RCX_RULES ?= $(FLOW_PLATFORM)/rcx_patterns.rules
FLOW_MORE_INPUTS ?=
FLOW_BANNED ?=
FLOW_SLOW_LIBS = $(foreach vt,LVT RVT SLVT,$(filter-out %FAKE.lib,$(wildcard $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*))) \
	$(FLOW_PLATFORM)/lib/NLDM/fakeram_256x128.lib $(FLOW_PLATFORM)/lib/NLDM/fakeram_256x64.lib
FLOW_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

.PHONY: floorplan place placed-timing drop-estimate layout-picture congestion-picture check-floorplan clean-flow flow-tool

flow-tool:
	@test -n "$(PNR)" || { echo "PNR is not set: the router's command comes from tools/tools.mk"; exit 1; }

# Stages are redone when the content of their inputs changes, not their dates. Each stage
# keeps a list of its inputs' checksums (and of its settings in config.mk) that is written
# only when it differs, and the stage's database depends on that list.
CTS_SETTINGS = CTS_ARGS|PRE_CTS_TCL|POST_CTS_TCL|SKIP_CTS_REPAIR_TIMING|TREE_SDC_FILE|HOLD_SLACK_MARGIN
ROUTE_SETTINGS = SKIP_INCREMENTAL_REPAIR|POST_GLOBAL_ROUTE_TCL|SLEW_MARGIN|PRE_DETAIL_ROUTE_TCL
FINAL_SETTINGS = PRE_FINAL_REPORT_TCL
PLACE_HOOKS = $(addprefix flow/,common.tcl outline.tcl footprint.tcl pins.tcl macros.tcl taps.tcl pdn.tcl \
	scan_swap.tcl scan_stitch.tcl delay_cells.tcl after_global_place.tcl release_channels.tcl \
	scan_enable.tcl placed_repair.tcl)
CTS_HOOKS = flow/cts.tcl flow/post_cts.tcl
ROUTE_HOOKS = flow/post_global_route.tcl flow/pre_detail_route.tcl
FINAL_HOOKS = flow/layer_rc.tcl
# inputs are named by their path in the checkout, so that a copy of the build keeps its stages
FLOW_SDC_INPUT = $(patsubst $(CURDIR)/%,%,$(FLOW_SDC))
FLOW_INPUTS_place = $(PLACE_HOOKS) $(patsubst $(CURDIR)/%,%,$(FLOW_NETLIST)) $(FLOW_SDC_INPUT) $(FLOW_MORE_INPUTS)
FLOW_INPUTS_cts = $(CTS_HOOKS) $(FLOW_MORE_INPUTS)
FLOW_INPUTS_route = $(ROUTE_HOOKS) $(FLOW_MORE_INPUTS)
FLOW_INPUTS_final = $(FINAL_HOOKS) $(FLOW_MORE_INPUTS)
FLOW_LINES_place = grep -h -v -E '^export ($(CTS_SETTINGS)|$(ROUTE_SETTINGS)|$(FINAL_SETTINGS)) ' $(FLOW_CONFIG_FILES); \
	echo 'FROZEN_OUTLINE=$(FROZEN_OUTLINE) DONT_USE=$(FLOW_DONT_USE)'
FLOW_LINES_cts = grep -h -E '^export ($(CTS_SETTINGS)) ' $(FLOW_CONFIG_FILES)
FLOW_LINES_route = grep -h -E '^export ($(ROUTE_SETTINGS)) ' $(FLOW_CONFIG_FILES)
FLOW_LINES_final = grep -h -E '^export ($(FINAL_SETTINGS)) ' $(FLOW_CONFIG_FILES)

$(FLOW_RESULTS)/place.inputs: $(FLOW_NETLIST) $(FLOW_SDC)

$(FLOW_RESULTS)/%.inputs: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(FLOW_INPUTS_$*) && $(FLOW_LINES_$*); } > $@.new || { rm -f $@.new; exit 1; }
	@cmp -s $@.new $@ && rm $@.new || { echo "$*: inputs changed"; mv $@.new $@; }

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST) | flow-tool
	mkdir -p $(FLOW_RESULTS)
	cmp -s $< $@ || cp $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC) | flow-tool
	mkdir -p $(FLOW_RESULTS)
	cmp -s $< $@ || cp $< $@

# synthesis view, floorplan and placement
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/place.inputs | $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc
	rm -f $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/2_*.odb $(FLOW_RESULTS)/3_*.odb
	$(FLOW_MAKE) place

floorplan: $(FLOW_RESULTS)/place.inputs | $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) floorplan

place: $(FLOW_RESULTS)/3_place.odb

$(FLOW_RESULTS)/3_place.def: $(FLOW_RESULTS)/3_place.odb
	FLOW_DESIGN=$< FLOW_DEF=$@ $(FLOW_RUN) $(CURDIR)/flow/write_def.tcl

check-floorplan: $(FLOW_RESULTS)/3_place.odb
	FLOW_DESIGN=$< FLOW_RESULTS=$(FLOW_RESULTS) FLOW_CONFIG="$(addprefix $(CURDIR)/,$(FLOW_CONFIG_FILES))" \
	FLOW_LIMITS=$(CURDIR)/$(FLOW_LIMITS_FILE) $(FLOW_RUN) $(CURDIR)/scripts/check_floorplan.tcl

FLOW_TIMING_ENV = FLOW_DESIGN=$(FLOW_RESULTS)/3_place.odb FLOW_RESULTS=$(FLOW_RESULTS) \
	FLOW_REPORTS=$(FLOW_BUILD)/reports/asap7/cdef_search/base FLOW_LIBS="$(FLOW_SLOW_LIBS)" \
	FLOW_RC=$(FLOW_RC_TCL) FLOW_FASTROUTE=$(FLOW_PLATFORM)/fastroute.tcl \
	MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) \
	MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) MIN_CLK_ROUTING_LAYER=M4

placed-timing: $(FLOW_RESULTS)/3_place.odb
	$(FLOW_TIMING_ENV) FLOW_MODE=func FLOW_MODE_SDC=$(FLOW_SDC) \
	$(FLOW_RUN) $(CURDIR)/flow/placed_timing.tcl > $(FLOW_RESULTS)/placed_func.log 2>&1 \
	|| { tail -20 $(FLOW_RESULTS)/placed_func.log; exit 1; }
	$(FLOW_TIMING_ENV) FLOW_MODE=shift FLOW_MODE_SDC=$(FLOW_SHIFT_SDC) \
	$(FLOW_RUN) $(CURDIR)/flow/placed_timing.tcl > $(FLOW_RESULTS)/placed_shift.log 2>&1 \
	|| { tail -20 $(FLOW_RESULTS)/placed_shift.log; exit 1; }
	@grep -h -E "^(func|shift|placed) " $(FLOW_RESULTS)/placed_func.log $(FLOW_RESULTS)/placed_shift.log

drop-estimate: $(FLOW_RESULTS)/3_place.odb
	FLOW_DESIGN=$< FLOW_SDC=$(FLOW_SDC) FLOW_LIBS="$(FLOW_SLOW_LIBS)" FLOW_RC=$(FLOW_RC_TCL) \
	FLOW_SCRIPTS=$(CURDIR)/flow FLOW_LIMITS=$(CURDIR)/$(FLOW_LIMITS_FILE) FLOW_VOLTAGE=0.63 \
	FLOW_REPORTS=$(FLOW_BUILD)/reports/asap7/cdef_search/base \
	$(FLOW_RUN) $(CURDIR)/flow/drop_estimate.tcl > $(FLOW_RESULTS)/drop_estimate.log 2>&1 \
	|| { tail -20 $(FLOW_RESULTS)/drop_estimate.log; exit 1; }
	@grep "^drop " $(FLOW_RESULTS)/drop_estimate.log

layout-picture: $(FLOW_RESULTS)/3_place.def
	mkdir -p $(FLOW_PICTURES)
	QT_QPA_PLATFORM=offscreen FLOW_LEFS="$(FLOW_LEFS)" FLOW_DEF=$< FLOW_PICTURES=$(FLOW_PICTURES) \
	FLOW_PICTURE_NAME=placement openroad -no_init -exit $(CURDIR)/flow/picture.tcl

# congestion of a global route on the clock tree stage's database, as a map with the macros
congestion-picture: $(FLOW_RESULTS)/4_cts.odb flow/congestion_picture.tcl scripts/congestion_map.py | flow-tool
	mkdir -p $(FLOW_PICTURES)
	$(FLOW_TIMING_ENV) FLOW_DESIGN=$< FLOW_CONGESTION=$(FLOW_RESULTS)/congestion.csv \
	$(FLOW_RUN) $(CURDIR)/flow/congestion_picture.tcl > $(FLOW_RESULTS)/congestion_picture.log 2>&1 \
	|| { tail -20 $(FLOW_RESULTS)/congestion_picture.log; exit 1; }
	python3 scripts/congestion_map.py $(FLOW_RESULTS)/congestion.csv $(FLOW_PICTURES)/congestion.png

clean-flow:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects

# Stages after placement. Each restarts from the saved database of the stage before, so a
# changed hook or setting of that stage is taken up without a new placement.
.PHONY: cts grt route final gds final-def eco-fix routed-picture views

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/cts.inputs | flow-tool
	rm -f $(FLOW_RESULTS)/4_*.odb
	$(FLOW_MAKE) do-cts

cts: $(FLOW_RESULTS)/4_cts.odb

# timing of a stage in both modes at the slow, fast and typical corners
# The kit also ships a later SIMPLE RVT FF library (250407) beside the one that the flow reads;
# the flow's own is taken, so that the fast corner has one view of each cell.
corner_libs = $(foreach vt,LVT RVT SLVT,$(filter-out %FAKE.lib %_250407.lib.gz,$(wildcard $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_*))) \
	$(FLOW_PLATFORM)/lib/NLDM/fakeram_256x128.lib $(FLOW_PLATFORM)/lib/NLDM/fakeram_256x64.lib
STAGE_DESIGN_cts = 4_cts.odb
STAGE_DESIGN_grt = 5_1_grt.odb
STAGE_DESIGN_routed = 5_3_fillcell.odb
STAGE_DESIGN_route = 5_route.odb
STAGE_DESIGN_final = 6_final.odb
STAGE_DESIGN_eco = 5_route_eco.odb
STAGE_PARASITICS_cts = placement
STAGE_PARASITICS_grt = global_routing
STAGE_PARASITICS_routed = extraction
STAGE_PARASITICS_route = extraction
STAGE_PARASITICS_final = extraction
STAGE_PARASITICS_eco = extraction
CORNER_LIBS_slow = $(call corner_libs,SS)
CORNER_LIBS_fast = $(call corner_libs,FF)
CORNER_LIBS_typical = $(call corner_libs,TT)

timing-%:
	@test -f $(FLOW_RESULTS)/$(STAGE_DESIGN_$*) || { echo "$(FLOW_RESULTS)/$(STAGE_DESIGN_$*) is missing"; exit 1; }
	@mkdir -p $(FLOW_BUILD)/reports/asap7/cdef_search/base
	@for mode in func shift; do \
	  sdc=$(FLOW_SDC); test $$mode = shift && sdc=$(FLOW_SHIFT_SDC); \
	  for corner in slow fast typical; do \
	    case $$corner in slow) libs="$(CORNER_LIBS_slow)";; fast) libs="$(CORNER_LIBS_fast)";; \
	      *) libs="$(CORNER_LIBS_typical)";; esac; \
	    log=$(FLOW_RESULTS)/timing_$*_$${mode}_$$corner.log; \
	    $(FLOW_TIMING_ENV) FLOW_DESIGN=$(FLOW_RESULTS)/$(STAGE_DESIGN_$*) FLOW_STAGE=$* FLOW_MODE=$$mode FLOW_MODE_SDC=$$sdc \
	    FLOW_CORNER=$$corner FLOW_LIBS="$$libs" FLOW_PARASITICS=$(STAGE_PARASITICS_$*) \
	    FLOW_RCX=$(FLOW_RCX_RULES) \
	    $(FLOW_RUN) $(CURDIR)/flow/stage_timing.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    grep -h "^$* " $$log; \
	  done; \
	done

grt: $(FLOW_RESULTS)/4_cts.odb | flow-tool
	$(FLOW_MAKE) do-5_1_grt

# global route, detailed route and fill
ifeq ($(FLOW_ROUTE_ECO),)
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/route.inputs | flow-tool
	rm -f $(FLOW_RESULTS)/5_*.odb
	$(FLOW_MAKE) do-route
else
$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/route.inputs | flow-tool
	rm -f $(FLOW_RESULTS)/5_*.odb
	$(FLOW_MAKE) do-5_1_grt do-5_2_route do-5_3_fillcell

# An ECO round on the routed database repairs the setup and hold ends that the router's
# wires leave short of their margins, and its result is the routed stage's database.
FLOW_INPUTS_eco = flow/eco.tcl $(FLOW_SDC_INPUT) $(FLOW_MORE_INPUTS)
FLOW_LINES_eco = echo 'ROUTE_ECO_SETUP_MARGIN=$(ROUTE_ECO_SETUP_MARGIN) ROUTE_ECO_HOLD_MARGIN=$(ROUTE_ECO_HOLD_MARGIN) BANNED=$(FLOW_BANNED)' \
	$(if $(ROUTE_ECO_REPAIR_DESIGN),&& echo 'ROUTE_ECO_REPAIR_DESIGN=$(ROUTE_ECO_REPAIR_DESIGN)')

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/eco.inputs | flow-tool
	rm -f $@ $(FLOW_RESULTS)/6_*.odb
	@$(FLOW_TIMING_ENV) FLOW_DESIGN=$< FLOW_MODE_SDC=$(FLOW_SDC) \
	FLOW_SLOW_LIBS="$(CORNER_LIBS_slow)" FLOW_FAST_LIBS="$(CORNER_LIBS_fast)" \
	FLOW_RCX=$(FLOW_RCX_RULES) ECO_SETUP_MARGIN=$(ROUTE_ECO_SETUP_MARGIN) \
	ECO_HOLD_MARGIN=$(ROUTE_ECO_HOLD_MARGIN) ECO_REPAIR_DESIGN=$(ROUTE_ECO_REPAIR_DESIGN) \
	FLOW_BANNED='$(FLOW_BANNED)' FLOW_ECO_DESIGN=$(FLOW_RESULTS)/5_4_eco.odb \
	FLOW_ECO_SDC=$(FLOW_RESULTS)/5_route.sdc \
	$(FLOW_RUN) $(CURDIR)/flow/eco.tcl > $(FLOW_RESULTS)/5_4_eco.log 2>&1 || { tail -20 $(FLOW_RESULTS)/5_4_eco.log; exit 1; }
	@grep -E "^ECO|worst slack|violations are left" $(FLOW_RESULTS)/5_4_eco.log
	cp $(FLOW_RESULTS)/5_4_eco.odb $@
endif

route: $(FLOW_RESULTS)/5_route.odb

# final report with extraction, netlist and DEF
$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/final.inputs | flow-tool
	rm -f $(FLOW_RESULTS)/6_*.odb
	$(FLOW_MAKE) do-finish

# The GDS merge streams the DEF with the platform's KLayout technology, in a copy that leaves
# out the DEF's placement blockages. The notch's blockage would otherwise come out on a layer
# that the kit's layer map does not name, and it holds nothing that the mask needs.
FLOW_STREAM_TECH = $(FLOW_BUILD)/stream/asap7.lyt

# every GDS is written with fixed dates, so that a rebuild gives the same file
GDS_FIXED_TIME = python3 $(CURDIR)/scripts/gds_time.py

$(FLOW_STREAM_TECH): FORCE
	@mkdir -p $(@D)
	@sed 's|<produce-placement-blockages>true<|<produce-placement-blockages>false<|' \
	  $(FLOW_PLATFORM)/KLayout/asap7.lyt > $@.new
	@grep -q '<produce-placement-blockages>false<' $@.new \
	  || { echo "$(FLOW_PLATFORM)/KLayout/asap7.lyt has no placement blockage setting"; rm $@.new; exit 1; }
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb $(FLOW_STREAM_TECH) scripts/gds_time.py | flow-tool
	$(FLOW_MAKE) do-gds
	$(GDS_FIXED_TIME) $@

final: $(FLOW_RESULTS)/6_final.odb
gds: $(FLOW_RESULTS)/6_final.gds

routed-picture: $(FLOW_RESULTS)/6_final.def
	QT_QPA_PLATFORM=offscreen FLOW_LEFS="$(FLOW_LEFS)" FLOW_DEF=$< FLOW_PICTURE=$(FLOW_PICTURES)/layout.png \
	openroad -no_init -exit $(CURDIR)/flow/routed_picture.tcl

# An ECO round on the routed database for the setup or hold ends that still miss. It writes
# 5_route_eco.odb and takes its place as 5_route.odb, so that make final streams it.
ECO_SETUP_MARGIN ?= 0
ECO_HOLD_MARGIN ?= $(call flow_setting,HOLD_SLACK_MARGIN)

eco-fix: $(FLOW_RESULTS)/5_route.odb | flow-tool
	@$(FLOW_TIMING_ENV) FLOW_DESIGN=$< FLOW_MODE_SDC=$(FLOW_SDC) \
	FLOW_SLOW_LIBS="$(CORNER_LIBS_slow)" FLOW_FAST_LIBS="$(CORNER_LIBS_fast)" \
	FLOW_RCX=$(FLOW_RCX_RULES) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) FLOW_BANNED='$(FLOW_BANNED)' FLOW_ECO_DESIGN=$(FLOW_RESULTS)/5_route_eco.odb \
	FLOW_ECO_SDC=$(FLOW_RESULTS)/5_route_eco.sdc \
	$(FLOW_RUN) $(CURDIR)/flow/eco.tcl > $(FLOW_RESULTS)/eco.log 2>&1 || { tail -20 $(FLOW_RESULTS)/eco.log; exit 1; }
	@grep -E "^ECO|worst slack|violations are left" $(FLOW_RESULTS)/eco.log
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route_before_eco.odb
	cp $(FLOW_RESULTS)/5_route_eco.odb $(FLOW_RESULTS)/5_route.odb
	cp $(FLOW_RESULTS)/5_route_eco.sdc $(FLOW_RESULTS)/5_route.sdc

$(FLOW_RESULTS)/6_final.def: $(FLOW_RESULTS)/6_final.odb flow/final_def.tcl | flow-tool
	FLOW_DESIGN=$< FLOW_DEF=$@ $(FLOW_RUN) $(CURDIR)/flow/final_def.tcl

final-def: $(FLOW_RESULTS)/6_final.def

# Hand-off views of the final layout: LEF, netlist, DEF and GDS, and for each corner the
# extracted SPEF and a Liberty timing view. Each corner is written in a session of its own,
# so that no view takes another corner's delays.
FLOW_VIEWS = $(FLOW_BUILD)/views
VIEW_CORNERS = SS FF TT
VIEW_MODES = func shift

$(FLOW_VIEWS)/view.sdc: $(FLOW_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# SDC views that read without the sign-off installation, one a mode and corner: the port
# budgets as figures against the clock ports, timed from the views' own netlist and SPEF.
STA = sta -no_splash -exit

define write_sdc_views
	@rm -f $(1)/cdef_search_*.sdc
	@for mode in $(VIEW_MODES); do \
	  sdc=$(FLOW_SDC); test $$mode = shift && sdc=$(FLOW_SHIFT_SDC); \
	  for corner in $(VIEW_CORNERS); do \
	    case $$corner in SS) libs="$(CORNER_LIBS_slow)";; FF) libs="$(CORNER_LIBS_fast)";; *) libs="$(CORNER_LIBS_typical)";; esac; \
	    FLOW_LIBS="$$libs" FLOW_NETLIST=$(1)/cdef_search.v FLOW_TOP=cdef_search FLOW_SPEF=$(1)/cdef_search_$$corner.spef \
	    FLOW_CORNER=$$corner FLOW_MODE_SDC=$$sdc FLOW_SDC_VIEW=$(1)/cdef_search_$${mode}_$$corner.sdc \
	    $(STA) $(CURDIR)/flow/sdc_view.tcl > $(1)/sdc_$${mode}_$$corner.log 2>&1 & \
	  done; \
	done; wait
	@for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  test -s $(1)/cdef_search_$${mode}_$$corner.sdc \
	    || { tail -5 $(1)/sdc_$${mode}_$$corner.log; echo "the SDC view of $$mode at $$corner was not written"; exit 1; }; \
	done; done
endef

views: $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds $(FLOW_VIEWS)/view.sdc flow/views.tcl flow/sdc_view.tcl | flow-tool
	@first=1; for corner in $(VIEW_CORNERS); do \
	  case $$corner in SS) libs="$(CORNER_LIBS_slow)";; FF) libs="$(CORNER_LIBS_fast)";; *) libs="$(CORNER_LIBS_typical)";; esac; \
	  FLOW_DESIGN=$(FLOW_RESULTS)/6_final.odb FLOW_LIBS="$$libs" FLOW_CORNER=$$corner FLOW_VIEWS=$(FLOW_VIEWS) \
	  FLOW_RC=$(FLOW_RC_TCL) FLOW_RCX=$(FLOW_RCX_RULES) \
	  FLOW_VIEW_SDC=$(FLOW_VIEWS)/view.sdc FLOW_WRITE_SHARED=$$first \
	  $(FLOW_RUN) $(CURDIR)/flow/views.tcl > $(FLOW_VIEWS)/views_$$corner.log 2>&1 \
	    || { tail -20 $(FLOW_VIEWS)/views_$$corner.log; exit 1; }; \
	  first=0; \
	done
	$(call write_sdc_views,$(FLOW_VIEWS))
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_VIEWS)/cdef_search.gds
	@ls $(FLOW_VIEWS)
