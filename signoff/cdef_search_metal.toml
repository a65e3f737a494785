include = ["signoff/cdef_search.limits.toml", "signoff/bumps.toml", "signoff/cdef_search_metal.design.toml"]

# the metal-change database's results folder
[vars]
layout = "build/flow/results/asap7/cdef_search/metal"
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

# the patched RTL's own netlist, from the frozen design's synthesis script and settings
[files]
synth = "build/metal/synth/cdef_search.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[frozen]
start = "build/flow/results/asap7/cdef_search/spare/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "V4"]
except = ["spare_34_sdfh"]
reason = "the metal change clocks one spare flop (spare_34_sdfh, the copied flag) from a leaf of the core clock, so it joins the clock tree as a new sink; no cell is added, moved or resized. Touched nets are routed again on M2 to M4, so M5 to M9 and V4 to V9 keep every wire and via, one metal and one via layer more than the change must keep"

# The metal-change database's targets: setup at SS and hold at FF in both modes, no cell added,
# and no start cell moved, removed or resized. The nets rerouted and the power are recorded.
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
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_start_changed"
value = "cells_moved + cells_removed + cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

[[goal]]
figure = "power_mw"

[[goal]]
figure = "leakage_power_mw"

# The metal change's own check and the frozen design's clock and scan checks, each on a bad
# input made in a copy of the build: they must fail there.
[[fault]]
name = "metal_input_untied"
build = "make fault-metal-untied FAULT_COPY=1"
command = "make check-metal"
says = "check-metal ties: FAIL"
needs = ["build/flow/results/asap7/cdef_search/spare/6_final.def", "build/flow/results/asap7/cdef_search/metal/6_final.def", "build/flow/results/asap7/cdef_search/metal/metal_cells.tsv", "build/metal/synth/cdef_search.v"]
release = true

[[fault]]
name = "metal_clock_tied"
build = "make fault-metal-clock FAULT_COPY=1"
command = "make check-metal"
says = "check-metal clock: FAIL"
needs = ["build/flow/results/asap7/cdef_search/spare/6_final.def", "build/flow/results/asap7/cdef_search/metal/6_final.def", "build/flow/results/asap7/cdef_search/metal/metal_cells.tsv", "build/metal/synth/cdef_search.v"]
release = true

[[fault]]
name = "metal_chain_unstitched"
build = "make fault-metal-unlinked FAULT_COPY=1"
command = "make check-metal"
says = "check-metal chain: FAIL"
needs = ["build/flow/results/asap7/cdef_search/spare/6_final.def", "build/flow/results/asap7/cdef_search/metal/6_final.def", "build/flow/results/asap7/cdef_search/metal/metal_cells.tsv", "build/metal/synth/cdef_search.v"]
release = true

[[fault]]
name = "metal_cell_moved"
build = "make fault-metal-moved FAULT_COPY=1"
command = "make check-metal"
says = "check-metal start: FAIL"
needs = ["build/flow/results/asap7/cdef_search/spare/6_final.def", "build/flow/results/asap7/cdef_search/metal/6_final.def", "build/flow/results/asap7/cdef_search/metal/metal_cells.tsv", "build/metal/synth/cdef_search.v"]
release = true

[[fault]]
name = "metal_clock_buffer_small"
build = "make fault-metal-clock-slew FAULT_COPY=1"
command = "make metal-clock-check"
says = "clock pins over the slew limit"
needs = ["build/flow/results/asap7/cdef_search/metal/6_final.odb", "build/flow/results/asap7/cdef_search/metal/metal_cells.tsv", "build/eco/kit/setRC.tcl", "build/eco/kit/rcx_patterns.rules"]
release = true

[[fault]]
name = "metal_chain_cut_short"
build = "make fault-metal-chain FAULT_COPY=1"
command = "make metal-scan-shift"
says = "chains wrong"
needs = ["build/flow/results/asap7/cdef_search/metal/6_final.odb", "build/metal/checks/layout.v", "build/metal/checks/chains.f", "build/metal/checks/cells"]
release = true
