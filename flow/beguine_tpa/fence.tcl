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
# which buffers them through the channels.
set crossing_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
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
  } else {
    dict set spine_cells $send 1
    dict set strip_cells $receive 1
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

set region [odb::dbRegion_create $block strip]
odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] $strip_top
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region strip]
foreach inst [dict keys $strip_cells] {
  $group addInst $inst
}
utl::info FLW 906 "[dict size $strip_cells] cells fenced into the port strip, [dict size $spine_cells] into the spine"
global_connect
