# Fences off before detailed placement
# The detailed placer keeps every cell outside a group out of its fence, so the repair buffers
# could not be legalized in the spine or the strip. The cells are in place by now, so the
# fences go.

set block [ord::get_db_block]
foreach name {spine strip} {
  set region [$block findRegion $name]
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
