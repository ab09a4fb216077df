# Hold a placed lane and its flow settings to the floorplan and scan targets

# Run through ORFS with the lane's configuration (make lane-check), so that the flow's settings
# arrive as environment variables. CHECK_FLOORPLAN_ODB and CHECK_PLACED_ODB override the
# databases of the run.

set results $::env(RESULTS_DIR)
set floorplan_odb [expr {[info exists ::env(CHECK_FLOORPLAN_ODB)] ? $::env(CHECK_FLOORPLAN_ODB) : "$results/2_floorplan.odb"}]
set placed_odb [expr {[info exists ::env(CHECK_PLACED_ODB)] ? $::env(CHECK_PLACED_ODB) : "$results/3_place.odb"}]

set failures 0
proc check {name ok figure} {
  global failures
  puts [format "%-4s  %-34s %s" [expr {$ok ? "pass" : "FAIL"}] $name $figure]
  if {!$ok} {
    incr failures
  }
}

proc load_block {path} {
  if {![file exists $path]} {
    puts "FAIL  database $path is missing"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc box_area {box} {
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}

proc overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
                [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

# Follow a net forward through buffers and inverters to the scan inputs and ports it reaches.
proc scan_targets {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^SDFH} $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

# Follow an input pin back through buffers, inverters and clock gates to an input port.
proc source_port {iterm through} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$through && [regexp {^ICG} $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# starting utilization
set target 53.0
set block [load_block $floorplan_odb]
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + [box_area [$inst getBBox]]}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set start [expr {100.0 * $cell_area / ([box_area $core] - $macro_area)}]
check "starting utilization" [expr {abs($start - $target) <= 3.0}] \
  [format "%.1f%% of the core outside the macros (target %.0f%% +/- 3)" $start $target]

# placed database
set block [load_block $placed_odb]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set tech [[$block getDataBase] getTech]

# routing layers
set top_layer $::env(MAX_ROUTING_LAYER)
check "top routing layer" [expr {$top_layer eq "M6"}] "MAX_ROUTING_LAYER = $top_layer"
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 6} {
        lappend high [$net getName]/[$layer getName]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach pbox [$bpin getBoxes] {
      if {[[$pbox getTechLayer] getRoutingLevel] > 6} {
        lappend high [$bterm getName]/[[$pbox getTechLayer] getName]
      }
    }
  }
}
check "nothing above M6" [expr {[llength $high] == 0}] "[llength $high] shapes [lrange [lsort -unique $high] 0 3]"

# macros
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set channel [expr {round($::env(LANE_PIN_CHANNEL) * $dbu)}]
set keepout [expr {round($::env(LANE_PIN_KEEPOUT) * $dbu)}]
set tolerance [expr {round(0.1 * $dbu)}]
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend soft [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" && [$inst isPlaced]} {
    set box [$inst getBBox]
    lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  }
}

proc covered {strip blockages} {
  foreach blockage $blockages {
    if {[lindex $blockage 0] <= [lindex $strip 0] && [lindex $blockage 1] <= [lindex $strip 1] &&
        [lindex $blockage 2] >= [lindex $strip 2] && [lindex $blockage 3] >= [lindex $strip 3]} {
      return 1
    }
  }
  return 0
}

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# west to east: role, hierarchy, orientation, side of the pin edge
set row_order {
  a0 g_input[0].u_bank MY east
  a1 g_input[1].u_bank R0 west
  b0 g_input[2].u_bank MY east
  b1 g_input[3].u_bank R0 west
  d0 g_output[0].u_bank MY east
  d1 g_output[1].u_bank R0 west
  d2 g_output[2].u_bank MY east
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
check "bank macros" [expr {[llength $macros] == 7}] "[llength $macros] fakeram_256x64"

set placed {}
foreach {role path orient side} $row_order {
  set inst ""
  foreach macro $macros {
    if {[string first "$path/" [string map {\\ {}} [$macro getName]]] == 0} {
      set inst $macro
    }
  }
  if {$inst eq ""} {
    check "bank $role" 0 "no macro under $path"
    continue
  }
  set box [$inst getBBox]
  set xmin [$box xMin]
  set ymin [$box yMin]
  set xmax [$box xMax]
  set ymax [$box yMax]

  # pin edge from the placed pins
  set left 0
  set right 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      set pin [$iterm getBBox]
      if {[$pin xMin] - $xmin < $xmax - [$pin xMax]} {
        incr left
      } else {
        incr right
      }
    }
  }
  set faces [expr {$left > 0 && $right == 0 ? "west" : ($right > 0 && $left == 0 ? "east" : "both")}]
  # place_macro puts the pins on the M4 tracks, which may lift a bank by a few nanometres
  set flush [expr {$ymin - [$core yMin]}]
  check "bank $role placement" \
    [expr {[$inst getOrient] eq $orient && $faces eq $side && $flush >= 0 && $flush < $tolerance &&
           [$inst isFixed]}] \
    "[$inst getOrient], pins face $faces, [um $flush] um above the south core edge, x [um $xmin] to [um $xmax]"
  lappend placed [dict create role $role side $faces xmin $xmin ymin $ymin xmax $xmax ymax $ymax]

  # no rows or cells in the halo
  set grown [list [expr {$xmin - $halo_x + 1}] [expr {$ymin - $halo_y + 1}] \
    [expr {$xmax + $halo_x - 1}] [expr {$ymax + $halo_y - 1}]]
  set intruders 0
  foreach row $rows {
    incr intruders [overlaps $row $grown]
  }
  foreach cell $cells {
    incr intruders [overlaps $cell $grown]
  }
  check "bank $role halo" [expr {$intruders == 0}] "$intruders rows or cells within the halo"
}

# Neighbours facing each other share a pin channel of LANE_PIN_CHANNEL, to within the
# tolerance, with a soft keep-out between the halos. Backs stand exactly two halos apart, so
# that no row is cut between them. The last bank faces open rows behind a LANE_PIN_KEEPOUT strip.
set sorted [lsort -integer -index 0 [lmap bank $placed {list [dict get $bank xmin] $bank}]]
set roles [lmap entry $sorted {dict get [lindex $entry 1] role}]
set expected [lmap {role path orient side} $row_order {set role}]
check "bank order" [expr {$roles eq $expected}] "west to east: $roles"
for {set i 0} {$i < [llength $sorted]} {incr i} {
  set bank [lindex $sorted $i 1]
  set role [dict get $bank role]
  if {$i + 1 < [llength $sorted]} {
    set next [lindex $sorted [expr {$i + 1}] 1]
    set gap [expr {[dict get $next xmin] - [dict get $bank xmax]}]
    set pair "$role and [dict get $next role]"
    if {[dict get $bank side] eq "east" && [dict get $next side] eq "west"} {
      check "channel $pair" [expr {abs($gap - $channel) <= $tolerance}] \
        "[um $gap] um between the pin edges (target [um $channel] +/- [um $tolerance])"
      set strip [list [expr {[dict get $bank xmax] + $halo_x}] [dict get $bank ymin] \
        [expr {[dict get $next xmin] - $halo_x}] [expr {min([dict get $bank ymax], [dict get $next ymax])}]]
      check "channel $pair keep-out" [covered $strip $soft] \
        "soft keep-out from x [um [lindex $strip 0]] to [um [lindex $strip 2]]"
    } elseif {[dict get $bank side] eq "west" && [dict get $next side] eq "east"} {
      check "backs of $pair" [expr {abs($gap - 2 * $halo_x) <= $tolerance}] \
        "[um $gap] um apart (target [um [expr {2 * $halo_x}]] +/- [um $tolerance])"
    } else {
      check "neighbours $pair" 0 "a pin edge faces the back of the next bank"
    }
  } elseif {[dict get $bank side] eq "east"} {
    set strip [list [expr {[dict get $bank xmax] + $halo_x}] [dict get $bank ymin] \
      [expr {[dict get $bank xmax] + $halo_x + $keepout}] [dict get $bank ymax]]
    check "bank $role pin keep-out" [covered $strip $soft] \
      "[um $keepout] um soft keep-out in front of the pins, open rows beyond"
  } else {
    check "bank $role pin edge" 0 "the easternmost bank faces west, towards the row"
  }
}
set d1_east ""
foreach bank $placed {
  if {[dict get $bank role] eq "d1"} {
    set d1_east [dict get $bank xmax]
  }
}

# pins
set off_edge {}
set wrong_layer {}
set ingress_east 0
set egress_west [$die xMax]
set signal_east [$die xMin]
set clock_x ""
foreach bterm [$block getBTerms] {
  set sig [[$bterm getNet] getSigType]
  foreach bpin [$bterm getBPins] {
    foreach pbox [$bpin getBoxes] {
      set layer [[$pbox getTechLayer] getName]
      if {$sig in {POWER GROUND}} {
        if {$layer ne "M6"} {
          lappend wrong_layer [$bterm getName]/$layer
        }
        continue
      }
      if {[$pbox yMax] != [$die yMax]} {
        lappend off_edge [$bterm getName]
      }
      if {$layer ne "M5"} {
        lappend wrong_layer [$bterm getName]/$layer
      }
      set signal_east [expr {max($signal_east, [$pbox xMax])}]
      if {[$bterm getName] eq "clk"} {
        set clock_x [expr {([$pbox xMin] + [$pbox xMax]) / 2}]
      }
      if {[string match ing_* [$bterm getName]]} {
        set ingress_east [expr {max($ingress_east, [$pbox xMax])}]
      }
      if {[string match egr_* [$bterm getName]]} {
        set egress_west [expr {min($egress_west, [$pbox xMin])}]
      }
    }
  }
}
check "signal pins on the north edge" [expr {[llength $off_edge] == 0}] \
  "[llength $off_edge] elsewhere [lrange $off_edge 0 3]"
check "pins on M5, supply pins on M6" [expr {[llength $wrong_layer] == 0}] \
  "[llength $wrong_layer] on other layers [lrange $wrong_layer 0 3]"
check "ingress west of egress" [expr {$ingress_east < $egress_west}] \
  "ingress ends at [um $ingress_east] um, egress starts at [um $egress_west] um"
check "no pin east of bank d1" [expr {$d1_east ne "" && $signal_east <= $d1_east}] \
  "last pin ends at [um $signal_east] um, d1 at [um $d1_east] um"

# clock at the middle
# The supply straps on M5 may cover the middle of the edge, so the clock must lie within one
# track of the nearest M5 track that the straps, with the pins' 48 nm clearance, leave free.
set m5 [$tech findLayer M5]
set clearance [expr {round(0.048 * $dbu)}]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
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
set tracks [[$block findTrackGrid $m5] getGridX]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set nearest ""
foreach x $tracks {
  if {abs($x - $middle) > 5 * $dbu} {
    continue
  }
  set blocked 0
  foreach strap $straps {
    if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
      set blocked 1
    }
  }
  if {!$blocked && ($nearest eq "" || abs($x - $middle) < $nearest)} {
    set nearest [expr {abs($x - $middle)}]
  }
}
set offset [expr {$clock_x eq "" ? "" : abs($clock_x - $middle)}]
check "clock at the middle" [expr {$offset ne "" && $nearest ne "" && $offset <= $nearest + $pitch}] \
  "clk [um $offset] um from the middle, nearest free track [um $nearest] um, track pitch [um $pitch] um"

# scan flops
set exclude [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]
set scan {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    continue
  }
  set excluded 0
  foreach pattern $exclude {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    continue
  }
  if {[regexp {^SDFH} $master]} {
    dict set scan [$inst getName] $inst
  } else {
    lappend plain [$inst getName]
  }
}
check "scan flops" [expr {[llength $plain] == 0 && [dict size $scan] > 0}] \
  "[dict size $scan] SDFH, [llength $plain] flops left plain [lrange $plain 0 2]"

set enable $::env(SCAN_ENABLE_PORT)
set loose 0
dict for {name inst} $scan {
  if {[source_port [$inst findITerm SE] 0] ne $enable} {
    incr loose
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]] && [source_port [$inst findITerm SE] 0] ne $enable} {
    incr loose
  }
}
check "scan enable" [expr {$loose == 0}] "$loose flops or clock gates not enabled from $enable"

# chains
set seen {}
set max_length $::env(SCAN_MAX_LENGTH)
dict for {clock indices} $::env(SCAN_CHAINS) {
  foreach index $indices {
    set in_term [$block findBTerm "$::env(SCAN_IN_PORT)\[$index\]"]
    set out_name "$::env(SCAN_OUT_PORT)\[$index\]"
    set length 0
    set mixed 0
    set fault ""
    set net [expr {$in_term eq "NULL" ? "NULL" : [$in_term getNet]}]
    while {$fault eq ""} {
      if {$net eq "NULL"} {
        set fault "broken after $length flops"
        break
      }
      set targets [scan_targets $net]
      if {[list port $out_name] in $targets} {
        break
      }
      set flops [lsearch -all -inline -index 0 $targets flop]
      if {[llength $flops] != 1} {
        set fault "[llength $flops] scan inputs after $length flops"
        break
      }
      set inst [lindex $flops 0 1]
      if {[dict exists $seen [$inst getName]]} {
        set fault "[$inst getName] twice"
        break
      }
      dict set seen [$inst getName] $index
      if {[source_port [$inst findITerm CLK] 1] ne $clock} {
        incr mixed
      }
      incr length
      set net [[$inst findITerm QN] getNet]
    }
    check "chain $index" [expr {$fault eq "" && $length > 0 && $length <= $max_length && $mixed == 0}] \
      "$length flops on $clock, $mixed from another clock $fault"
  }
}
set missing 0
dict for {name inst} $scan {
  if {![dict exists $seen $name]} {
    incr missing
  }
}
check "every scan flop on a chain" [expr {$missing == 0}] "$missing of [dict size $scan] off every chain"

if {$failures > 0} {
  puts "$failures checks failed"
  exit 1
}
puts "all checks passed"
