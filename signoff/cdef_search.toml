include = "signoff/cdef_search.limits.toml"
design = "design.json"
