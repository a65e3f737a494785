export COMPACT_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(COMPACT_SCRIPTS)/../flow/config.mk

# repair after detailed placement runs in a step that does not read the banned cells
export POST_DETAIL_PLACE_TCL = $(COMPACT_SCRIPTS)/../fast/placed_repair.tcl

# outline: a plain rectangle at 1.2:1 from 62% starting utilization on the scan netlist
export START_UTILIZATION = 0.62
export OUTLINE_ASPECT = 1.2
export OUTLINE_SHAPE = rectangle
export PRE_FLOORPLAN_TCL = $(COMPACT_SCRIPTS)/outline.tcl

# pixel streams and clocks on the bottom edge, results, register interface and scan on the right
export FOOTPRINT_TCL = $(COMPACT_SCRIPTS)/pins.tcl

# memory columns on the left, error memories in the upper right corner
export MACRO_PLACEMENT_TCL = $(COMPACT_SCRIPTS)/macros.tcl

# clock tree: the 1.1 GHz design's tree and repair, with repeaters on long memory clock nets
export POST_CTS_TCL = $(COMPACT_SCRIPTS)/post_cts.tcl

# The first layout left two pins 1% over the slew limit at SS after extraction, with the
# repair at global route keeping a tenth in hand; it keeps a fifth here.
export SLEW_MARGIN = 20
