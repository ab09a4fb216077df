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

set corridors {}
foreach lane {u_lane0 u_lane1} {
  set lane_box [[$block findInst $lane] getBBox]
  set x [expr {[$lane_box xMin] + $margin}]
  set end [expr {[$lane_box xMax] - $margin}]
  foreach strap [concat $straps [list [list $end $end]]] {
    lassign $strap strap_left strap_right
    if {$strap_right <= $x} {
      continue
    }
    set low [on_site $x 1]
    set high [on_site [expr {min($strap_left, $end)}] 0]
    if {$high - $low >= [ord::microns_to_dbu 2.0]} {
      lappend corridors [list $low $high]
    }
    set x $strap_right
    if {$x >= $end} {
      break
    }
  }
}
utl::info FLW 908 "[llength $corridors] M7 corridors take the crossing cells"

# Both cells of a crossing go to the corridor nearest their mean x, so that the held wire runs
# straight and any horizontal distance falls on the free nets at its ends, where repair can
# buffer it. Ends up to 130 um apart had put runs of M2, M4 and M6 on the held wire, and
# those crossings kept missing the slew limit on the global routes of top-strip-4. This also
# takes every crossing cell into a corridor before detailed placement, which could not bring
# one from the middle channel to a corridor 10 um away (DPL-0017).
proc nearest_in_corridor {x width corridors} {
  set best ""
  foreach corridor $corridors {
    lassign $corridor left right
    set inside [expr {min(max($x, $left), $right - $width)}]
    if {$best eq "" || abs($inside - $x) < abs($best - $x)} {
      set best $inside
    }
  }
  return $best
}

foreach send [$block getInsts] {
  if {![regexp {^crossing_send_(\d+)$} [$send getName] -> index]} {
    continue
  }
  set receive [$block findInst crossing_receive_$index]
  set middle [expr {([lindex [$send getLocation] 0] + [lindex [$receive getLocation] 0]) / 2}]
  foreach inst [list $send $receive] {
    set x [nearest_in_corridor $middle [[$inst getMaster] getWidth] $corridors]
    $inst setLocation [on_site $x 0] [lindex [$inst getLocation] 1]
  }
}

foreach name {spine_crossing strip_crossing} {
  set region [$block findRegion $name]
  set box [lindex [$region getBoundaries] 0]
  set low [$box yMin]
  set high [$box yMax]
  set group [lindex [$region getGroups] 0]
  set cells [$group getInsts]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region

  set region [odb::dbRegion_create $block $name]
  foreach corridor $corridors {
    odb::dbBox_create $region [lindex $corridor 0] $low [lindex $corridor 1] $high
  }
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
}
