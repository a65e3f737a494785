read_db $::env(FLOW_DESIGN)

# The notch's routing obstructions go, as in the DEF that the GDS is streamed from, so that
# both views of the layout agree.
foreach obstruction [[ord::get_db_block] getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $::env(FLOW_DEF)
