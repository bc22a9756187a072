# SCAN STITCH
# Chains are stitched by location, so this runs once the cells have their global positions.
if {$::env(SCAN_INSERT)} {
  if {![file exists flow/scan_stitch.tcl]} {
    error "SCAN_INSERT is 1 but flow/scan_stitch.tcl is missing"
  }
  source flow/scan_stitch.tcl
}

# PARTIAL BLOCKAGES
# The legaliser treats a partial blockage as a hard one and moves every cell out from under it,
# so once global placement has spread the cells the blockages are made soft, which it ignores.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    $blockage setSoft
  }
}
