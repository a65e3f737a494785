read_db $::env(ECO_START)
write_db $::env(ECO_RESULTS)/6_final.odb

# physical-only cells have no function to compare
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(ECO_RESULTS)/6_final.v

# The notch's routing obstructions go, as in the frozen design's DEF, which the GDS is
# streamed from.
foreach obstruction [[ord::get_db_block] getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $::env(ECO_RESULTS)/6_final.def
