include = ["signoff/cdef_search.limits.toml", "signoff/bumps.toml"]
design = "design.json"

# the register clock is divided outside from the core clock's source, edges aligned
related_clocks = [["clk", "reg_clk"]]

# the layout's results folder; -D layout=... judges another build
[vars]
layout = "build/flow/results/asap7/cdef_search/base"

# the kit's memories
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched after the first global placement"

[files]
synth = "build/synth/cdef_search.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[allow]]
what = "constant_output"
names = ["axil_rresp", "axil_bresp[0]"]
reason = "reads always answer OKAY and writes answer OKAY or SLVERR, so these response bits never change"
