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
# Each data bit between the strip and the spine runs about 85 um north over a south lane on
# M7, where no repeater can stand. A sized buffer drives it at one end and another receives it
# at the other, and the wire between them is held so that repair leaves it as one piece.
# Nets with loads on both sides or many loads (readies, resets, enables) stay free for repair,
# which buffers them through the channels.
set crossing_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set crossings 0
set crossing_pairs {}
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
  set send [odb::dbInst_create $block $crossing_master "crossing_send_$crossings"]
  set receive [odb::dbInst_create $block $crossing_master "crossing_receive_$crossings"]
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
    dict set strip_cells $send 1
    dict set spine_cells $receive 1
    lappend crossing_pairs [list $send $receive $net backward]
  } else {
    dict set spine_cells $send 1
    dict set strip_cells $receive 1
    lappend crossing_pairs [list $receive $send $received forward]
  }
  incr crossings
}
utl::info FLW 905 "$crossings strip-to-spine bus bits get a driving and a receiving buffer"

# crossing columns
# Each crossing pair stands on one column, so that its held wire runs straight north on M7
# over a south lane, where the lane blocks every layer below. The column is that of the
# stream pin that the bit comes from or goes to, found through the slice's cells, and the
# pairs of a lane column are spread evenly over the span of the lane's own signal pins in the
# pins' west-to-east order. The cells are placed here, ahead of global placement, so that the
# placer builds each slice bit between its pin and its column. Set after placement, the
# columns left the slice's cells up to tens of um to the side, and the strip's horizontal
# tracks overflowed into the lanes (run top-wide-1). The strip cells take the strip's top
# rows and the spine cells the spine's bottom rows, next to the lane, in turn row by row so
# that neighbours never overlap, and both are held.

# Returns the x (dbu) of the first port whose name matches the pattern, reached from a net
# through at most eight cells, backward to an input or forward to an output, or "" if there
# is none. Data bits are matched to data pins first, since a slice's select lines lead back
# to the handshake pins as soon.
proc stream_pin_x {net direction pattern} {
  set seen {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[regexp $pattern [$bterm getName]]} {
          set box [[lindex [$bterm getBPins] 0] getBBox]
          return [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
      if {$direction eq "backward"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          continue
        }
        foreach iterm [[$driver getInst] getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
              [[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {SE SI}} {
            lappend next [$iterm getNet]
          }
        }
      } else {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SE SI}} {
            continue
          }
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

source [file join [file dirname [info script]] lane_span.tcl]
set dbu [$block getDbUnitsPerMicron]
set west [[$block findInst u_lane0] getBBox]
set east [[$block findInst u_lane1] getBBox]
set middle [expr {([$west xMax] + [$east xMin]) / 2}]
lassign [lane_pin_span [[$block findInst u_lane0] getMaster]] pin_start pin_end

set columns {west {} east {}}
set unmatched 0
set widest 0
foreach pair $crossing_pairs {
  lassign $pair strip_cell spine_cell net direction
  set x [stream_pin_x $net $direction {^(ingress|egress)_data\[}]
  if {$x eq ""} {
    set x [stream_pin_x $net $direction {^(ingress|egress)_}]
  }
  if {$x eq ""} {
    set x $middle
    incr unmatched
  }
  dict lappend columns [expr {$x < $middle ? "west" : "east"}] [list $x $strip_cell $spine_cell]
  set widest [expr {max($widest, [[$strip_cell getMaster] getWidth])}]
}
if {$unmatched > 20} {
  utl::error FLW 917 "$unmatched crossing bits reach no stream pin through the port strip's slices"
}

# Fixed cells in the rows (the tap cells) keep their sites, and a crossing pair that would
# land on one in either of its rows moves east a site at a time, both cells together.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set origin [[$block getCoreArea] xMin]
set occupied {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
proc free_site {occupied y x width site_width} {
  if {![dict exists $occupied $y]} {
    return $x
  }
  set moved 1
  while {$moved} {
    set moved 0
    foreach span [dict get $occupied $y] {
      if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
        set x [expr {$x + $site_width}]
        set moved 1
      }
    }
  }
  return $x
}

foreach {side lane} [list west $west east $east] {
  set pairs [lsort -integer -index 0 [dict get $columns $side]]
  set count [llength $pairs]
  if {$count == 0} {
    continue
  }
  set left [expr {[$lane xMin] + $pin_start}]
  set right [expr {[$lane xMin] + $pin_end}]
  set span [expr {double($right - $widest - $left)}]

  # rows next to the lane that run under the whole span, nearest first
  set strip_rows {}
  set spine_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $left || [$box xMax] < $right} {
      continue
    }
    if {[$box yMax] <= [$lane yMin]} {
      lappend strip_rows [list [$box yMin] [$row getOrient]]
    } elseif {[$box yMin] >= [$lane yMax] && [$box yMax] <= [$lane yMax] + 20 * $dbu} {
      lappend spine_rows [list [$box yMin] [$row getOrient]]
    }
  }
  set strip_rows [lsort -unique -integer -decreasing -index 0 $strip_rows]
  set spine_rows [lsort -unique -integer -index 0 $spine_rows]

  set step [expr {$span / $count}]
  set turns [expr {int(ceil(($widest + $site_width) / $step))}]
  set rank 0
  foreach pair $pairs {
    lassign $pair - strip_cell spine_cell
    set x [expr {$origin + int(($left - $origin + ($rank + 0.5) * $step) / $site_width) * $site_width}]
    lassign [lindex $strip_rows [expr {$rank % $turns}]] strip_y strip_orient
    lassign [lindex $spine_rows [expr {$rank % $turns}]] spine_y spine_orient
    set width [expr {max([[$strip_cell getMaster] getWidth], [[$spine_cell getMaster] getWidth])}]
    set shifted ""
    while {$shifted ne $x} {
      set shifted $x
      set x [free_site $occupied $strip_y $x $width $site_width]
      set x [free_site $occupied $spine_y $x $width $site_width]
    }
    foreach cell [list $strip_cell $spine_cell] y [list $strip_y $spine_y] \
        orient [list $strip_orient $spine_orient] {
      dict lappend occupied $y [list $x [expr {$x + $width}]]
      $cell setOrient $orient
      $cell setLocation $x $y
      $cell setPlacementStatus FIRM
    }
    incr rank
  }
  utl::info FLW 909 [format "%d crossing pairs over the %s lane, one every %.2f um in %d rows" \
    $count $side [expr {$step / $dbu}] $turns]
}

# fences
# Each fence spans the rows of its area only. Any wider, and the detailed placer moves cells
# from its edge into the rows of the middle channel.
set south [[$block findInst u_lane1] getBBox]
set north [[$block findInst u_lane2] getBBox]
set core [$block getCoreArea]
set bottom [$north yMin]
set top [$south yMax]
set strip_top [$core yMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < [$south xMin] && [$box yMin] >= [$south yMax] && [$box yMax] <= [$north yMin]} {
    set bottom [expr {min($bottom, [$box yMin])}]
    set top [expr {max($top, [$box yMax])}]
  }
  if {[$box yMax] <= [$south yMin]} {
    set strip_top [expr {max($strip_top, [$box yMax])}]
  }
}

set region [odb::dbRegion_create $block spine]
odb::dbBox_create $region [$core xMin] $bottom [$south xMax] $top
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region spine]
foreach inst [dict keys $spine_cells] {
  $group addInst $inst
}

# The strip's fence is the span of the south lanes' own signal pins, over which its stream pins
# and crossing columns lie. Left the whole strip, the placer spread the egress slice east of
# the span, and the wires back to the crossing cells overflowed the strip's horizontal tracks
# at the span's east end (run top-wide-1).
set region [odb::dbRegion_create $block strip]
foreach name {u_lane0 u_lane1} {
  set left [[[$block findInst $name] getBBox] xMin]
  odb::dbBox_create $region [expr {$left + $pin_start}] [$core yMin] [expr {$left + $pin_end}] $strip_top
}
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region strip]
foreach inst [dict keys $strip_cells] {
  $group addInst $inst
}
utl::info FLW 906 "[dict size $strip_cells] cells fenced into the port strip, [dict size $spine_cells] into the spine"
global_connect
