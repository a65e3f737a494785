include = ["signoff/cdef_search_compact.limits.toml", "signoff/bumps_compact.toml", "signoff/cdef_search_compact_error_clear.design.toml"]

# the error clear change on the compact derivative's database with spare clusters
[vars]
layout = "build/compact/flow/results/asap7/cdef_search/error_clear"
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

# the patched RTL's own netlist, from the database's own synthesis settings
[files]
synth = "build/compact/error_clear/synth/cdef_search.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[frozen]
start = "build/compact/flow/results/asap7/cdef_search/spare/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M7", "V7", "M8", "V8", "M9", "V9", "V6"]
except = ["spare_17_sdfh", "spare_16_sdfh", "spare_14_sdfh"]
reason = "the change clocks three spare flops, one for each ERROR bit, from leaves of the core clock, so they join the clock tree as new sinks; no cell is added, moved or resized. Touched nets are routed again on M2 to M6, so M7 to M9 and V6 to V9 keep every wire and via"

# The change's targets: timing within the limits, no cell added, and no start cell moved, removed or
# resized. The nets rerouted and the power are recorded.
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

# The change's own check, each on a bad input made in a copy of the build: it must fail there.
[[fault]]
name = "compact_error_clear_input_untied"
build = "make compact-error-clear-fault-untied FAULT_COPY=1"
command = "make compact-error-clear-check"
says = "check-metal ties: FAIL"
needs = ["build/compact/flow/results/asap7/cdef_search/spare/6_final.def", "build/compact/flow/results/asap7/cdef_search/error_clear/6_final.def", "build/compact/flow/results/asap7/cdef_search/error_clear/clear_cells.tsv", "build/compact/error_clear/synth/cdef_search.v"]
release = true

[[fault]]
name = "compact_error_clear_clock_tied"
build = "make compact-error-clear-fault-clock FAULT_COPY=1"
command = "make compact-error-clear-check"
says = "check-metal clock: FAIL"
needs = ["build/compact/flow/results/asap7/cdef_search/spare/6_final.def", "build/compact/flow/results/asap7/cdef_search/error_clear/6_final.def", "build/compact/flow/results/asap7/cdef_search/error_clear/clear_cells.tsv", "build/compact/error_clear/synth/cdef_search.v"]
release = true

[[fault]]
name = "compact_error_clear_chain_unstitched"
build = "make compact-error-clear-fault-chain FAULT_COPY=1"
command = "make compact-error-clear-check"
says = "check-metal chain: FAIL"
needs = ["build/compact/flow/results/asap7/cdef_search/spare/6_final.def", "build/compact/flow/results/asap7/cdef_search/error_clear/6_final.def", "build/compact/flow/results/asap7/cdef_search/error_clear/clear_cells.tsv", "build/compact/error_clear/synth/cdef_search.v"]
release = true

[[fault]]
name = "compact_error_clear_cell_moved"
build = "make compact-error-clear-fault-moved FAULT_COPY=1"
command = "make compact-error-clear-check"
says = "check-metal start: FAIL"
needs = ["build/compact/flow/results/asap7/cdef_search/spare/6_final.def", "build/compact/flow/results/asap7/cdef_search/error_clear/6_final.def", "build/compact/flow/results/asap7/cdef_search/error_clear/clear_cells.tsv", "build/compact/error_clear/synth/cdef_search.v"]
release = true
