# Slew and hold ECO on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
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
# A swap that lowers the worst setup slack is undone.
set setup_floor [sta::time_sta_ui [sta::worst_slack_cmd max]]
utl::info FLW 940 "Worst setup slack before the ECO [format %.2f $setup_floor] ps"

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
      set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
      if {$hold_after <= $hold_before || $setup_after < $setup_floor} {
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

# what is left
foreach end [hold_ends 0] {
  utl::warn FLW 944 "Hold still missed at [get_full_name [[$end vertex] pin]]:\
    [format %.2f [sta::time_sta_ui [$end slack]]] ps"
}
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded -digits 2

write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_route.sdc
