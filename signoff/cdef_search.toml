include = ["signoff/cdef_search.limits.toml", "signoff/bumps.toml", "signoff/cdef_search.design.toml"]

# the layout's results folder; -D layout=... judges another build
[vars]
layout = "build/flow/results/asap7/cdef_search/base"

[files]
synth = "build/synth/cdef_search.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# The own checks, each on a bad input made in a copy of the build: they must fail there.
[[fault]]
name = "memory_turned"
build = "make fault-memory-turned FAULT_COPY=1"
command = "make check-floorplan"
says = "FAIL"
needs = ["build/flow/results/asap7/cdef_search/base/3_place.odb", "build/synth/cdef_search.v", "build/flow/results/asap7/cdef_search/base/1_2_yosys.v"]
release = true

[[fault]]
name = "chain_cut_short"
build = "make fault-chain FAULT_COPY=1"
command = "make scan-shift"
says = "chains wrong"
needs = ["build/flow/results/asap7/cdef_search/base/6_final.odb", "build/checks/layout.v", "build/checks/chains.f", "build/checks/cells"]
release = true

[[fault]]
name = "reset_undriven"
build = "make fault-reset FAULT_COPY=1"
command = "make reset-x"
says = "FAIL"
needs = ["build/synth/cdef_search.v", "build/checks/cells"]
release = true

[[fault]]
name = "clock_buffer_small"
build = "make fault-clock-slew FAULT_COPY=1"
command = "make clock-check"
says = "clock pins over the slew limit"
needs = ["build/flow/results/asap7/cdef_search/base/6_final.odb"]
release = true

[[fault]]
name = "slvt_heavy"
build = "make fault-slvt FAULT_COPY=1"
command = "make vt-share"
says = "against 32%, FAIL"
needs = ["build/flow/results/asap7/cdef_search/base/6_final.odb"]
release = true
