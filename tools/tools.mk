SYNTH = gatesyn tools/synth.tcl threads=4
SYNTH_DEPS = tools/synth.tcl tools/tools.mk

PNR = laypnr

SIM = poppy

EQUIV = tclsh tools/equiv.tcl threads=4 budget=3600
EQUIV_DEPS = tools/equiv.tcl tools/tools.mk

# simulator options used by the own checks; SEED and MODULE are filled in per run
SIM_RUN = $(SIM) sim --threads
SIM_TOP = --top
SIM_LIST = -f
SIM_NO_DELAYS = -nospecify
SIM_RANDOM_START = --two-state=random:SEED --two-state-module MODULE --two-state-no-assert

# the router's own steps in the kit-update ECO: repair on the routed database, and the
# mending of the last routing markers
ECO_REPAIR_HOOK = tools/eco_repair.tcl
ECO_ROUTE_FINISH = tools/route_finish.tcl

# the router's own steps in the spare-cell ECO: nets kept to M2 and M3, and the wiring check
SPARE_ROUTER_HOOKS = tools/spare_route.tcl

# the router's own repair of the counters change's new logic before routing
COUNTERS_RESIZE_HOOK = tools/counters_resize.tcl
