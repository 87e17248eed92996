# CHANNEL MOUTH BLOCKAGE OFF
# The partial blockage of the floorplan steers global placement only. The detailed placer takes every blockage
# as hard and fails the taps under it, so it goes once global placement is done.
foreach blockage [[ord::get_db_block] getBlockages] {
    set density [$blockage getMaxDensity]
    if {$density > 0 && $density < 100} { odb::dbBlockage_destroy $blockage }
}

# SCAN CHAINS
source $::env(DCU_FLOW)/scan_stitch.tcl
