# Gated branch trim, a clock branch for each macro pin, then timing repair on the built tree

# clock arrival measures, as the SDC uses them
source /opt/signoff/sdc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corner [lindex $::env(CORNERS) 0]

# Nets of the free tree below a net, through buffers and never through a clock gate.
proc post_cts_free_nets {net} {
  set nets {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![regexp {^BUFx} [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  return $nets
}

# The clock gate above a clock pin, or "" for a register on the free tree.
proc post_cts_gate {iterm} {
  while {[$iterm getNet] ne "NULL"} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      return $inst
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      break
    }
  }
  return ""
}

# Mean clock arrival of each gate's registers at one corner, in ps; "" keys the free tree.
proc post_cts_branches {corner} {
  set sums {}
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {clock pins} $latencies {
    dict for {pin corners} $pins {
      if {![dict exists $corners $corner]} {
        continue
      }
      set gate [post_cts_gate [sta::sta_to_db_pin $pin]]
      dict lappend sums $gate [expr {[dict get $corners $corner] * 1e12}]
    }
  }
  return [dict map {gate times} $sums {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
}

# Sorted clock arrivals of the registers at one corner, in ps.
proc post_cts_registers {corner} {
  set times {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      lappend times [expr {[dict get $corners $corner] * 1e12}]
    }
  }
  return [lsort -real $times]
}

# Rising clock arrival at a pin at one corner, in ps.
proc post_cts_arrival {pin corner} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [expr {[dict get [lindex [dict values $arrivals] 0] $corner] * 1e12}]
}

# Drives a pin from a feed net through a chain of buffers, all placed at x y (dbu), and
# returns the buffers.
proc post_cts_chain {name feed iterm count x y master} {
  set block [ord::get_db_block]
  set net $feed
  set cells {}
  for {set i 1} {$i <= $count} {incr i} {
    set inst [odb::dbInst_create $block $master "${name}_$i"]
    set output [odb::dbNet_create $block "${name}_${i}_net"]
    $output setSigType CLOCK
    $inst setSourceType TIMING
    [$inst findITerm A] connect $net
    [$inst getFirstOutput] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend cells $inst
    set net $output
  }
  $iterm disconnect
  $iterm connect $net
  return $cells
}

# Least-squares fit of delay = a * buffers + b to a list of {buffers delay}, as {a b}.
proc post_cts_fit {samples} {
  set n [llength $samples]
  set sum_count 0.0
  set sum_delay 0.0
  set sum_square 0.0
  set sum_product 0.0
  foreach sample $samples {
    lassign $sample count delay
    set sum_count [expr {$sum_count + $count}]
    set sum_delay [expr {$sum_delay + $delay}]
    set sum_square [expr {$sum_square + $count * $count}]
    set sum_product [expr {$sum_product + $count * $delay}]
  }
  set spread [expr {$n * $sum_square - $sum_count * $sum_count}]
  if {$spread < 1e-9} {
    return [list [expr {$sum_delay / $sum_count}] 0.0]
  }
  set slope [expr {($n * $sum_product - $sum_count * $sum_delay) / $spread}]
  return [list $slope [expr {($sum_delay - $slope * $sum_count) / $n}]]
}

proc post_cts_unchain {iterm cells} {
  $iterm disconnect
  foreach inst $cells {
    set net [[$inst getFirstOutput] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# gated branch trim
# The tree builder balances the gated branches against each other only to within a buffer
# delay or two, about 45 ps here. A branch whose registers arrive more than TREE_TRIM_WINDOW
# ahead of the latest branch gets one more buffer in front of its gate, round by round.
set trim_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set window $::env(TREE_TRIM_WINDOW)
set trimmed 0
for {set round 0} {$round < 4} {incr round} {
  set branches [post_cts_branches $corner]
  set latest [tcl::mathfunc::max {*}[dict values $branches]]
  set early 0
  dict for {gate mean} $branches {
    if {$gate eq "" || $mean >= $latest - $window} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    set feed [$clock_pin getNet]
    set name "clktrim_${trimmed}"
    set buffer [odb::dbInst_create $block $trim_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    $buffer setSourceType TIMING
    [$buffer findITerm A] connect $feed
    [$buffer getFirstOutput] connect $net
    $clock_pin disconnect
    $clock_pin connect $net
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    incr trimmed
    incr early
  }
  if {$early == 0} {
    break
  }
  estimate_parasitics -placement
}
utl::info FLW 763 "$trimmed trim buffers in front of clock gates"

# macro clock branches
# A bank on a leaf ahead of the clock gates came about 90 ps before the flops, and a gated leaf
# at the flops' depth would stop it with that stage group. Each macro clock pin therefore gets
# a chain of tree buffers of its own, fed from the free tree near it, and is clocked
# BANK_CLOCK_LEAD ahead of the registers' mean at the slow corner.
if {[llength $::macro_clock_pins] > 0} {
  set chain_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  set registers [post_cts_registers $corner]
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set target [expr {$mean - $::env(BANK_CLOCK_LEAD)}]

  # Feeds are the free tree's nets, each with the arrival at its driver and the driver's place.
  set root [$block findNet [lindex $::macro_clock_pins 0 2]]
  set free {}
  foreach net [post_cts_free_nets $root] {
    dict set free [$net getName] $net
  }
  set feeds {}
  set buffers [get_cells -filter "ref_name =~ BUFx*" *]
  foreach pin [get_pins -of_objects $buffers -filter "direction == output"] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $free [$net getName]]} {
      continue
    }
    lappend feeds [list $net [post_cts_arrival $pin $corner] {*}[[$iterm getInst] getLocation]]
  }

  # A chain's buffers stand 4 um out from the pin, on the side of the macro's pin edge, clear
  # of the halo and the hold buffers' keep-out in front of it.
  set banks {}
  foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set macro_box [$inst getBBox]
    set outward [expr {2 * $x < [$macro_box xMin] + [$macro_box xMax] ? -1 : 1}]
    set x [expr {$x + $outward * round(4.0 * $dbu)}]
    set nearest 1e9
    foreach feed $feeds {
      lassign $feed - - feed_x feed_y
      set nearest [expr {min($nearest, (abs($feed_x - $x) + abs($feed_y - $y)) / double($dbu))}]
    }
    lappend banks [dict create pin "$inst_name/$pin_name" iterm $iterm x $x y $y choice {} \
      cells {} tried {} feed_arrival {} reach [expr {max(30.0, $nearest + 15.0)}]]
  }

  # A chain's delay is estimated as a delay a buffer, fitted to every chain measured so far,
  # plus an offset for the feed wire, measured for the feeds that a bank has tried and averaged
  # for the others. Feeds within 30 um keep that offset meaningful. A bank with no feed that
  # near, as at the south edge of the wide lane, looks 15 um past its nearest one. Each round
  # moves every bank that is more than 5 ps off the target to the untried feed and length that
  # the estimate puts nearest, and measures again. Each bank ends on the best chain that it
  # tried.
  set samples {}
  set per_buffer 20.0
  set intercept 5.0
  for {set round 0} {$round < 6} {incr round} {
    set changed 0
    for {set i 0} {$i < [llength $banks]} {incr i} {
      set bank [lindex $banks $i]
      set offsets {}
      dict for {key arrival} [dict get $bank tried] {
        lassign $key net count
        set delay [expr {$arrival - [dict get $bank feed_arrival $net]}]
        dict set offsets $net [expr {$delay - $count * $per_buffer}]
      }
      set mean_offset $intercept
      if {[dict size $offsets] > 0} {
        if {abs([dict get $bank measured] - $target) <= 5} {
          continue
        }
        set mean_offset [expr {[tcl::mathop::+ {*}[dict values $offsets]] / [dict size $offsets]}]
      }
      set best {}
      foreach feed $feeds {
        lassign $feed net arrival feed_x feed_y
        set distance [expr {(abs($feed_x - [dict get $bank x]) \
          + abs($feed_y - [dict get $bank y])) / double($dbu)}]
        if {$distance > [dict get $bank reach]} {
          continue
        }
        set offset [expr {[dict exists $offsets $net] ? [dict get $offsets $net] : $mean_offset}]
        for {set count 1} {$count <= 8} {incr count} {
          if {[dict exists $bank tried [list $net $count]]} {
            continue
          }
          set miss [expr {abs($arrival + $count * $per_buffer + $offset - $target)}]
          set cost [expr {$distance + 5 * $count + 1e3 * max(0, $miss - 2)}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $net $arrival $count]
          }
        }
      }
      if {$best eq ""} {
        continue
      }
      lassign $best - net arrival count
      post_cts_unchain [dict get $bank iterm] [dict get $bank cells]
      dict set bank cells [post_cts_chain clkbank_$i $net [dict get $bank iterm] $count \
        [dict get $bank x] [dict get $bank y] $chain_master]
      dict set bank choice [list $net $count]
      dict set bank feed_arrival $net $arrival
      lset banks $i $bank
      incr changed
    }
    if {$changed == 0} {
      break
    }

    estimate_parasitics -placement
    for {set i 0} {$i < [llength $banks]} {incr i} {
      set bank [lindex $banks $i]
      lassign [dict get $bank choice] net count
      set measured [post_cts_arrival [get_pins [dict get $bank pin]] $corner]
      dict set bank measured $measured
      dict set bank tried [dict get $bank choice] $measured
      lset banks $i $bank
      set delay [expr {$measured - [dict get $bank feed_arrival $net]}]
      dict set samples [list $i $net $count] [list $count $delay]
    }
    lassign [post_cts_fit [dict values $samples]] per_buffer intercept
  }

  # best chains
  set changed 0
  for {set i 0} {$i < [llength $banks]} {incr i} {
    set bank [lindex $banks $i]
    set best [dict get $bank choice]
    dict for {choice arrival} [dict get $bank tried] {
      if {abs($arrival - $target) < abs([dict get $bank tried $best] - $target)} {
        set best $choice
      }
    }
    if {$best eq [dict get $bank choice]} {
      continue
    }
    lassign $best net count
    post_cts_unchain [dict get $bank iterm] [dict get $bank cells]
    dict set bank cells [post_cts_chain clkbank_$i $net [dict get $bank iterm] $count \
      [dict get $bank x] [dict get $bank y] $chain_master]
    dict set bank choice $best
    lset banks $i $bank
    incr changed
  }
  if {$changed > 0} {
    estimate_parasitics -placement
  }
  for {set i 0} {$i < [llength $banks]} {incr i} {
    set bank [lindex $banks $i]
    dict set bank measured [post_cts_arrival [get_pins [dict get $bank pin]] $corner]
    lset banks $i $bank
  }

  set report [open $::env(REPORTS_DIR)/4_macro_clocks.rpt w]
  puts $report [format "%s: registers' mean %.1f ps, target %.1f ps" $corner $mean $target]
  foreach bank $banks {
    lassign [dict get $bank choice] net count
    puts $report [format "%-44s from %-36s at %6.1f ps, %d buffers, %6.1f ps" \
      [dict get $bank pin] [$net getName] [dict get $bank feed_arrival $net] $count \
      [dict get $bank measured]]
  }
  close $report
}

# constraints on the built tree
# The port budgets count from the registers' mean clock arrival, which the SDC can find only
# once the tree exists. SDC_FILE is gone by this stage, so the path comes in its own variable.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]

# timing repair
# REPAIR_BUFFER_PERCENT raises the resizer's cap on new buffers, as a share of the
# instances, where a level needs more hold buffers than the default allows.
estimate_parasitics -placement
if {[info exists ::env(REPAIR_BUFFER_PERCENT)]} {
  repair_timing_helper -max_buffer_percent $::env(REPAIR_BUFFER_PERCENT)
} else {
  repair_timing_helper
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# tree report
set report [open $::env(REPORTS_DIR)/4_clock_tree.rpt w]
foreach scene $::env(CORNERS) {
  set times {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      lappend times [expr {[dict get $corners $scene] * 1e12}]
    }
  }
  set times [lsort -real $times]
  puts $report [format "%-5s registers %d  latency min %.1f  mean %.1f  max %.1f  spread %.1f ps" \
    $scene [llength $times] [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
}
set macro_times {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name
  set vertex [lindex [[sta::get_pin_error pin [get_pins "$inst_name/$pin_name"]] vertices] 0]
  set arrival [::clock_arrival::at_vertex $vertex rise 1]
  dict for {clock corners} $arrival {
    puts $report [format "%-40s %s" "$inst_name/$pin_name" \
      [dict map {scene time} $corners {format %.1f [expr {$time * 1e12}]}]]
    dict for {scene time} $corners {
      dict lappend macro_times $scene [expr {$time * 1e12}]
    }
  }
}
dict for {scene times} $macro_times {
  set times [lsort -real [concat $times [post_cts_registers $scene]]]
  puts $report [format "%-5s all sinks %d  latency min %.1f  max %.1f  spread %.1f ps" $scene \
    [llength $times] [lindex $times 0] [lindex $times end] \
    [expr {[lindex $times end] - [lindex $times 0]}]]
}
close $report
report_clock_skew -setup -digits 1 >> $::env(REPORTS_DIR)/4_clock_tree.rpt
report_clock_skew -hold -digits 1 >> $::env(REPORTS_DIR)/4_clock_tree.rpt
report_clock_latency -include_internal_latency -digits 1 >> $::env(REPORTS_DIR)/4_clock_tree.rpt
report_worst_slack -max -digits 1 >> $::env(REPORTS_DIR)/4_clock_tree.rpt
report_worst_slack -min -digits 1 >> $::env(REPORTS_DIR)/4_clock_tree.rpt
report_tns -digits 1 >> $::env(REPORTS_DIR)/4_clock_tree.rpt
