# The channel blockages only steer global placement. The legalizer would take them as hard,
# and the hold buffers after the clock tree must be free to use the channels.
set block [ord::get_db_block]
set released 0
foreach blockage [$block getBlockages] {
  if { [$blockage getMaxDensity] > 0 } {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
puts "Released $released channel blockages"
