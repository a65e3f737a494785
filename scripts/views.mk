VIEWS_THREADS ?= 4
VIEWS_RUN = $(PNR) -no_init -threads $(VIEWS_THREADS) -exit
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
views_corner_libs = $(CORNER_LIBS_$(if $(filter SS,$(1)),slow,$(if $(filter FF,$(1)),fast,typical)))

.PHONY: eco-views lp-views spare-views metal-views counters-views check-views check-views-faults

# Hand-off views of a database that follows the kit update, at the updated layer RC and
# extraction rules: $(1) the database's results, $(2) the views, $(3) a copy of the database.
# The database and GDS are copied and compared before any view is written, so that the views
# come from one database even when its stage runs again meanwhile.
define write_updated_views
	@for file in $(1)/6_final.odb $(1)/6_final.gds $(ECO_KIT)/setRC.tcl $(ECO_KIT)/rcx_patterns.rules; do \
	  test -s $$file || { echo "$@: $$file is missing"; exit 1; }; \
	done
	@test $(1)/6_final.gds -nt $(1)/6_final.odb \
	  || { echo "$@: the GDS is older than its database, so its stage has not finished"; exit 1; }
	rm -rf $(2) $(3)
	mkdir -p $(2) $(3)
	cp $(1)/6_final.odb $(1)/6_final.gds $(3)/
	@for file in 6_final.odb 6_final.gds; do \
	  cmp -s $(1)/$$file $(3)/$$file || { echo "$@: $(1)/$$file changed while it was copied"; exit 1; }; \
	done
	grep -v '^set_driving_cell' $(FLOW_SDC) > $(2)/view.sdc
	@first=1; for corner in SS FF TT; do \
	  case $$corner in SS) libs="$(call views_corner_libs,SS)";; FF) libs="$(call views_corner_libs,FF)";; \
	    *) libs="$(call views_corner_libs,TT)";; esac; \
	  FLOW_DESIGN=$(3)/6_final.odb FLOW_LIBS="$$libs" FLOW_CORNER=$$corner FLOW_VIEWS=$(2) \
	  FLOW_RC=$(abspath $(ECO_KIT))/setRC.tcl FLOW_RCX=$(abspath $(ECO_KIT))/rcx_patterns.rules \
	  FLOW_VIEW_SDC=$(2)/view.sdc FLOW_WRITE_SHARED=$$first FLOW_OUTLINE_SHAPE=$(VIEWS_OUTLINE_SHAPE) \
	  $(VIEWS_RUN) $(CURDIR)/flow/views.tcl > $(2)/views_$$corner.log 2>&1 \
	    || { tail -20 $(2)/views_$$corner.log; exit 1; }; \
	  first=0; \
	done
	$(call write_sdc_views,$(2))
	cp $(3)/6_final.gds $(2)/$(TOP).gds
	cd $(3) && sha256sum 6_final.odb 6_final.gds > $(2)/source.sha256
	@ls $(2)
endef

# notched, or rectangle for the compact derivative
VIEWS_OUTLINE_SHAPE ?= notched

ECO_VIEWS = $(FLOW_BUILD)/views_eco
LP_VIEWS = $(FLOW_BUILD)/views_lp
SPARE_VIEWS = $(FLOW_BUILD)/views_spare
METAL_VIEWS = $(FLOW_BUILD)/views_metal
COUNTERS_VIEWS = $(FLOW_BUILD)/views_counters

eco-views: flow/views.tcl flow/sdc_view.tcl $(FLOW_SDC) $(FLOW_SHIFT_SDC) | flow-tool
	$(call write_updated_views,$(ECO_RESULTS),$(ECO_VIEWS),$(abspath $(ECO_BUILD))/views_source)

lp-views: flow/views.tcl flow/sdc_view.tcl $(FLOW_SDC) $(FLOW_SHIFT_SDC) | flow-tool
	$(call write_updated_views,$(LP_RESULTS),$(LP_VIEWS),$(abspath $(LP_BUILD))/views_source)

spare-views: flow/views.tcl flow/sdc_view.tcl $(FLOW_SDC) $(FLOW_SHIFT_SDC) | flow-tool
	$(call write_updated_views,$(SPARE_RESULTS),$(SPARE_VIEWS),$(abspath $(SPARE_BUILD))/views_source)

metal-views: flow/views.tcl flow/sdc_view.tcl $(FLOW_SDC) $(FLOW_SHIFT_SDC) | flow-tool
	$(call write_updated_views,$(METAL_RESULTS),$(METAL_VIEWS),$(abspath $(METAL_BUILD))/views_source)

counters-views: flow/views.tcl flow/sdc_view.tcl $(FLOW_SDC) $(FLOW_SHIFT_SDC) | flow-tool
	$(call write_updated_views,$(COUNTERS_LAYOUT_RESULTS),$(COUNTERS_VIEWS),$(abspath $(COUNTERS_BUILD))/views_source)

# reading the views back
VIEWS_DIR ?= $(FLOW_VIEWS)
VIEWS_CHECKS = $(BUILD)/views_check
VIEWS_SIGNAL_LAYERS = M1 M2 M3 M4 M5 M6 M7
VIEWS_GRID_LAYERS = M8 M9
VIEWS_MEMORY = fakeram_256x128
# settings files, a later one overriding an earlier one
VIEWS_CONFIG ?= flow/config.mk
# the kit's own layer map, beside the stream map of the flow's KLayout technology
PDK_ROOT ?= /opt/pdk
VIEWS_KIT_LAYER_MAP = $(PDK_ROOT)/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap
VIEWS_REFERENCE_func ?= constraints/func.sdc
VIEWS_REFERENCE_shift ?= constraints/shift.sdc
VIEWS_SITE = $(shell sed -n 's/^export PLACE_SITE *?*= *//p' $(FLOW_PLATFORM)/config.mk)

check_views = $(VIEWS_PYTHON) scripts/check_views.py --views $(1) --top $(TOP) --rtl rtl/$(TOP).sv \
	--config $(VIEWS_CONFIG) --pnr '$(VIEWS_RUN)' --tcl scripts/check_views.tcl --lefs '$(FLOW_LEFS)' \
	$(foreach corner,SS FF TT,--libs $(corner) '$(call views_corner_libs,$(corner))') \
	--layer-map $(FLOW_PLATFORM)/KLayout/asap7.lyt --site '$(VIEWS_SITE)' --memory $(VIEWS_MEMORY) \
	--signal-layers $(VIEWS_SIGNAL_LAYERS) --grid-layers $(VIEWS_GRID_LAYERS) --work $(VIEWS_CHECKS)/$(2) \
	--sta '$(STA)' --sdc-tcl scripts/check_sdc_view.tcl --kit-layer-map $(VIEWS_KIT_LAYER_MAP) \
	--reference func $(VIEWS_REFERENCE_func) --reference shift $(VIEWS_REFERENCE_shift)

check-views: scripts/check_views.py scripts/check_views.tcl scripts/check_sdc_view.tcl | flow-tool
	@$(call check_views,$(VIEWS_DIR),$(notdir $(patsubst %/,%,$(VIEWS_DIR))))

# bad copies of the views in VIEWS_DIR, for the outline that VIEWS_CONFIG gives
# The copies stand beside a reference copy whose LEF has any notch free and the core covered.
# The reference must pass, and each bad copy must fail with the finding of its fault.
VIEWS_FAULTS = $(BUILD)/views_faults

check-views-faults: tests/own/views_faults.py scripts/check_views.py scripts/check_views.tcl scripts/check_sdc_view.tcl | flow-tool
	@rm -rf $(VIEWS_FAULTS)
	@$(VIEWS_PYTHON) tests/own/views_faults.py --views $(VIEWS_DIR) --out $(VIEWS_FAULTS) --top $(TOP) \
	  --config $(VIEWS_CONFIG) --lefs $(FLOW_LEFS) --site '$(VIEWS_SITE)' --signal-layers $(VIEWS_SIGNAL_LAYERS) \
	  --mode-sdc func $(VIEWS_REFERENCE_func) --mode-sdc shift $(VIEWS_REFERENCE_shift)
	@status=0; for copy in $$(cat $(VIEWS_FAULTS)/copies.txt); do \
	  $(call check_views,$(VIEWS_FAULTS)/$$copy,faults/$$copy) > $(VIEWS_FAULTS)/$$copy.log 2>&1; \
	  result=$$?; \
	  if [ $$copy = reference ]; then \
	    if [ $$result -eq 0 ]; then echo "reference: check-views passed"; \
	    else grep -E '^FAIL' $(VIEWS_FAULTS)/$$copy.log; echo "reference: check-views failed the reference copy"; status=1; fi; \
	  elif [ $$result -ne 0 ] && grep -q -E -f $(VIEWS_FAULTS)/$$copy/expect.txt $(VIEWS_FAULTS)/$$copy.log; then \
	    echo "$$copy: check-views failed, $$(grep -c '^FAIL' $(VIEWS_FAULTS)/$$copy.log) findings"; \
	    grep -E '^FAIL' $(VIEWS_FAULTS)/$$copy.log | sed 's/^/  /'; \
	  else \
	    tail -5 $(VIEWS_FAULTS)/$$copy.log; echo "$$copy: check-views did not find the fault"; status=1; \
	  fi; \
	done; \
	test $$status -eq 0 && echo "check-views passed the reference copy and failed every bad copy"
