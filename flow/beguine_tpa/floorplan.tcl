# Lane rows and the egress buffer macros in the spine

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

set lane [[$block findInst u_lane0] getMaster]
set lane_width [ord::dbu_to_microns [$lane getWidth]]
set lane_height [ord::dbu_to_microns [$lane getHeight]]

# port strip
# The stream ports' register slices stand in rows along the south edge, under the south lanes,
# so that every stream pin meets its first cell within a few um. The strip's height is a whole
# number of rows, and its cells must leave room for repair and hold buffers.
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set strip_height [expr {$::env(PORT_STRIP_ROWS) * $row_height}]
set strip_area 0.0
foreach inst [$block getInsts] {
  if {[string match u_ingress_slice/* [$inst getName]] || [string match u_egress_slice/* [$inst getName]]} {
    set master [$inst getMaster]
    set strip_area [expr {$strip_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set strip_rows_area [expr {($core_right - $core_left) * ($strip_height - $::env(MACRO_ROWS_HALO_Y))}]
set strip_utilization [expr {$strip_area / $strip_rows_area}]
utl::info FLW 903 [format "port strip %.2f um high, slice cells %.0f um2, %.0f%% of its rows" \
  $strip_height $strip_area [expr {100 * $strip_utilization}]]
if {$strip_area == 0.0 || $strip_utilization > 0.5} {
  utl::error FLW 904 "The port strip does not fit its slices; update PORT_STRIP_ROWS and DIE_AREA."
}

# lanes
set channel 12.0
set west_column $core_left
set east_column [expr {$west_column + $lane_width + $channel}]
set south_row [expr {$core_bottom + $strip_height}]
set north_row [expr {$core_top - $lane_height}]

set spine_bottom [expr {$south_row + $lane_height}]
set spine_top $north_row
set clock_channel [expr {$core_right - $east_column - $lane_width}]
if {$spine_top - $spine_bottom < 30.0 || $clock_channel < 6.0} {
  utl::error FLW 901 "Lane of $lane_width x $lane_height um leaves no room for the spine or the clock channel; update DIE_AREA and CORE_AREA."
}

# The north row is mirrored so that every lane has its pin edge on the spine.
place_macro -macro_name u_lane0 -location [list $west_column $south_row] -orientation R0
place_macro -macro_name u_lane1 -location [list $east_column $south_row] -orientation R0
place_macro -macro_name u_lane2 -location [list $west_column $north_row] -orientation MX
place_macro -macro_name u_lane3 -location [list $east_column $north_row] -orientation MX

# egress buffer
set buffer_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend buffer_macros [$inst getName]
  }
}
set buffer_macros [lsort -dictionary $buffer_macros]

# Lanes that write a macro, found back from its write data through the collar and registers.
proc writer_lanes {block name lane_master} {
  set lanes {}
  set seen {}
  set nets {}
  foreach iterm [[$block findInst $name] getITerms] {
    if {[string match wdata_in* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 6 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[$inst getMaster] eq $lane_master} {
        dict set lanes [$inst getName] 1
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"
            && [[$input getMTerm] getName] ni {CLK SI SE}} {
          lappend next [$input getNet]
        }
      }
    }
    set nets $next
  }
  return [dict keys $lanes]
}

# Each macro goes to the lane column of the mean x of the lanes that write it, so the six
# come in two groups of three, one over each column. Two of them are written by a lane of each
# column and take the group ends that face the middle channel.
set ordered {}
foreach name $buffer_macros {
  set lanes [writer_lanes $block $name $lane]
  if {[llength $lanes] == 0} {
    utl::error FLW 907 "no lane writes $name"
  }
  set x 0.0
  foreach writer $lanes {
    set x [expr {$x + [ord::dbu_to_microns [[[$block findInst $writer] getBBox] xMin]]}]
  }
  lappend ordered [list [expr {$x / [llength $lanes]}] $name]
  utl::info FLW 908 "$name written by [lsort $lanes]"
}
set buffer_macros [lmap entry [lsort -real -index 0 $ordered] {lindex $entry 1}]
if {[llength $buffer_macros] != 6} {
  utl::error FLW 909 "expected six egress buffer macros, found [llength $buffer_macros]"
}

# lane pin span
# The lanes' signal pins end well short of their east edge, and the macro groups stand over
# that free span, so no lane port and no stream crossing lies under a macro.
source [file join [file dirname [info script]] lane_span.tcl]
set pin_end [ord::dbu_to_microns [lindex [lane_pin_span $lane] 1]]

set buffer_master [[$block findInst [lindex $buffer_macros 0]] getMaster]
set buffer_width [ord::dbu_to_microns [$buffer_master getWidth]]
set buffer_height [ord::dbu_to_microns [$buffer_master getHeight]]
set halo $::env(MACRO_ROWS_HALO_X)
set pin_channel $::env(BUFFER_PIN_CHANNEL)
set group_width [expr {3 * $buffer_width + $pin_channel + 2 * $halo}]
if {$lane_width - $pin_end < $group_width + 2 * $halo + 2.0} {
  utl::error FLW 910 [format "a group of three buffer macros (%.2f um) does not fit east of the lanes' pins at %.2f um" \
    $group_width $pin_end]
}

# groups
# The pins of a fakeregfile lie on its west edge in R0. Every group is laid out alike, west to
# east: a macro with its pins toward the open spine, one back to back with it, and a third
# facing that one across a pin channel. The lanes' egress pins and the spine's logic lie west
# of a group, so the nets of the second and third macros pass over the first on M6. With the
# channel at the west end instead, the nets of all three crossed the first macro and detailed
# routing stalled there at 430 markers (run top-wide-1). Each group ends flush with the east
# edge of its lane column. The y position is kept on the M4 track pitch so that the pins sit
# on tracks.
set buffer_y [expr {($spine_bottom + $spine_top - $buffer_height) / 2}]
set buffer_y [expr {round($buffer_y / 0.048) * 0.048}]
set back [expr {2 * $halo}]

# Each macro's x is rounded up to the site grid, so that no gap is less than asked and no two
# halos overlap. The group then ends up to three sites short of its column's east edge.
proc place_group {names orients left gaps y} {
  set site 0.054
  set edge $left
  foreach name $names orient $orients gap [concat 0 $gaps] {
    set x [expr {ceil(($edge + $gap) / $site - 1e-6) * $site}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    set inst [[ord::get_db_block] findInst $name]
    utl::info FLW 912 [format "%s %s at x %.3f" $name $orient $x]
    set edge [ord::dbu_to_microns [[$inst getBBox] xMax]]
  }
}

set group_left [expr {$west_column + $lane_width - $group_width - 0.162}]
place_group [lrange $buffer_macros 0 2] {R0 MY R0} $group_left [list $back $pin_channel] $buffer_y

set group_left [expr {$east_column + $lane_width - $group_width - 0.162}]
place_group [lrange $buffer_macros 3 5] {R0 MY R0} $group_left [list $back $pin_channel] $buffer_y
