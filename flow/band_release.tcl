# Density limit off
# The detailed placer takes a partial blockage for a hard one, and the taps
# under it are fixed, so the bin stage band's limit goes once cells have places.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
