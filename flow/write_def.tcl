read_db $::env(FLOW_DESIGN)
write_def $::env(FLOW_DEF)
