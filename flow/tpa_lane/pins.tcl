# Lane signal pins on the north (spine) edge, on M5, in data-flow order from west to east

# Ingress and sequencer fields lie west of the clock, over the input banks, and the test
# and egress fields east of it, over the output pair d0 and d1. The clock sits at the middle
# of the edge. The edge east of d1 carries no pin, because the top stands a group of its
# egress buffer macros over that span.
proc lane_bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

set west_pins [concat \
  [lane_bus ing_data 112] ing_valid ing_hi ing_we [lane_bus ing_addr 8] \
  seq_q_we seq_q_half [lane_bus seq_q 28] seq_rd_valid [lane_bus seq_rd_addr 8] seq_range_err \
  rst_n scan_en [lane_bus scan_in 8]]
set east_pins [concat \
  [lane_bus scan_out 8] bist_en bist_we bist_re [lane_bus bist_addr 8] bist_data bist_clear \
  [lane_bus bist_fail 7] egr_rd_valid [lane_bus egr_rd_addr 8] egr_valid [lane_bus egr_data 84]]
set pin_order [concat $west_pins clk $east_pins]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set signal_terms {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
    lappend signal_terms [$bterm getName]
  }
}
foreach name $signal_terms {
  if {$name ni $pin_order} {
    utl::error FLW 721 "port $name has no place in the lane's pin order"
  }
}
foreach name $pin_order {
  if {$name ni $signal_terms} {
    utl::error FLW 722 "pin order names $name, which the lane does not have"
  }
}

# free M5 tracks
# Pins are placed after the power grid, so they can keep clear of its M5 straps.
set die [$block getDieArea]
set m5 [[ord::get_db_tech] findLayer M5]
set tracks [[$block findTrackGrid $m5] getGridX]
set clearance [expr {round(0.048 * $dbu)}]
set edge_margin [expr {round(1.08 * $dbu)}]

set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $m5} {
        lappend straps [list [expr {[$sbox xMin] - $clearance}] [expr {[$sbox xMax] + $clearance}]]
      }
    }
  }
}

set free {}
foreach x $tracks {
  if {$x < [$die xMin] + $edge_margin || $x > [$die xMax] - $edge_margin} {
    continue
  }
  set blocked 0
  foreach strap $straps {
    if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
      set blocked 1
      break
    }
  }
  if {!$blocked} {
    lappend free $x
  }
}

# spans
# The clock takes the free track nearest the middle of the edge. The east span ends at the
# east edge of bank d1, found by its place in the hierarchy.
set d1_right ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" &&
      [string first "g_output\[1\].u_bank" [string map {\\ {}} [$inst getName]]] == 0} {
    set d1_right [[$inst getBBox] xMax]
  }
}
if {$d1_right eq ""} {
  utl::error FLW 725 "no bank d1 to end the pin span"
}

set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set clock_track [lindex $free 0]
foreach x $free {
  if {abs($x - $middle) < abs($clock_track - $middle)} {
    set clock_track $x
  }
}
set west_free {}
set east_free {}
foreach x $free {
  if {$x < $clock_track} {
    lappend west_free $x
  } elseif {$x > $clock_track && $x <= $d1_right} {
    lappend east_free $x
  }
}

set top [expr {double([$die yMax]) / $dbu}]
proc lane_place_span {names tracks top dbu} {
  set count [llength $names]
  set step [expr {[llength $tracks] / $count}]
  if {$step < 2} {
    utl::error FLW 723 "$count pins do not fit on their span with a free track between them"
  }
  set first [expr {([llength $tracks] - ($count - 1) * $step - 1) / 2}]
  set i 0
  foreach name $names {
    set x [expr {double([lindex $tracks [expr {$first + $i * $step}]]) / $dbu}]
    place_pin -pin_name $name -layer M5 -location [list $x $top] -pin_size {0.024 0.192} \
      -force_to_die_boundary
    incr i
  }
  return $step
}

set west_step [lane_place_span $west_pins $west_free $top $dbu]
place_pin -pin_name clk -layer M5 -location [list [expr {double($clock_track) / $dbu}] $top] \
  -pin_size {0.024 0.192} -force_to_die_boundary
set east_step [lane_place_span $east_pins $east_free $top $dbu]

utl::info FLW 724 [format "placed %d pins on the north edge, clock at %.3f um, one every %d and %d free M5 tracks west and east of it" \
  [llength $pin_order] [expr {double($clock_track) / $dbu}] $west_step $east_step]
