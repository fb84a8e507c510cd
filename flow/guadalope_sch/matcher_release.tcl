# ==============================================================================
# matcher_release.tcl : notch and placement regions after global placement
# ==============================================================================

set block [ord::get_db_block]

foreach blockage [$block getBlockages] { $blockage setMaxDensity 0.0 }

# The regions only guide global placement. Legalization and repair keep the
# matcher and the meters where they were put, and their new buffers would
# otherwise be pushed out of the regions, away from the nets they drive.
foreach name {matcher meters} {
  set region [$block findRegion $name]
  set group  [$block findGroup $name]
  foreach inst [$group getInsts] { $group removeInst $inst }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
