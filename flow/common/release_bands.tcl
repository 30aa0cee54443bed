# Partial blockages shape global placement only: the legalizer takes them as hard
# and would find the taps inside them out of their rows, so they go before it.
set block [ord::get_db_block]
set released 0
foreach blockage [$block getBlockages] {
  if { [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 } {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
puts "release_bands: $released partial blockages removed"
