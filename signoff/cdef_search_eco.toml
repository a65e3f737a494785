include = ["signoff/cdef_search.limits.toml", "signoff/bumps.toml", "signoff/cdef_search.design.toml"]

# the ECO's results folder
[vars]
layout = "build/flow/results/asap7/cdef_search/eco"
kit = "build/eco/kit"

# The kit update raises wire capacitance on M1 to M7 by a tenth: every corner is extracted
# with the updated copy of the rules.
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
start = "build/flow/results/asap7/cdef_search/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
reason = "every xp33 cell is swapped for the next drive; the 18 functions that the kit has only at xp33 are rebuilt as its non-inverting cell and an inverter (the added cell named after the rebuilt one, with _eco_); repair keeps to sizes, buffers and pin swaps"

# The ECO's changes against the frozen database, over the frozen design's placed cells. A
# cell that is both resized and moved counts twice here; the ECO's own check counts cells.
[[goal]]
figure = "cell_changes"
value = "cells_added + cells_removed + cells_resized + cells_moved"

[[goal]]
figure = "cell_changes_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"

# The ECO's own checks, each on a bad input made in a copy of the build: they must fail there.
[[fault]]
name = "rules_scaled_wrongly"
build = "make fault-kit-scale FAULT_COPY=1"
command = "make check-kit"
says = "check-kit: 0 layer RC"
release = true

[[fault]]
name = "frozen_cells_kept"
build = "make fault-banned FAULT_COPY=1"
command = "make check-banned"
says = "24883 banned cells in the layout"
needs = ["build/flow/results/asap7/cdef_search/base/6_final.def", "build/flow/results/asap7/cdef_search/base/6_final.v", "build/flow/results/asap7/cdef_search/eco/6_final.def", "build/flow/results/asap7/cdef_search/eco/6_final.v"]
release = true

[[fault]]
name = "memory_and_pin_moved"
build = "make fault-macro-moved FAULT_COPY=1"
command = "make check-frozen"
says = "macro u_dbk_a0.u_mem"
needs = ["build/flow/results/asap7/cdef_search/base/6_final.def", "build/flow/results/asap7/cdef_search/eco/6_final.def"]
release = true

[[fault]]
name = "cells_moved"
build = "make fault-cells-moved FAULT_COPY=1"
command = "make check-frozen"
says = "of the cells changed beyond the swaps, over"
needs = ["build/flow/results/asap7/cdef_search/base/6_final.def", "build/flow/results/asap7/cdef_search/eco/6_final.def"]
release = true
