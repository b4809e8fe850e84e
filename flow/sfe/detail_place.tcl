# check_placement crashes on a region in rows that start above the core's origin, so the fences,
# which have steered global placement, are removed before legalization
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
