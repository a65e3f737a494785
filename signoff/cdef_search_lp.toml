include = ["signoff/cdef_search.limits.toml", "signoff/bumps.toml", "signoff/cdef_search.design.toml"]

# the leakage recovery's results folder
[vars]
layout = "build/flow/results/asap7/cdef_search/lp"
kit = "build/eco/kit"

# the kit update's extraction rules at every corner, as for the kit-update database
[[corner]]
name = "SS"
role = "slow"
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "$kit/rcx_patterns.rules"

# no functional change, so the synthesized netlist stays the reference
[files]
synth = "build/synth/cdef_search.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[frozen]
start = "build/flow/results/asap7/cdef_search/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree", "placement"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "cells off the clock tree change threshold in place (SLVT to LVT or RVT, LVT to RVT) where their paths keep 15 ps of setup slack at SS; no cell moves and no wire, via or fill changes"

# The recovery's targets: setup at SS and hold at FF in both modes, and no cell added, removed
# or moved. The swaps and the power figure are recorded.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.015

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.015

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005

[[goal]]
figure = "cells_placed_changed"
value = "cells_added + cells_removed + cells_moved"
max = 0

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "power_mw"

[[goal]]
figure = "leakage_power_mw"

# The recovery's own checks, each on a bad input made in a copy of the build: they must fail there.
[[fault]]
name = "recovered_cells_moved"
build = "make fault-lp-moved FAULT_COPY=1"
command = "make check-lp"
says = "cells moved"
needs = ["build/flow/results/asap7/cdef_search/eco/6_final.def", "build/flow/results/asap7/cdef_search/lp/6_final.def"]
release = true

[[fault]]
name = "recovered_banned_cells"
build = "make fault-lp-banned FAULT_COPY=1"
command = "make lp-banned"
says = "24883 banned cells in the layout"
needs = ["build/flow/results/asap7/cdef_search/base/6_final.def", "build/flow/results/asap7/cdef_search/base/6_final.v", "build/flow/results/asap7/cdef_search/lp/6_final.def", "build/flow/results/asap7/cdef_search/lp/6_final.v"]
release = true

[[fault]]
name = "recovered_clock_buffer_small"
build = "make fault-lp-clock-slew FAULT_COPY=1"
command = "make lp-clock-check"
says = "clock pins over the slew limit"
needs = ["build/flow/results/asap7/cdef_search/lp/6_final.odb", "build/eco/kit/setRC.tcl", "build/eco/kit/rcx_patterns.rules"]
release = true

[[fault]]
name = "recovered_chain_cut_short"
build = "make fault-lp-chain FAULT_COPY=1"
command = "make lp-scan-shift"
says = "chains wrong"
needs = ["build/flow/results/asap7/cdef_search/lp/6_final.odb", "build/lp/checks/layout.v", "build/lp/checks/chains.f", "build/lp/checks/cells"]
release = true
