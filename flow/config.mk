export DESIGN_NAME = cdef_search
export PLATFORM = asap7

export FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# netlist and constraints
export VERILOG_FILES = $(FLOW_NETLIST)
export SDC_FILE = $(FLOW_SDC)

# libraries and memories
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Vt plan
# LVT comes first, so the flops, clock and hold buffers, ties and taps are LVT. Repair may
# take any of the three, and the placed report counts the SLVT share against its 32% limit.
export ASAP7_USE_VT = LVT RVT SLVT

# routing layers, M8 and M9 for the grid only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# outline
export START_UTILIZATION = 0.54
export OUTLINE_ASPECT = 1.6
export NOTCH_WIDTH_SHARE = 0.40
export NOTCH_HEIGHT_SHARE = 0.45
export OUTLINE_MARGIN = 2.16
# Frozen with the RTL: the die that 54% starting utilization gave on the scan netlist, with the
# notch from the shares above. Empty derives the die again from the netlist.
export FROZEN_OUTLINE ?= 293.328 183.330
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/footprint.tcl

# pins
export SIDE_PIN_LAYER = M4
export BOTTOM_PIN_LAYER = M5

# memories
export MEMORY_COLUMN_HEIGHT = 168
# About one row between set b and set a, on the 48 nm macro grid: when they abut, a memory's
# lowest read-data pin sits 48 nm above the lower memory's M4 obstruction, under the 72 nm
# that wide metal needs.
export MEMORY_SET_GAP = 0.288
export MEMORY_CHANNEL = 14.04
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl

# taps and power grid
export TAPCELL_TCL = $(FLOW_SCRIPTS)/taps.tcl
export TAP_RULE = 30
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/layer_rc.tcl

# scan
export SCAN_CHAINS = 8
export RESET_PORTS = rst_n reg_rst_n
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/delay_cells.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/after_global_place.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/delay_cells.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/delay_cells.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/placed_repair.tcl

# Port buffering takes the smallest buffer, which with the xp cells free is the HB1xp67
# delay cell, and repair leaves port buffers as they are.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx4_ASAP7_75t_L
export SKIP_REPORT_METRICS = 1

# clock tree
# The trees are built of BUFx12 in LVT with a bound on skew. Timing repair follows in
# POST_CTS_TCL, once the constraints have been read against the built tree.
export CTS_ARGS = -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L -max_skew 25
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TREE_SDC_FILE = $(FLOW_SDC)
export HOLD_SLACK_MARGIN = 5

# global route
# Repair runs in POST_GLOBAL_ROUTE_TCL in place of the stock one, so that the constraints are
# read against the routed clock and the HB delay cells stay out of the setup repair.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_global_route.tcl
# slew repair on global-route parasitics keeps a tenth in hand for the detailed wires
export SLEW_MARGIN = 10

# detailed route and fill
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_detail_route.tcl
