include = "signoff/cdef_search.limits.toml"
design = "design.json"

# the kit's memories
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"
