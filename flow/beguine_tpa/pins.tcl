# Top-level pins
# The stream pins are on M7 between the M7 supply straps, so they are placed once the grid exists.

set block [ord::get_db_block]

# The M6 keep-outs over the lanes and the M5 ones beside the buffer macros served only pdngen.
foreach keepout $::grid_keepouts {
  odb::dbObstruction_destroy $keepout
}

set die [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]
set die_right [ord::dbu_to_microns [$die xMax]]

proc lane_span {block name} {
  set box [[$block findInst $name] getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
    [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
}

proc bus_bits {bus low high} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$bus\[$bit\]"
  }
  return $bits
}

# Places the pins in order, west to east, spread evenly over the M7 tracks in [left, right]
# that keep clear of the supply straps.
proc place_south_group {block pins left right} {
  set layer [[ord::get_db_tech] findLayer M7]
  set clearance [ord::microns_to_dbu 0.12]
  set straps {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] eq $layer} {
          lappend straps [list [expr {[$wire xMin] - $clearance}] [expr {[$wire xMax] + $clearance}]]
        }
      }
    }
  }

  set tracks {}
  foreach x [[$block findTrackGrid $layer] getGridX] {
    if {$x < [ord::microns_to_dbu $left] || $x > [ord::microns_to_dbu $right]} {
      continue
    }
    set free 1
    foreach strap $straps {
      if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend tracks $x
    }
  }

  set count [llength $pins]
  if {[llength $tracks] < 2 * $count} {
    utl::error FLW 902 "Only [llength $tracks] free M7 tracks for $count pins between $left and $right um."
  }
  set index 0
  foreach pin $pins {
    set track [lindex $tracks [expr {int(($index + 0.5) * [llength $tracks] / $count)}]]
    place_pin -pin_name $pin -layer M7 -location [list [ord::dbu_to_microns $track] 0.1] \
      -pin_size {0.032 0.2}
    incr index
  }
}

# Places the pins in order, south to north, on every third M4 track from the given y.
proc place_side_group {pins x y} {
  foreach pin $pins {
    place_pin -pin_name $pin -layer M4 -location [list $x $y] -pin_size {0.2 0.024}
    set y [expr {$y + 0.144}]
  }
}

# ingress and egress, south edge
# Each lane column takes its two lanes' groups in the scratchpad's order, spread over the span
# of the lane's own signal pins, so that every crossing runs straight north to the spine
# clear of the egress buffer macros, which stand over the east end of each column.
lassign [lane_span $block u_lane0] west_left west_right - spine_bottom
lassign [lane_span $block u_lane1] east_left east_right
lassign [lane_span $block u_lane2] - - spine_top

set lane_master [[$block findInst u_lane0] getMaster]
source [file join [file dirname [info script]] lane_span.tcl]
lassign [lane_pin_span $lane_master] pin_start pin_end
set pin_start [ord::dbu_to_microns $pin_start]
set pin_end [ord::dbu_to_microns $pin_end]

place_south_group $block [concat \
  [bus_bits ingress_data 0 127] [bus_bits egress_data 0 95] \
  [bus_bits ingress_data 256 383] [bus_bits egress_data 192 287]] \
  [expr {$west_left + $pin_start}] [expr {$west_left + $pin_end}]
place_south_group $block {ingress_valid ingress_ready egress_valid egress_ready} \
  $west_right $east_left
place_south_group $block [concat \
  [bus_bits ingress_data 128 255] [bus_bits egress_data 96 191] \
  [bus_bits ingress_data 384 511] [bus_bits egress_data 288 383]] \
  [expr {$east_left + $pin_start}] [expr {$east_left + $pin_end}]

# AXI4-Lite, test and scan, west edge of the spine
# Chains of the south lanes sit at the south end and those of the north lanes at the north end.
# The port strip's own chains (37 to 39) have their ports at the strip's west end.
set scan_south {}
set scan_top {}
set scan_north {}
set scan_strip {}
set chain_count 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    set chain_count [expr {max($chain_count, $chain + 1)}]
  }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set pair [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
  if {$chain < 16} {
    lappend scan_south {*}$pair
  } elseif {$chain < 32} {
    lappend scan_north {*}$pair
  } elseif {$chain < 37} {
    lappend scan_top {*}$pair
  } else {
    lappend scan_strip {*}$pair
  }
}
set axi [concat \
  s_axil_awvalid s_axil_awready [bus_bits s_axil_awaddr 0 7] \
  s_axil_wvalid s_axil_wready [bus_bits s_axil_wdata 0 31] [bus_bits s_axil_wstrb 0 3] \
  s_axil_bvalid s_axil_bready [bus_bits s_axil_bresp 0 1] \
  s_axil_arvalid s_axil_arready [bus_bits s_axil_araddr 0 7] \
  s_axil_rvalid s_axil_rready [bus_bits s_axil_rdata 0 31] [bus_bits s_axil_rresp 0 1] irq]
set west_pins [concat $scan_south $scan_top test_mode scan_en axil_rst_n axil_clk $axi $scan_north]

set west_span [expr {([llength $west_pins] - 1) * 0.144}]
set west_y [expr {($spine_bottom + $spine_top - $west_span) / 2}]
set west_y [expr {round(($west_y - 0.012) / 0.048) * 0.048 + 0.012}]
place_side_group $west_pins 0.1 $west_y

set strip_y [expr {[ord::dbu_to_microns [[$block getCoreArea] yMin]] + 2.0}]
set strip_y [expr {round(($strip_y - 0.012) / 0.048) * 0.048 + 0.012}]
place_side_group $scan_strip 0.1 $strip_y

# core clock and reset, northeast corner
set corner_y [expr {round(($die_top - 2.0 - 0.012) / 0.048) * 0.048 + 0.012}]
place_side_group {rst_n clk} [expr {$die_right - 0.1}] $corner_y
