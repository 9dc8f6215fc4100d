# the MAC multiplier's region and its partial blockage shape global placement only. The legalizer takes the
# blockage as a hard one and the region as closed to every other cell, so repair and clock buffers between the
# multiplier's cells could not be placed. The group and the blockage go; the region stays as a record for the checks
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
}
