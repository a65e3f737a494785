export GRADE_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(GRADE_SCRIPTS)/../flow/config.mk

# repair after detailed placement runs in a step that does not read the banned cells
export POST_DETAIL_PLACE_TCL = $(GRADE_SCRIPTS)/placed_repair.tcl
