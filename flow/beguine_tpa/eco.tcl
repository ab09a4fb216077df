# Slew and hold ECO on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# The closing repair's 20 ps hold uncertainty on the egress field registers
# (global_route_end.tcl) is room for the routes, not a sign-off target, so the ECO mends hold
# against the clocks' own 10 ps. In run top-bumps-5 it set five scan inputs that met sign-off
# hold as misses, each of which took a delay buffer.
unset_clock_uncertainty -hold [get_pins -hierarchical u_egress/egress_fields*/CLK]
set block [ord::get_db_block]

# parasitics of the routed nets
# extract_parasitics re-encodes every wire of the block and drops the patches that the
# detailed router added, and a detailed route after it then marks violations all over the
# die. extract.tcl therefore extracts in a session of its own, and this one only reads the
# SPEF.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/5_eco_before.spef
}

# slew
# A pin over the slew limit on the extracted routes has too weak a driver for its wire. The
# driver is swapped to its faster twin (RVT to LVT, LVT to SLVT), which keeps its outline and
# pins, so no wire moves. A swap that does not lower the slew, or that takes the worst hold
# slack below the margin, is undone, and the hold rounds below leave the swapped cells alone.
proc slew_violators {} {
  sta::with_output_to_variable report {
    report_check_types -max_slew -violators
  }
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc slew_driver {pin} {
  foreach net [get_nets -quiet -of_objects [get_pins $pin]] {
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other direction] eq "output"} {
        return [get_cells -of_objects $other]
      }
    }
  }
  return ""
}

set db [ord::get_db]
set margin $::env(HOLD_SLACK_MARGIN)
set slew_swapped {}
for {set round 1} {$round <= 2} {incr round} {
  set violators [slew_violators]
  utl::info FLW 945 "Slew round $round: [llength $violators] pins over the limit"
  set round_swaps 0
  foreach pin $violators {
    set cell [slew_driver $pin]
    if {$cell eq ""} {
      continue
    }
    set name [get_full_name $cell]
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {[regsub {_R$} $master {_L} twin] == 0 && [regsub {_L$} $master {_SL} twin] == 0} {
      continue
    }
    if {[$db findMaster $twin] eq "NULL"} {
      continue
    }
    set slew_before [get_property [get_pins $pin] slew_max]
    set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
    replace_cell $name $twin
    set slew_after [get_property [get_pins $pin] slew_max]
    set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
    if {$slew_after >= $slew_before || $hold_after < min($hold_before, $margin)} {
      replace_cell $name $master
      continue
    }
    dict set slew_swapped $name 1
    incr round_swaps
    utl::info FLW 946 "$name $master to $twin: slew at $pin\
      [format %.1f $slew_before] to [format %.1f $slew_after] ps"
  }
  if {$round_swaps == 0} {
    break
  }
}
utl::info FLW 947 "[dict size $slew_swapped] drivers swapped for slew"

# Hold is mended by swapping cells on the short paths to their slower RVT twins. A twin has
# the same outline and pins, so the routes stay as they are and no cell moves. Inserted
# buffers would need a new detailed route, which on this top takes as long as the flow's own.
# A swap that takes the worst setup slack below both its value before the ECO and 20 ps is
# undone. With the first alone, a move of the worst setup slack from 51.96 to 51.91 ps in run
# top-bumps-5 undid the swaps of two launching registers, whose scan inputs then needed delay
# buffers.
set setup_floor [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_margin 20
utl::info FLW 940 "Worst setup slack before the ECO [format %.2f $setup_floor] ps"

proc setup_lost {} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  return [expr {$worst < $::setup_floor && $worst < $::setup_margin}]
}

# cells of a hold path's data part, from the endpoint back to the launching register
proc data_cells {path} {
  set cells {}
  foreach pin [$path pins] {
    if {[$pin is_top_level_port]} {
      break
    }
    if {[sta::pin_direction $pin] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    lappend cells $inst
    if {[[$inst getMaster] isSequential]} {
      break
    }
  }
  return $cells
}

proc hold_ends {margin} {
  return [find_timing_paths -path_delay min -slack_max $margin -group_path_count 10000 \
    -endpoint_path_count 1]
}

# Each path is read before any swap, since a netlist edit leaves the found paths stale. The
# endpoint is kept as its pin, since a macro's bus pin cannot be found again by an escaped
# name. A slower register also loads its clock leaf a little differently, which can move a
# neighbour's hold, so the search is repeated a few times.
set swaps 0
for {set round 1} {$round <= 4} {incr round} {
  set plan {}
  foreach end [hold_ends $margin] {
    lappend plan [[$end vertex] pin] [lmap inst [data_cells [$end path]] {$inst getName}]
  }
  utl::info FLW 941 "Round $round: [expr {[llength $plan] / 2}] endpoints under the hold margin of $margin ps"
  set round_swaps 0
  foreach {endpoint names} $plan {
    foreach name $names {
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      if {![regsub {_(SL|L)$} $master {_R} twin] || [$inst isDoNotTouch]
          || [$db findMaster $twin] eq "NULL" || [dict exists $slew_swapped $name]} {
        continue
      }
      set hold_before [get_property $endpoint slack_min]
      if {$hold_before >= $margin} {
        break
      }
      replace_cell $name $twin
      set hold_after [get_property $endpoint slack_min]
      if {$hold_after <= $hold_before || [setup_lost]} {
        replace_cell $name $master
        continue
      }
      incr round_swaps
      utl::info FLW 942 "$name $master to $twin: hold at [get_full_name $endpoint]\
        [format %.2f $hold_before] to [format %.2f $hold_after] ps"
    }
  }
  incr swaps $round_swaps
  if {$round_swaps == 0} {
    break
  }
}
utl::info FLW 943 "$swaps cells swapped"

# clock branch swaps
# A hold miss with no data cell left to swap, such as a scan input fed straight from an RVT
# register (u_queue/g_entry[1].limbs[9] in run top-bumps-5), is mended on the launching
# register's own branch of the tree. One of the two buffers nearest that register, if the
# capturing register does not share it, is swapped to its slower twin, which delays the few
# registers behind it by a few ps and moves no wire. The swap stands only if fewer endpoints
# miss hold, the worst hold slack does not fall and setup keeps its margin.
proc clock_buffers {pin} {
  set buffers {}
  while {1} {
    set driver ""
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach other [get_pins -quiet -of_objects $net] {
        if {[get_property $other direction] eq "output"} {
          set driver $other
        }
      }
    }
    if {$driver eq "" || ![string match BUF* [get_property [$driver instance] ref_name]]} {
      break
    }
    lappend buffers [sta::sta_to_db_inst [$driver instance]]
    set pin [get_pins -of_objects [$driver instance] -filter "direction == input"]
  }
  return $buffers
}

proc clock_pins {inst} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc slower {master} {
  set twins {}
  if {[regsub {_SL$} $master {_L} twin]} {
    lappend twins $twin
  }
  if {[regsub {_(SL|L)$} $master {_R} twin]} {
    lappend twins $twin
  }
  return $twins
}

set clock_swaps 0
set plan {}
foreach end [hold_ends 0] {
  lappend plan [[$end vertex] pin] [get_property $end startpoint]
}
foreach {endpoint start} $plan {
  if {[get_property $endpoint slack_min] >= 0 || [$start is_top_level_port]} {
    continue
  }
  set shared {}
  foreach pin [clock_pins [$endpoint instance]] {
    foreach inst [clock_buffers $pin] {
      dict set shared [$inst getName] 1
    }
  }
  set candidates {}
  foreach pin [clock_pins [$start instance]] {
    foreach inst [lrange [clock_buffers $pin] 0 1] {
      if {![dict exists $shared [$inst getName]] && ![$inst isDoNotTouch]} {
        lappend candidates $inst
      }
    }
  }
  foreach inst $candidates {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set misses_before [llength [hold_ends 0]]
    set worst_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set done 0
    foreach twin [slower $master] {
      if {[$db findMaster $twin] eq "NULL"} {
        continue
      }
      replace_cell $name $twin
      set misses_after [llength [hold_ends 0]]
      set worst_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
      if {$misses_after < $misses_before && $worst_after >= $worst_before && ![setup_lost]} {
        utl::info FLW 957 "$name $master to $twin: [get_full_name $endpoint] hold\
          misses $misses_before to $misses_after, worst hold [format %.2f $worst_before] to\
          [format %.2f $worst_after] ps"
        incr clock_swaps
        set done 1
        break
      }
      replace_cell $name $master
    }
    if {$done} {
      break
    }
  }
}
utl::info FLW 958 "$clock_swaps clock buffers swapped"

set ladders {
  {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
  {BUFx2 BUFx3 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
}

proc stronger {master} {
  if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $master -> base flavor]} {
    return ""
  }
  foreach ladder $::ladders {
    set step [lsearch -exact $ladder $base]
    if {$step >= 0 && $step < [llength $ladder] - 1} {
      return "[lindex $ladder [expr {$step + 1}]]_ASAP7_75t_$flavor"
    }
  }
  return ""
}

# stronger drivers in place
# A slew pin whose driver has no faster twin left can still take the next drive strength where
# that cell has the old pin shapes under every via of its routes and its extra width lands on
# filler, as the BUFx3 that mended the port buffer of scan_out[11] in run top-bumps-5 would
# (same input pin, output pin longer to the right). The filler is removed, and the row is
# filled again below, so no wire moves.
proc die_boxes {inst mterm} {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne "M1"} {
        continue
      }
      set lx0 [$shape xMin]
      set ly0 [$shape yMin]
      set lx1 [$shape xMax]
      set ly1 [$shape yMax]
      switch [$inst getOrient] {
        R0 { lappend boxes [list [expr {$x0 + $lx0}] [expr {$y0 + $ly0}] [expr {$x0 + $lx1}] [expr {$y0 + $ly1}]] }
        MX { lappend boxes [list [expr {$x0 + $lx0}] [expr {$y1 - $ly1}] [expr {$x0 + $lx1}] [expr {$y1 - $ly0}]] }
        MY { lappend boxes [list [expr {$x1 - $lx1}] [expr {$y0 + $ly0}] [expr {$x1 - $lx0}] [expr {$y0 + $ly1}]] }
        R180 { lappend boxes [list [expr {$x1 - $lx1}] [expr {$y1 - $ly1}] [expr {$x1 - $lx0}] [expr {$y1 - $ly0}]] }
        default { return "" }
      }
    }
  }
  return $boxes
}

# M1 points of a net's routes inside a box: where its vias land on a cell's pins
proc pin_points {net box} {
  set points {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $points
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} {
      continue
    }
    lassign [$decoder getPoint] x y
    if {[[$decoder getLayer] getName] eq "M1" && $x >= [$box xMin] && $x <= [$box xMax]
        && $y >= [$box yMin] && $y <= [$box yMax]} {
      lappend points [list $x $y]
    }
  }
  return $points
}

proc inside {point boxes} {
  lassign $point x y
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc grow_in_place {inst twin} {
  set old_box [$inst getBBox]
  set old_master [$inst getMaster]
  set access {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set points [pin_points $net $old_box]
    if {[llength $points] == 0} {
      return 0
    }
    lappend access [[$iterm getMTerm] getName] $points
  }
  $inst swapMaster [$::db findMaster $twin]
  set box [$inst getBBox]
  set ok 1
  foreach {pin points} $access {
    set boxes [die_boxes $inst [[$inst getMaster] findMTerm $pin]]
    foreach point $points {
      if {![inside $point $boxes]} {
        set ok 0
      }
    }
  }
  # the sites that the cell grows into must all hold filler
  set fillers {}
  set covered 0
  foreach other [$::block getInsts] {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]
        || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    if {[[$other getMaster] getType] ne "CORE_SPACER"} {
      set ok 0
      continue
    }
    lappend fillers $other
    set covered [expr {$covered + min([$other_box xMax], [$box xMax])
      - max([$other_box xMin], [$old_box xMax])}]
  }
  if {!$ok || $covered != [$box xMax] - [$old_box xMax]} {
    $inst swapMaster $old_master
    return 0
  }
  foreach filler $fillers {
    odb::dbInst_destroy $filler
  }
  set ::refill 1
  return 1
}

set grown {}
set refill 0
foreach pin [slew_violators] {
  set cell [slew_driver $pin]
  if {$cell eq ""} {
    continue
  }
  set name [get_full_name $cell]
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set twin [stronger $master]
  if {$twin eq "" || [$db findMaster $twin] eq "NULL" || [$inst isDoNotTouch]} {
    continue
  }
  set slew_before [get_property [get_pins $pin] slew_max]
  set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
  if {![grow_in_place $inst $twin]} {
    continue
  }
  # the timer learns of the new master through the resizer's own swap
  replace_cell $name $master
  replace_cell $name $twin
  set slew_after [get_property [get_pins $pin] slew_max]
  set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
  if {$slew_after >= $slew_before || $hold_after < min($hold_before, $margin) || [setup_lost]} {
    replace_cell $name $master
    continue
  }
  dict set grown $name 1
  utl::info FLW 959 "$name $master to $twin in place: slew at $pin\
    [format %.1f $slew_before] to [format %.1f $slew_after] ps"
}
if {$refill} {
  filler_placement $::env(FILL_CELLS)
  check_placement
}
utl::info FLW 960 "[dict size $grown] drivers stepped up in place"

# stronger drivers, repeaters and delay buffers
# What the swaps leave is mended with cells that need a new route: a slew pin's driver, if it
# is a buffer or an inverter, steps up in drive strength, a slew pin that is still over gets a
# repeater, and a hold endpoint that no swap mends gets delay buffers in front of its pin. In
# run top-wide-2 the swaps left five slew pins, driven by INVx1 and BUFx2 over 100 um, and
# twelve egress field scan inputs that missed hold at FF by up to 14.9 ps, with only RVT
# cells left on their paths. The new cells are legalized with every other cell locked, and
# the die is routed again (see below). Detailed routing takes about as long as the detailed
# route stage, so this part runs only when something is left to mend.
# With ECO_REROUTE = 0 it is left out, and what the swaps leave is only reported.
proc center {box} {
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set slew_left [llength [slew_violators]]
set hold_left [llength [hold_ends 0]]
set reroute [expr {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) == 1}]
if {$slew_left == 0 && $hold_left == 0} {
  utl::info FLW 952 "No slew pin or hold miss left after the swaps, so no cell moves and no net is routed again"
} elseif {!$reroute} {
  utl::warn FLW 955 "$slew_left slew pins and $hold_left hold endpoints left after the swaps;\
    with ECO_REROUTE off no cell moves"
  foreach pin [slew_violators] {
    if {[catch {format %.1f [get_property [get_pins $pin] slew_max]} slew]} {
      set slew "(not read: $slew)"
    }
    utl::warn FLW 956 "Slew still over at $pin: $slew ps"
  }
} else {
  remove_fillers
  global_route -start_incremental
  set existing {}
  foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
  }
  set resized {}
  for {set round 1} {$round <= 3} {incr round} {
    set round_sizes 0
    set round_cells {}
    foreach pin [slew_violators] {
      set cell [slew_driver $pin]
      if {$cell eq "" || [dict exists $round_cells [get_full_name $cell]]} {
        continue
      }
      set name [get_full_name $cell]
      dict set round_cells $name 1
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      set twin [stronger $master]
      if {$twin eq "" || [$db findMaster $twin] eq "NULL" || [$inst isDoNotTouch]} {
        continue
      }
      set slew_before [get_property [get_pins $pin] slew_max]
      replace_cell $name $twin
      set slew_after [get_property [get_pins $pin] slew_max]
      if {$slew_after >= $slew_before} {
        replace_cell $name $master
        continue
      }
      dict set resized $name 1
      incr round_sizes
      utl::info FLW 948 "$name $master to $twin: slew at $pin\
        [format %.1f $slew_before] to [format %.1f $slew_after] ps"
    }
    if {$round_sizes == 0} {
      break
    }
  }

  # repeaters
  # A slew pin that no driver step mends lies on a wire too long for any driver, as behind
  # gain1515 in run top-bumps-3, a BUFx24 of the scan enable tree with four pins 5% over.
  # Such a net gets a buffer of its driver's size halfway to its far loads, and the loads
  # beyond half the net's reach (the slew pins among them) move to the buffer's output.
  # The slew pins are listed once, so a pin that an earlier repeater took is passed over.
  # Clock nets keep the tree that clock_trunk.tcl balanced.
  set repeaters {}
  set moved {}
  foreach pin [slew_violators] {
    set net [get_nets -of_objects [get_pins $pin]]
    set net_name [get_full_name $net]
    if {[dict exists $repeaters $net_name] || [dict exists $moved [get_full_name [get_pins $pin]]]
        || [get_property [get_pins $pin] is_clock]} {
      continue
    }
    set driver ""
    set loads {}
    foreach other [get_pins -of_objects $net] {
      if {[get_property $other direction] eq "output"} {
        set driver $other
      } else {
        lappend loads $other
      }
    }
    if {$driver eq "" || [get_full_name $driver] eq [get_full_name [get_pins $pin]]} {
      continue
    }
    set driver_inst [sta::sta_to_db_inst [$driver instance]]
    if {[$driver_inst isDoNotTouch]} {
      continue
    }
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
    set reach 0
    foreach load $loads {
      lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
      set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    set far {}
    set far_x 0
    set far_y 0
    foreach load $loads {
      lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
      if {[get_full_name $load] eq [get_full_name [get_pins $pin]]
          || abs($x - $driver_x) + abs($y - $driver_y) > $reach / 2} {
        lappend far $load
        dict set moved [get_full_name $load] 1
        set far_x [expr {$far_x + $x}]
        set far_y [expr {$far_y + $y}]
      }
    }
    set buffer_cell [[$driver_inst getMaster] getName]
    if {![string match BUF* $buffer_cell]} {
      set buffer_cell BUFx12f_ASAP7_75t_L
    }
    set x [ord::dbu_to_microns [expr {($driver_x + $far_x / [llength $far]) / 2}]]
    set y [ord::dbu_to_microns [expr {($driver_y + $far_y / [llength $far]) / 2}]]
    set index [dict size $repeaters]
    dict set repeaters $net_name 1
    set repeater [insert_buffer -buffer_cell [lindex [get_lib_cells $buffer_cell] 0] -net $net \
      -load_pins $far -location [list $x $y] -buffer_name eco_slew_$index \
      -net_name eco_slew_net_$index]
    utl::info FLW 954 "[get_full_name $repeater] ($buffer_cell) at ([format %.1f $x], [format %.1f $y]) um\
      takes [llength $far] of the [llength $loads] loads of $net_name"
  }

  set delay_cell [lindex [get_lib_cells $::env(ECO_DELAY_CELL)] 0]
  set added {}
  set endpoints [lmap end [hold_ends $margin] {[$end vertex] pin}]
  foreach endpoint $endpoints {
    set endpoint_name [get_full_name $endpoint]
    set endpoint_inst [sta::sta_to_db_inst [$endpoint instance]]
    lassign [center [$endpoint_inst getBBox]] x y
    for {set count 0} {$count < 4} {incr count} {
      set hold_before [get_property $endpoint slack_min]
      if {$hold_before >= $margin} {
        break
      }
      set net [get_nets -of_objects $endpoint]
      set index [llength $added]
      insert_buffer -buffer_cell $delay_cell -net $net -load_pins $endpoint \
        -location [list $x $y] -buffer_name eco_hold_$index -net_name eco_hold_net_$index
      lappend added $endpoint_name
      set hold_after [get_property $endpoint slack_min]
      utl::info FLW 949 "eco_hold_$index at $endpoint_name:\
        hold [format %.2f $hold_before] to [format %.2f $hold_after] ps"
    }
  }
  utl::info FLW 950 "[dict size $resized] drivers resized, [dict size $repeaters] repeaters and\
    [llength $added] delay buffers added"

  # legalize the new and resized cells alone
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $resized [$inst getName]]
        && [dict exists $existing [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # routing again
  # The global routes of the new and changed nets are made incrementally, so every other net
  # keeps its guides. The detailed router then starts again from those guides with no wire
  # left, as in the detailed route stage, since its incremental mode failed here: with only
  # the nets of the new cells and their neighbours unrouted, it stopped with DRT-1231 on scan
  # enable pins of flops 14 um and 27 um from any new cell, and after three attempts 271
  # spacing markers on M1 and M2 stayed through 40 iterations (trial on run top-wide-3).
  set changed {}
  foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]] || [dict exists $resized [$inst getName]]} {
      lappend changed $inst
    }
  }
  global_route -end_incremental
  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  utl::info FLW 951 "[llength $changed] new or resized cells; the wires of $unrouted nets removed\
    and routed again from their guides"
  # the detailed route stage's arguments
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  detailed_route {*}$route_args
  if {![design_is_routed]} {
    utl::error FLW 953 "the ECO's detailed route left nets unrouted"
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

# what is left, on the parasitics read at the start; new and rerouted nets have none
foreach end [hold_ends 0] {
  utl::warn FLW 944 "Hold still missed at [get_full_name [[$end vertex] pin]]:\
    [format %.2f [sta::time_sta_ui [$end slack]]] ps"
}
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded -digits 2

write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_route.sdc
