# Port buffers and the spine fence for global placement
# Without a fence the placer drags the cells between the south pins and the spine into the
# lanes, cannot push them out again and diverges (GPL-0305). Placement blockages on the
# channels have the same effect, so the fence alone keeps the top logic in the spine.
# The port buffers are inserted here, ahead of the flow's own, so that they join the fence.

# The flow sets its dont-use list only after this hook, and buffer_ports would otherwise
# take a barred cell.
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports

set block [ord::get_db_block]
set south [[$block findInst u_lane1] getBBox]
set north [[$block findInst u_lane2] getBBox]

# The stream pins sit at the port strip now, so the nets from the pins to the port buffers stay
# short and are held as they are.
set die_bottom [[$block getDieArea] yMin]
set stream_nets {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    if {[[$bpin getBBox] yMin] == $die_bottom && [$bterm getNet] ne "NULL"} {
      [$bterm getNet] setDoNotTouch 1
      lappend stream_nets [$bterm getNet]
    }
  }
}

# strip and spine cells
# The slices and the stream ports' buffers go to the strip, everything else to the spine.
proc in_strip {inst} {
  set name [$inst getName]
  return [expr {[string match u_ingress_slice/* $name] || [string match u_egress_slice/* $name]}]
}
set strip_cells {}
set spine_cells {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  if {[in_strip $inst]} {
    dict set strip_cells $inst 1
  } else {
    dict set spine_cells $inst 1
  }
}
foreach net $stream_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $spine_cells $inst]} {
      dict unset spine_cells $inst
      dict set strip_cells $inst 1
    }
  }
}

# The top's own gates in front of the stream outputs (the ready and valid outputs, gated by
# the reset port) go with the port buffers they drive.
foreach inst [dict keys $spine_cells] {
  if {[string first / [$inst getName]] >= 0 || [$inst getFirstOutput] eq "NULL"} {
    continue
  }
  set output [[$inst getFirstOutput] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set loads 0
  set in_strip 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      incr in_strip [dict exists $strip_cells [$iterm getInst]]
    }
  }
  if {$loads > 0 && $loads == $in_strip} {
    dict unset spine_cells $inst
    dict set strip_cells $inst 1
  }
}

# bus crossings
# Each data bit between the strip and the spine runs about 180 um north over a south lane on
# M7, where no repeater can stand. A sized buffer drives it at one end and another receives it
# at the other, and the wire between them is held so that repair leaves it as one piece.
# Nets with loads on both sides or many loads (readies, resets, enables) stay free for repair,
# which buffers them through the channels. The sending buffer is a BUFx16f: a BUFx4f left a
# tenth of the straight wires over the slew limit at SS.
set send_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set receive_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set spine_crossing {ingress {} egress {}}
set strip_crossing {ingress {} egress {}}
set crossings 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0 || [llength $loads] > 4} {
    continue
  }
  set from_strip [dict exists $strip_cells [$driver getInst]]
  set from_spine [dict exists $spine_cells [$driver getInst]]
  set far 0
  foreach load $loads {
    if {[[$load getMTerm] getSigType] eq "CLOCK"} {
      set far -1
      break
    }
    if {($from_strip && [dict exists $spine_cells [$load getInst]]) ||
        ($from_spine && [dict exists $strip_cells [$load getInst]])} {
      incr far
    }
  }
  if {$far != [llength $loads]} {
    continue
  }
  set send [odb::dbInst_create $block $send_master "crossing_send_$crossings"]
  set receive [odb::dbInst_create $block $receive_master "crossing_receive_$crossings"]
  set wire [odb::dbNet_create $block "crossing_wire_$crossings"]
  set received [odb::dbNet_create $block "crossing_received_$crossings"]
  foreach load $loads {
    $load disconnect
    $load connect $received
  }
  [$send findITerm A] connect $net
  [$send findITerm Y] connect $wire
  [$receive findITerm A] connect $wire
  [$receive findITerm Y] connect $received
  $wire setDoNotTouch 1
  if {$from_strip} {
    dict set strip_crossing ingress $send 1
    dict set spine_crossing ingress $receive 1
  } else {
    dict set spine_crossing egress $send 1
    dict set strip_crossing egress $receive 1
  }
  incr crossings
}
utl::info FLW 905 "$crossings strip-to-spine bus bits get a driving and a receiving buffer"

# fences
# Each fence spans the rows of its area only. Any wider, and the detailed placer moves cells
# from its edge into the rows of the middle channel.
set south [[$block findInst u_lane1] getBBox]
set north [[$block findInst u_lane2] getBBox]
set core [$block getCoreArea]
set bottom [$north yMin]
set top [$south yMax]
set strip_top [$core yMin]
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < [$south xMin] && [$box yMin] >= [$south yMax] && [$box yMax] <= [$north yMin]} {
    set bottom [expr {min($bottom, [$box yMin])}]
    set top [expr {max($top, [$box yMax])}]
  }
  if {[$box yMax] <= [$south yMin]} {
    set strip_top [expr {max($strip_top, [$box yMax])}]
  }
  set row_height [$box dy]
}

# crossing rows
# In top-strip-2 the crossing cells stood beside their loads, and a third of the wires ran
# on M3 or M5 in the channels, where the lane abstract leaves those layers open, with up to
# three times the resistance of a straight M7 wire. The crossing cells therefore get rows of
# their own at both ends, the spine's lowest rows and the strip's highest, so that every
# crossing wire drops straight onto M7. The rows are counted from the cells' width at a
# density of 0.65, and they keep 3 um from the lanes' edges, where the lane abstract leaves
# M5 open.
#
# Over the east lane the spine's lowest rows lie under the egress buffer macros, whose own
# logic needs them: with six rows of crossing cells there the buffer's logic went into the
# macros' pin gaps, and detailed routing jammed in that row twice (top-strip-4, top-strip-5).
# The egress direction's spine cells are its BUFx16f sends, nearly three times as wide as the
# ingress receivers, so egress crosses over the west lane only and the east lane's spine rows
# keep two rows of receivers. With both directions over the west lane the horizontal runs to
# the east half jammed global routing at the spine's middle and in the strip (top-strip-6).
# The rows of a direction that crosses both lanes lie nearest the lane edge, and the others
# stack beyond them.
set crossing_density 0.65
set margin [ord::microns_to_dbu 3.0]
# Column edges off the site grid leave the legalized cells a few nm outside their fence.
set first_row [lindex [$block getRows] 0]
set site_origin [lindex [$first_row getOrigin] 0]
set site_width [[$first_row getSite] getWidth]
proc on_site {x up} {
  upvar site_origin origin site_width width
  set sites [expr {($x - $origin) / double($width)}]
  set sites [expr {$up ? ceil($sites) : floor($sites)}]
  return [expr {$origin + int($sites) * $width}]
}

set crossing_lanes {ingress {u_lane0 u_lane1} egress {u_lane0}}
set spans {}
set column_width {}
foreach {direction lanes} $crossing_lanes {
  set left ""
  set right ""
  dict set column_width $direction 0
  foreach lane $lanes {
    set box [[$block findInst $lane] getBBox]
    set low [on_site [expr {[$box xMin] + $margin}] 1]
    set high [on_site [expr {[$box xMax] - $margin}] 0]
    if {$left eq "" || $low < $left} {
      set left $low
    }
    if {$right eq "" || $high > $right} {
      set right $high
    }
    dict incr column_width $direction [expr {$high - $low}]
  }
  dict set spans $direction [list $left $right]
}

# Only rows that span both lanes count, since the rows in the channels reach further.
set left [on_site [expr {[[[$block findInst u_lane0] getBBox] xMin] + $margin}] 1]
set right [on_site [expr {[$south xMax] - $margin}] 0]
set crossing_bottom [$north yMin]
set crossing_top [$core yMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] > $left || [$box xMax] < $right} {
    continue
  }
  if {[$box yMin] >= [$south yMax] && [$box yMax] <= [$north yMin]} {
    set crossing_bottom [expr {min($crossing_bottom, [$box yMin])}]
  }
  if {[$box yMax] <= [$south yMin]} {
    set crossing_top [expr {max($crossing_top, [$box yMax])}]
  }
}

proc crossing_rows {cells column_width density} {
  set width 0
  foreach inst [dict keys $cells] {
    incr width [[$inst getMaster] getWidth]
  }
  return [expr {int(ceil($width / ($column_width * $density)))}]
}

# Global placement reads a fence of several boxes as its bounding box, so each fence here is
# one box and none overlaps another. The crossing fences span the middle channel too, and
# fence_release.tcl narrows them to the lanes' M7 corridors for detailed placement.
proc fence {block name cells box} {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst [dict keys $cells] {
    $group addInst $inst
  }
}

set order [lsort -integer -decreasing -index 1 \
  [lmap {direction lanes} $crossing_lanes { list $direction [llength $lanes] }]]
set spine_split $crossing_bottom
set strip_split $crossing_top
foreach item $order {
  set direction [lindex $item 0]
  lassign [dict get $spans $direction] left right
  set width [dict get $column_width $direction]
  set cells [dict get $spine_crossing $direction]
  set rows [crossing_rows $cells $width $crossing_density]
  set edge [expr {$spine_split + $rows * $row_height}]
  fence $block spine_$direction $cells [list $left $spine_split $right $edge]
  set spine_split $edge
  set cells [dict get $strip_crossing $direction]
  set strip_rows [crossing_rows $cells $width $crossing_density]
  set edge [expr {$strip_split - $strip_rows * $row_height}]
  fence $block strip_$direction $cells [list $left $edge $right $strip_split]
  set strip_split $edge
  utl::info FLW 907 "$direction crossing over [dict get $crossing_lanes $direction]: $rows spine rows, $strip_rows strip rows"
}

fence $block spine $spine_cells [list [$core xMin] $spine_split [$south xMax] $top]
fence $block strip $strip_cells [list [$core xMin] [$core yMin] [$core xMax] $strip_split]
utl::info FLW 906 "[dict size $strip_cells] cells fenced into the port strip, [dict size $spine_cells] into the spine"

global_connect
