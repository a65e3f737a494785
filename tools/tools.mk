SYNTH = gatesyn tools/synth.tcl threads=4
SYNTH_DEPS = tools/synth.tcl tools/tools.mk

PNR = laypnr

SIM = poppy

EQUIV = tclsh tools/equiv.tcl threads=4 budget=3600
EQUIV_DEPS = tools/equiv.tcl tools/tools.mk
