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

# pin-side keep-out of the egress buffer macros
# Every M4 track on a buffer macro's west edge is a pin, and the cells that the placer put
# against the rows' halo there left detailed routing with an M4 spacing marker and an M6 short
# at macro 2's pin edge that rerouting did not clear (top-strip-3, top-eco-1). A placement
# blockage widens the 1 um halo of the rows on that side to 2.5 um, over the macro's height
# and its halo above and below. It ends 1.2 um from the macro, short of the rows' end caps,
# which may not stand in a blockage. It is made only here, for detailed placement and the
# later repairs, since global placement takes a blockage's area from every fence.
set keepout [ord::microns_to_dbu 2.5]
set end_caps [ord::microns_to_dbu 1.2]
set halo [ord::microns_to_dbu 1.0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMin] - $end_caps}] [expr {[$box yMax] + $halo}]
}
