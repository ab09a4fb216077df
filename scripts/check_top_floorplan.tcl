# Hold a placed array top to its floorplan and its routing layer limit

# Run through ORFS with the top's configuration (make top-check). CHECK_PLACED_ODB overrides
# the placed database of the run.

set placed_odb [expr {[info exists ::env(CHECK_PLACED_ODB)] ? $::env(CHECK_PLACED_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]

set failures 0
proc check {name ok figure} {
  global failures
  puts [format "%-4s  %-34s %s" [expr {$ok ? "pass" : "FAIL"}] $name $figure]
  if {!$ok} {
    incr failures
  }
}

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
                [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

if {![file exists $placed_odb]} {
  puts "FAIL  database $placed_odb is missing"
  exit 1
}
set db [odb::dbDatabase_create]
odb::read_db $db $placed_odb
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set tech [$db getTech]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# lanes
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tpa_lane"} {
    lappend lanes $inst
  }
}
check "lane instances" [expr {[llength $lanes] == 4}] "[llength $lanes] tpa_lane"
if {[llength $lanes] != 4} {
  puts "$failures checks failed"
  exit 1
}
set south_y [tcl::mathfunc::min {*}[lmap lane $lanes {[$lane getBBox] yMin}]]
set north_y [tcl::mathfunc::max {*}[lmap lane $lanes {[$lane getBBox] yMin}]]
set south_lanes {}
set north_lanes {}
foreach lane [lsort -integer -index 0 [lmap lane $lanes {list [[$lane getBBox] xMin] $lane}]] {
  set inst [lindex $lane 1]
  if {[[$inst getBBox] yMin] == $south_y} {
    lappend south_lanes $inst
  } elseif {[[$inst getBBox] yMin] == $north_y} {
    lappend north_lanes $inst
  }
}

set lane_row_rules {
  south {u_lane0 u_lane1} R0
  north {u_lane2 u_lane3} MX
}
foreach {row names orient} $lane_row_rules {
  set insts [expr {$row eq "south" ? $south_lanes : $north_lanes}]
  set found [lmap inst $insts {$inst getName}]
  set orients [lmap inst $insts {$inst getOrient}]
  set fixed [llength [lsearch -all -inline [lmap inst $insts {$inst isFixed}] 1]]
  check "lanes of the $row row" \
    [expr {$found eq $names && [lsort -unique $orients] eq $orient && $fixed == [llength $names]}] \
    "west to east: $found, $orients, $fixed fixed"
}
set columns_aligned [expr {[llength $south_lanes] == 2 && [llength $north_lanes] == 2}]
foreach south $south_lanes north $north_lanes {
  if {$south eq "" || $north eq "" || [[$south getBBox] xMin] != [[$north getBBox] xMin]} {
    set columns_aligned 0
  }
}
check "lane columns" $columns_aligned \
  "west x [um [[[lindex $south_lanes 0] getBBox] xMin]], east x [um [[[lindex $south_lanes end] getBBox] xMin]]"

set lane_channel [expr {round(12.0 * $dbu)}]
foreach row {south north} {
  set insts [expr {$row eq "south" ? $south_lanes : $north_lanes}]
  set gap [expr {[[[lindex $insts end] getBBox] xMin] - [[[lindex $insts 0] getBBox] xMax]}]
  check "middle channel, $row row" [expr {abs($gap - $lane_channel) <= $site}] \
    "[um $gap] um between the lanes (target [um $lane_channel] +/- [um $site])"
}

set east_edge [tcl::mathfunc::max {*}[lmap lane $lanes {[$lane getBBox] xMax}]]
set clock_channel [expr {[$core xMax] - $east_edge}]
check "clock channel" [expr {$clock_channel >= 8.0 * $dbu}] \
  "[um $clock_channel] um from the east lanes to the core edge (at least 8)"

set strip_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $south_y} {
    lappend strip_rows [$box yMin]
  }
}
set strip_rows [llength [lsort -unique -integer $strip_rows]]
set strip_height [expr {$south_y - [$core yMin]}]
check "port strip" \
  [expr {$strip_rows == $::env(PORT_STRIP_ROWS) && $strip_height == $strip_rows * $row_height}] \
  "$strip_rows rows, [um $strip_height] um under the south lanes (PORT_STRIP_ROWS $::env(PORT_STRIP_ROWS))"

# lane pin span
# The span is taken from the lane master, relative to the lane's origin. Both orientations
# in use keep x, so the span lies at the same x in both rows of a column.
set lane_master [[lindex $lanes 0] getMaster]
set pin_start ""
set pin_end ""
foreach mterm [$lane_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set pin_start [expr {$pin_start eq "" ? [$box xMin] : min($pin_start, [$box xMin])}]
      set pin_end [expr {$pin_end eq "" ? [$box xMax] : max($pin_end, [$box xMax])}]
    }
  }
}
check "lane signal pin span" [expr {$pin_start ne "" && $pin_end > $pin_start}] \
  "x [um $pin_start] to [um $pin_end] um from the lane's west edge"

# South lane whose signal pin span holds [left, right], or nothing.
proc span_lane {left right} {
  global south_lanes pin_start pin_end
  foreach lane $south_lanes {
    set origin [[$lane getBBox] xMin]
    if {$left >= $origin + $pin_start && $right <= $origin + $pin_end} {
      return $lane
    }
  }
  return ""
}

set spine_bottom [[[lindex $south_lanes 0] getBBox] yMax]
set spine_top $north_y

# egress buffer macros
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set pin_channel [expr {round($::env(BUFFER_PIN_CHANNEL) * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend macros $inst
  }
}
check "buffer macros" [expr {[llength $macros] == 6}] "[llength $macros] fakeregfile_64x64"

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    set box [$inst getBBox]
    lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set sides {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [string map {\\ {}} [$inst getName]]

  # pin edge from the placed pins
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      set pin [$iterm getBBox]
      if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
        incr west
      } else {
        incr east
      }
    }
  }
  set faces [expr {$west > 0 && $east == 0 ? "west" : ($east > 0 && $west == 0 ? "east" : "both")}]
  dict set sides $inst $faces
  set in_spine [expr {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top}]
  check "buffer macro placement" [expr {[$inst isFixed] && $in_spine && $faces ne "both"}] \
    "$name [$inst getOrient] [$inst getPlacementStatus], pins face $faces, x [um [$box xMin]] to [um [$box xMax]]"

  set grown [list [expr {[$box xMin] - $halo_x + 1}] [expr {[$box yMin] - $halo_y + 1}] \
    [expr {[$box xMax] + $halo_x - 1}] [expr {[$box yMax] + $halo_y - 1}]]
  set intruders 0
  foreach shape [concat $rows $cells] {
    incr intruders [overlaps $shape $grown]
  }
  check "buffer macro halo" [expr {$intruders == 0}] "$name, $intruders rows or cells within the halo"
}

# groups
# Neighbours facing each other share a channel of BUFFER_PIN_CHANNEL and backs stand two
# halos apart, so that no row is cut between them. Every macro stands on the site grid, so a
# gap may be off by up to a site.
set group_spans {}
set grouped 0
foreach lane $south_lanes {
  set lane_box [$lane getBBox]
  set pins_end [expr {[$lane_box xMin] + $pin_end}]
  set group {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] >= [$lane_box xMin] && [$box xMax] <= [$lane_box xMax]} {
      lappend group [list [$box xMin] $inst]
    }
  }
  set group [lmap entry [lsort -integer -index 0 $group] {lindex $entry 1}]
  incr grouped [llength $group]
  if {[llength $group] == 0} {
    check "buffer group over [$lane getName]" 0 "no macro over the column"
    continue
  }
  set left [[[lindex $group 0] getBBox] xMin]
  set right [[[lindex $group end] getBBox] xMax]
  lappend group_spans [list [expr {$left - $halo_x}] [expr {$right + $halo_x}]]
  check "buffer group over [$lane getName]" [expr {[llength $group] == 3 && $left > $pins_end}] \
    "[llength $group] macros, x [um $left] to [um $right], lane pins end at [um $pins_end]"

  set facing 0
  set backs 0
  for {set i 0} {$i + 1 < [llength $group]} {incr i} {
    set this [lindex $group $i]
    set next [lindex $group [expr {$i + 1}]]
    set gap [expr {[[$next getBBox] xMin] - [[$this getBBox] xMax]}]
    set pair "[$lane getName] macros [expr {$i + 1}] and [expr {$i + 2}]"
    set arrangement [dict get $sides $this]/[dict get $sides $next]
    if {$arrangement eq "east/west"} {
      incr facing
      check "buffer channel, $pair" [expr {abs($gap - $pin_channel) <= $site}] \
        "[um $gap] um between the pin edges (target [um $pin_channel] +/- [um $site])"
    } elseif {$arrangement eq "west/east"} {
      incr backs
      check "buffer backs, $pair" [expr {abs($gap - 2 * $halo_x) <= $site}] \
        "[um $gap] um apart (target [um [expr {2 * $halo_x}]] +/- [um $site])"
    } else {
      check "buffer neighbours, $pair" 0 "pin sides $arrangement, a pin edge faces a back"
    }
  }
  check "buffer pairs over [$lane getName]" [expr {$facing == 1 && $backs == 1}] \
    "$facing facing across a channel, $backs back to back"
}
check "every buffer macro in a group" [expr {$grouped == [llength $macros]}] \
  "[expr {[llength $macros] - $grouped}] outside the lane columns"

# crossings
set pairs 0
set off_column {}
set worst_offset 0
set misplaced {}
set outside_span {}
set in_group {}
set worst_overhang 0
set overhanging ""
foreach send [$block getInsts] {
  if {![regexp {^crossing_send_(\d+)$} [$send getName] -> index]} {
    continue
  }
  incr pairs
  set receive [$block findInst "crossing_receive_$index"]
  if {$receive eq "NULL"} {
    lappend misplaced "$index (no receive cell)"
    continue
  }
  set send_box [$send getBBox]
  set receive_box [$receive getBBox]

  set offset [expr {abs([$send_box xMin] - [$receive_box xMin])}]
  if {$offset != 0} {
    lappend off_column $index
    set worst_offset [expr {max($worst_offset, $offset)}]
  }

  set places {}
  foreach box [list $send_box $receive_box] {
    if {[$box yMin] >= [$core yMin] && [$box yMax] <= $south_y} {
      lappend places strip
    } elseif {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top} {
      lappend places spine
    } else {
      lappend places elsewhere
    }
  }
  if {[lsort $places] ne {spine strip}} {
    lappend misplaced $index
  }

  # The column is the pair's x. A cell stepped east past a tap cell may overhang the span's
  # east end by part of its width, which is reported but harmless, since the macro groups
  # start well east of the span.
  set left [expr {min([$send_box xMin], [$receive_box xMin])}]
  set column_right [expr {max([$send_box xMin], [$receive_box xMin])}]
  set right [expr {max([$send_box xMax], [$receive_box xMax])}]
  set lane [span_lane $left $column_right]
  if {$lane eq ""} {
    lappend outside_span $index
  } else {
    set origin [[$lane getBBox] xMin]
    set overhang [expr {max($origin + $pin_start - $left, $right - $origin - $pin_end)}]
    if {$overhang > $worst_overhang} {
      set worst_overhang $overhang
      set overhanging $index
    }
  }
  foreach span $group_spans {
    if {$left < [lindex $span 1] && [lindex $span 0] < $right} {
      lappend in_group $index
    }
  }
}
check "crossing pairs" [expr {$pairs > 0}] "$pairs send cells"
check "crossing pairs on one column" [expr {[llength $off_column] == 0}] \
  "[llength $off_column] pairs off their column by up to [um $worst_offset] um [lrange $off_column 0 3]"
check "crossing strip and spine cells" [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] pairs without one cell in each [lrange $misplaced 0 3]"
check "crossing columns in lane pin spans" [expr {[llength $outside_span] == 0}] \
  "[llength $outside_span] columns outside a south lane's signal pin span,\
   cells overhang it by up to [um $worst_overhang] um [expr {$overhanging eq "" ? "" : "at pair $overhanging"}] [lrange $outside_span 0 3]"
check "crossing columns clear of macros" [expr {[llength $in_group] == 0}] \
  "[llength $in_group] within a buffer group's span and halo [lrange $in_group 0 3]"

# stream pins
# west to east within each lane column, every group in bit order
set stream_order {
  u_lane0 {ingress_data 0 127 egress_data 0 95 ingress_data 256 383 egress_data 192 287}
  u_lane1 {ingress_data 128 255 egress_data 96 191 ingress_data 384 511 egress_data 288 383}
}
set stream_pins 0
set off_edge {}
set wrong_layer {}
set pins_outside {}
set column_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match ingress_* $name] && ![string match egress_* $name]} {
    continue
  }
  incr stream_pins
  if {[llength [$bterm getBPins]] == 0} {
    lappend off_edge $name
  }
  foreach bpin [$bterm getBPins] {
    foreach pbox [$bpin getBoxes] {
      if {[$pbox yMin] != [$die yMin]} {
        lappend off_edge $name
      }
      if {[[$pbox getTechLayer] getName] ne "M7"} {
        lappend wrong_layer $name/[[$pbox getTechLayer] getName]
      }
      if {![string match *_data* $name]} {
        continue
      }
      set lane [span_lane [$pbox xMin] [$pbox xMax]]
      if {$lane eq ""} {
        lappend pins_outside $name
      } else {
        dict lappend column_pins [$lane getName] [list [$pbox xMin] $name]
      }
    }
  }
}
check "stream pins on the south edge" [expr {$stream_pins > 0 && [llength $off_edge] == 0}] \
  "$stream_pins ingress and egress pins, [llength $off_edge] elsewhere [lrange $off_edge 0 3]"
check "stream pins on M7" [expr {[llength $wrong_layer] == 0}] \
  "[llength $wrong_layer] on other layers [lrange $wrong_layer 0 3]"
check "stream data in lane pin spans" [expr {[llength $pins_outside] == 0}] \
  "[llength $pins_outside] outside a south lane's signal pin span [lrange $pins_outside 0 3]"

foreach {lane groups} $stream_order {
  set expected {}
  foreach {bus low high} $groups {
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend expected "$bus\[$bit\]"
    }
  }
  set found {}
  if {[dict exists $column_pins $lane]} {
    set found [lmap entry [lsort -integer -index 0 [dict get $column_pins $lane]] {lindex $entry 1}]
  }
  set first ""
  for {set i 0} {$i < max([llength $expected], [llength $found])} {incr i} {
    if {[lindex $expected $i] ne [lindex $found $i]} {
      set first "from pin $i: [lindex $found $i] where [lindex $expected $i] belongs"
      break
    }
  }
  check "stream data order over $lane" [expr {$first eq ""}] \
    "[llength $found] pins, [llength $expected] expected [lindex $expected 0] .. [lindex $expected end] $first"
}

# routing layers
set top_layer $::env(MAX_ROUTING_LAYER)
check "top routing layer" [expr {$top_layer eq "M7"}] "MAX_ROUTING_LAYER = $top_layer"
set top_level [[$tech findLayer M7] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach pbox [$bpin getBoxes] {
      if {[[$pbox getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]/[[$pbox getTechLayer] getName]
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend high [$net getName]/[$layer getName]
      }
    }
  }
}
check "no signal above M7" [expr {[llength $high] == 0}] \
  "[llength $high] pin or special wire shapes [lrange [lsort -unique $high] 0 3]"

if {$failures > 0} {
  puts "$failures checks failed"
  exit 1
}
puts "all checks passed"
