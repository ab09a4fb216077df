# Fences off before detailed placement
# The detailed placer keeps every cell outside a group out of its fence, so the repair buffers
# could not be legalized in the spine or the strip. The cells are in place by now, so those
# fences go. The crossing rows keep theirs to the end, narrowed to the lanes' M7 corridors:
# global placement left some crossing cells over the middle channel or under the straps, and
# the detailed placer moves them out.

set block [ord::get_db_block]
foreach name {spine strip} {
  set region [$block findRegion $name]
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# The crossing rows become the M7 corridors between the power straps over the two south
# lanes, 3 um or more from the lanes' edges and 0.2 um from the straps. A crossing cell under
# a strap pair had to leave its column for a free M7 track, and the global router then took
# the channel's open M5 instead (trial of this change, 160 um of M5 at lane 1's west edge).
set margin [ord::microns_to_dbu 3.0]
set clearance [ord::microns_to_dbu 0.2]
set first_row [lindex [$block getRows] 0]
set site_origin [lindex [$first_row getOrigin] 0]
set site_width [[$first_row getSite] getWidth]
proc on_site {x up} {
  upvar site_origin origin site_width width
  set sites [expr {($x - $origin) / double($width)}]
  set sites [expr {$up ? ceil($sites) : floor($sites)}]
  return [expr {$origin + int($sites) * $width}]
}

set south_top [[[$block findInst u_lane1] getBBox] yMax]
set south_bottom [[[$block findInst u_lane1] getBBox] yMin]
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7"
          && [$wire yMin] <= $south_bottom && [$wire yMax] >= $south_top} {
        lappend straps [list [expr {[$wire xMin] - $clearance}] [expr {[$wire xMax] + $clearance}]]
      }
    }
  }
}
set straps [lsort -integer -index 0 $straps]

# corridors of each lane
set corridors {}
foreach lane {u_lane0 u_lane1} {
  set lane_box [[$block findInst $lane] getBBox]
  set x [expr {[$lane_box xMin] + $margin}]
  set end [expr {[$lane_box xMax] - $margin}]
  dict set corridors $lane {}
  foreach strap [concat $straps [list [list $end $end]]] {
    lassign $strap strap_left strap_right
    if {$strap_right <= $x} {
      continue
    }
    set low [on_site $x 1]
    set high [on_site [expr {min($strap_left, $end)}] 0]
    if {$high - $low >= [ord::microns_to_dbu 2.0]} {
      dict lappend corridors $lane [list $low $high]
    }
    set x $strap_right
    if {$x >= $end} {
      break
    }
  }
}

# Both cells of a crossing stand at one x, so that the held wire runs straight and any
# horizontal distance falls on the free nets at its ends, where repair can buffer it. Ends up
# to 130 um apart had put runs of M2, M4 and M6 on the held wire, and those crossings kept
# missing the slew limit on the global routes of top-strip-4. The crossings of one direction
# keep the order of their ends from global placement and are spread evenly along the
# corridors of the lanes they cross, which puts every crossing cell into a corridor before
# detailed placement (it could not bring one from the middle channel to a corridor 10 um away,
# DPL-0017).
foreach direction {ingress egress} {
  set fence_box [lindex [[$block findRegion spine_$direction] getBoundaries] 0]
  set lanes {}
  foreach lane {u_lane0 u_lane1} {
    set lane_box [[$block findInst $lane] getBBox]
    if {[$lane_box xMin] < [$fence_box xMax] && [$fence_box xMin] < [$lane_box xMax]} {
      lappend lanes $lane
    }
  }
  set spans {}
  set length 0
  foreach lane $lanes {
    foreach corridor [dict get $corridors $lane] {
      lappend spans $corridor
      incr length [expr {[lindex $corridor 1] - [lindex $corridor 0]}]
    }
  }

  set spine_group [lindex [[$block findRegion spine_$direction] getGroups] 0]
  set pairs {}
  foreach inst [$spine_group getInsts] {
    regexp {_(\d+)$} [$inst getName] -> index
    set send [$block findInst crossing_send_$index]
    set receive [$block findInst crossing_receive_$index]
    set middle [expr {([lindex [$send getLocation] 0] + [lindex [$receive getLocation] 0]) / 2}]
    lappend pairs [list $middle $send $receive]
  }
  set pairs [lsort -integer -index 0 $pairs]

  set count [llength $pairs]
  set rank 0
  foreach pair $pairs {
    set position [expr {($rank + 0.5) * $length / $count}]
    foreach corridor $spans {
      lassign $corridor low high
      if {$position <= $high - $low} {
        break
      }
      set position [expr {$position - ($high - $low)}]
    }
    foreach inst [lrange $pair 1 2] {
      set width [[$inst getMaster] getWidth]
      set x [expr {min(max($low + $position - $width / 2, $low), $high - $width)}]
      $inst setLocation [on_site $x 0] [lindex [$inst getLocation] 1]
    }
    incr rank
  }
  utl::info FLW 908 "$count $direction crossings spread along [llength $spans] M7 corridors"

  foreach side {spine strip} {
    set region [$block findRegion ${side}_$direction]
    set box [lindex [$region getBoundaries] 0]
    set low [$box yMin]
    set high [$box yMax]
    set group [lindex [$region getGroups] 0]
    set cells [$group getInsts]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region

    set region [odb::dbRegion_create $block ${side}_$direction]
    foreach corridor $spans {
      odb::dbBox_create $region [lindex $corridor 0] $low [lindex $corridor 1] $high
    }
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region ${side}_$direction]
    foreach inst $cells {
      $group addInst $inst
    }
  }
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
