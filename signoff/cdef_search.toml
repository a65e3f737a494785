include = ["signoff/cdef_search.limits.toml", "signoff/bumps.toml", "signoff/cdef_search.design.toml"]

# the layout's results folder; -D layout=... judges another build
[vars]
layout = "build/flow/results/asap7/cdef_search/base"

[files]
synth = "build/synth/cdef_search.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"
