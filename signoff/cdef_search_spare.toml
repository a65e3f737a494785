include = ["signoff/cdef_search.limits.toml", "signoff/bumps.toml", "signoff/cdef_search.design.toml"]

# the spare-cell database's results folder
[vars]
layout = "build/flow/results/asap7/cdef_search/spare"
kit = "build/eco/kit"

# the kit update's extraction rules at every corner, as for the databases before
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

# the spare cells add no function, so the synthesized netlist stays the reference
[files]
synth = "build/synth/cdef_search.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[frozen]
start = "build/flow/results/asap7/cdef_search/lp/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree", "placement"]
layers = ["M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "V3"]
except = ["spare_*"]
reason = "spare clusters (spare_*, their tie cells among them) are placed in the fill's free sites, where the fill gives way and is placed again around them; each spare flop is a new register on a clock pin tied low. The ties are routed on M2 and M3, and nets on M1 to M3 near the clusters may move on those layers, so M4 to M9 and V3 to V9 keep every wire and via"

# The spare-cell database's targets: setup at SS and hold at FF in both modes, and no start
# cell moved, removed or resized. The cells added, the nets rerouted and the power are recorded.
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
figure = "cells_start_changed"
value = "cells_moved + cells_removed + cells_resized"
max = 0

[[goal]]
figure = "cells_added"

[[goal]]
figure = "nets_rerouted"

[[goal]]
figure = "power_mw"

[[goal]]
figure = "leakage_power_mw"

# The spare cells' own checks and the frozen design's clock and scan checks, each on a bad
# input made in a copy of the build: they must fail there.
[[fault]]
name = "spare_cluster_incomplete"
build = "make fault-spare-incomplete FAULT_COPY=1"
command = "make check-spare"
says = "partial clusters"
needs = ["build/flow/results/asap7/cdef_search/lp/6_final.def", "build/flow/results/asap7/cdef_search/spare/6_final.def"]
release = true

[[fault]]
name = "spare_input_untied"
build = "make fault-spare-untied FAULT_COPY=1"
command = "make check-spare"
says = "spare inputs not on their tie net"
needs = ["build/flow/results/asap7/cdef_search/lp/6_final.def", "build/flow/results/asap7/cdef_search/spare/6_final.def"]
release = true

[[fault]]
name = "spare_output_loaded"
build = "make fault-spare-loaded FAULT_COPY=1"
command = "make check-spare"
says = "spare outputs loaded"
needs = ["build/flow/results/asap7/cdef_search/lp/6_final.def", "build/flow/results/asap7/cdef_search/spare/6_final.def"]
release = true

[[fault]]
name = "spare_cluster_missing"
build = "make fault-spare-uncovered FAULT_COPY=1"
command = "make check-spare"
says = "cells beyond 20 um of a complete cluster"
needs = ["build/flow/results/asap7/cdef_search/lp/6_final.def", "build/flow/results/asap7/cdef_search/spare/6_final.def"]
release = true

[[fault]]
name = "spare_start_cell_moved"
build = "make fault-spare-moved FAULT_COPY=1"
command = "make check-spare"
says = "cells moved"
needs = ["build/flow/results/asap7/cdef_search/lp/6_final.def", "build/flow/results/asap7/cdef_search/spare/6_final.def"]
release = true

[[fault]]
name = "spare_clock_buffer_small"
build = "make fault-spare-clock-slew FAULT_COPY=1"
command = "make spare-clock-check"
says = "clock pins over the slew limit"
needs = ["build/flow/results/asap7/cdef_search/spare/6_final.odb", "build/eco/kit/setRC.tcl", "build/eco/kit/rcx_patterns.rules"]
release = true

[[fault]]
name = "spare_chain_cut_short"
build = "make fault-spare-chain FAULT_COPY=1"
command = "make spare-scan-shift"
says = "chains wrong"
needs = ["build/flow/results/asap7/cdef_search/spare/6_final.odb", "build/spare/checks/layout.v", "build/spare/checks/chains.f", "build/spare/checks/cells"]
release = true
