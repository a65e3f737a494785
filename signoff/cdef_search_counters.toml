include = ["signoff/cdef_search.limits.toml", "signoff/bumps.toml", "signoff/cdef_search_counters.design.toml"]

# the counters database's results folder
[vars]
layout = "build/flow/results/asap7/cdef_search/counters"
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

# the counters copy's own netlist, from the frozen design's synthesis script and settings
[files]
synth = "build/counters/synth/cdef_search.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[frozen]
start = "build/flow/results/asap7/cdef_search/metal/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9", "V9"]
reason = "an all-layer change on the metal-change database: new cells go into free sites and the touched nets are routed again on M1 to M7, so placement, base layers and the lower metals change; the ports, pin shapes, pin order and outline stay, and V7 to V9 with M8 and M9 carry only the power grid, which the change does not touch. That no macro moved is the project's own check"

# The counters database's targets: setup at SS and hold at FF in both modes as the metal change
# held, and at most 2% of the metal-change database's 64,945 standard cells moved, removed or
# resized. The added cells, rerouted nets and the power are recorded.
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
max = 1298

[[goal]]
figure = "cells_added"

[[goal]]
figure = "nets_rerouted"

[[goal]]
figure = "power_mw"

[[goal]]
figure = "leakage_power_mw"

# The counters database's own checks, each on a bad input made in a copy of the build: they must
# fail there.
[[fault]]
name = "counters_macro_moved"
build = "make fault-counters-macro FAULT_COPY=1"
command = "make check-counters"
says = "check-counters macros: FAIL"
needs = ["build/flow/results/asap7/cdef_search/metal/6_final.def", "build/flow/results/asap7/cdef_search/counters/6_final.def", "build/counters/patch.json"]
release = true

[[fault]]
name = "counters_cluster_removed"
build = "make fault-counters-cluster FAULT_COPY=1"
command = "make check-counters"
says = "check-counters clusters: FAIL"
needs = ["build/flow/results/asap7/cdef_search/metal/6_final.def", "build/flow/results/asap7/cdef_search/counters/6_final.def", "build/counters/patch.json"]
release = true

[[fault]]
name = "counters_start_cells_moved"
build = "make fault-counters-cells FAULT_COPY=1"
command = "make check-counters"
says = "check-counters start: FAIL"
needs = ["build/flow/results/asap7/cdef_search/metal/6_final.def", "build/flow/results/asap7/cdef_search/counters/6_final.def", "build/counters/patch.json"]
release = true

[[fault]]
name = "counters_flop_unchained"
build = "make fault-counters-unchained FAULT_COPY=1"
command = "make counters-scan-shift"
says = "was to be joined to a chain but is on none"
needs = ["build/flow/results/asap7/cdef_search/counters/6_final.odb", "build/flow/results/asap7/cdef_search/counters/counters_4_cells.tsv", "build/flow/results/asap7/cdef_search/metal/metal_cells.tsv", "build/flow/logs/asap7/cdef_search/base/3_1_place_gp_skip_io.log"]
release = true
