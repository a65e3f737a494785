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
