# global placement charges every fence with the area of each hard blockage on the die, which
# overfills the small fences. The keep-out holds no rows, so its blockage is lifted for global
# placement alone, and stitch.tcl sets it again.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
