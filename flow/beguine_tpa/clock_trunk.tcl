# Clock trunk, lane taps, macro clocks, branch trim and AXI4-Lite clock delay, then the shared post-CTS step

source /opt/signoff/sdc.tcl

set block [ord::get_db_block]
set corner [lindex $::env(CORNERS) 0]

# Places a trunk buffer at x y (um), fed from a net, and returns the net that it drives.
proc trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  $inst setSourceType TIMING
  [$inst findITerm A] connect $input
  [$inst getFirstOutput] connect $output
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $output
}

# Puts a buffer at x y (um) between a net and all of its loads, and returns the net that
# the loads are on now.
proc insert_delay {name x y net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  set output [trunk_buffer $name $x $y $net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return $output
}

# Takes out the repeaters that the tree builder put on the wire from a clock pin to its tree.
proc remove_pin_repeaters {net} {
  set block [ord::get_db_block]
  set found 1
  while {$found} {
    set found 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![string match wire* [$inst getName]]} {
        continue
      }
      set output [[$inst getFirstOutput] getNet]
      foreach load [$output getITerms] {
        if {[$load getIoType] eq "INPUT"} {
          $load disconnect
          $load connect $net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      set found 1
      break
    }
  }
}

# Mean clock arrival of a clock's registers at one corner, in ps.
proc mean_arrival {clock corner} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure $clock] name pins means
  return [expr {[dict get $means $corner] * 1e12}]
}

proc pin_arrival {pin clock corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::get_pin_error pin [get_pins $pin]] vertices] 0]
  return [expr {[dict get [::clock_arrival::at_vertex $vertex rise 1] $clock $corner] * 1e12}]
}

proc center {box} {
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set_propagated_clock [all_clocks]
set report [open $::env(REPORTS_DIR)/4_clock_trunk.rpt w]

# stranded tree buffers
# Legalization put some of the tree builder's buffers in the channels beside the spine, and a
# net from there to loads on both sides of the egress buffer macros was routed 417 um round
# them, 180 ps late. Each tree buffer outside the spine whose loads all lie in the spine moves
# to its loads' centre, within the spine's rows, and the shared step legalizes it there. The
# step repeats until nothing moves, so that a buffer follows its loads once they have moved.
set ::spine_low [[[$block findInst u_lane0] getBBox] yMax]
set ::spine_high [[[$block findInst u_lane2] getBBox] yMin]

proc in_spine {inst} {
  set box [$inst getBBox]
  return [expr {[$box yMin] >= $::spine_low && [$box yMax] <= $::spine_high}]
}

proc move_stranded {block} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf|delaybuf)_} [$inst getName]] || [$inst getFirstOutput] eq "NULL"
        || [in_spine $inst]} {
      continue
    }
    set loads {}
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads [$iterm getInst]
      }
    }
    set inside [llength [lmap load $loads {expr {[in_spine $load] ? 1 : [continue]}}]]
    if {[llength $loads] == 0 || $inside < [llength $loads]} {
      continue
    }
    set x 0
    set y 0
    foreach load $loads {
      set load_box [$load getBBox]
      set x [expr {$x + ([$load_box xMin] + [$load_box xMax]) / 2.0 / [llength $loads]}]
      set y [expr {$y + ([$load_box yMin] + [$load_box yMax]) / 2.0 / [llength $loads]}]
    }
    set y [expr {max($::spine_low + 540, min($::spine_high - 540, $y))}]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    incr moved
  }
  return $moved
}

proc move_all_stranded {block} {
  set total 0
  for {set round 0} {$round < 10} {incr round} {
    set moved [move_stranded $block]
    if {$moved == 0} {
      break
    }
    incr total $moved
  }
  return $total
}
puts $report [format "%d tree buffers moved from the channels into the spine" [move_all_stranded $block]]

# wide leaves
# The tree builder clusters the spine's registers in a band only a few rows high, and some of
# its leaf nets ran up to 158 um along it. Their far registers saw up to 95 ps of clock slew at
# TT (run top-wide-2). A leaf whose loads span more than LEAF_SPAN in x is cut by x into
# groups of equal size, each with a buffer of the leaf's own kind at its centre, fed from the
# leaf's input net.
proc split_wide_leaves {block limit} {
  set limit [ord::microns_to_dbu $limit]
  set added 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]] || [$inst getFirstOutput] eq "NULL"} {
      continue
    }
    set output [[$inst getFirstOutput] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads [list [lindex [center [[$iterm getInst] getBBox]] 0] $iterm]
      }
    }
    set loads [lsort -real -index 0 $loads]
    if {[llength $loads] < 2} {
      continue
    }
    set span [ord::microns_to_dbu [expr {[lindex $loads end 0] - [lindex $loads 0 0]}]]
    if {$span <= $limit} {
      continue
    }
    set groups [expr {min([llength $loads], int(ceil(double($span) / $limit)))}]
    set input [[$inst findITerm A] getNet]
    set size [expr {double([llength $loads]) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $loads [expr {int(round($group * $size))}] [expr {int(round(($group + 1) * $size)) - 1}]]
      set x 0.0
      set y 0.0
      foreach member $members {
        lassign [center [[[lindex $member 1] getInst] getBBox]] load_x load_y
        set x [expr {$x + $load_x / [llength $members]}]
        set y [expr {$y + $load_y / [llength $members]}]
      }
      if {$group == 0} {
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        continue
      }
      set name "[$inst getName]_split_$group"
      set buffer [odb::dbInst_create $block [$inst getMaster] $name]
      set net [odb::dbNet_create $block "${name}_net"]
      $net setSigType CLOCK
      $buffer setSourceType TIMING
      [$buffer findITerm A] connect $input
      [$buffer getFirstOutput] connect $net
      $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $buffer setPlacementStatus PLACED
      foreach member $members {
        set iterm [lindex $member 1]
        $iterm disconnect
        $iterm connect $net
      }
      incr added
    }
  }
  return $added
}
puts $report [format "%d leaf buffers added to split leaves wider than %s um" \
  [split_wide_leaves $block $::env(LEAF_SPAN)] $::env(LEAF_SPAN)]

# trunk geometry
# The trunk runs from the clk pin down the middle of the east channel to the middle of the
# spine, then west along the spine to the point halfway between the two lane columns' clock
# pins, where it splits to one tap a column and to the register tree.
set core [$block getCoreArea]
set east_lane [[$block findInst u_lane1] getBBox]
set north_lane [[$block findInst u_lane3] getBBox]
set channel_x [ord::dbu_to_microns [expr {([$east_lane xMax] + [$core xMax]) / 2}]]
set spine_y [ord::dbu_to_microns [expr {([$east_lane yMax] + [$north_lane yMin]) / 2}]]

set columns {}
foreach entry $::lane_clock_pins {
  lassign $entry inst_name pin_name
  lassign [center [[[$block findInst $inst_name] findITerm $pin_name] getBBox]] x
  dict lappend columns [format %.1f $x] [list $inst_name $pin_name]
}
set column_x [lsort -real [dict keys $columns]]
set split_x [expr {([lindex $column_x 0] + [lindex $column_x end]) / 2}]

set port_net [[$block findBTerm clk] getNet]
lassign [center [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]] - port_y

# trunk
# Buffers stand at even steps along the path, the first next to the pin and the last at the
# split point. The tree that the tree builder made comes off the pin meanwhile, without the
# repeaters it put on the way from the pin, which would send the register branch on a detour.
remove_pin_repeaters $port_net
set register_roots {}
foreach iterm [$port_net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    lappend register_roots $iterm
    $iterm disconnect
  }
}

set drop [expr {$port_y - $spine_y}]
set length [expr {$drop + $channel_x - $split_x}]
set steps [expr {int(ceil($length / $::env(CLOCK_TRUNK_PITCH)))}]
set net $port_net
for {set step 0} {$step <= $steps} {incr step} {
  set distance [expr {$length * $step / $steps}]
  if {$distance <= $drop} {
    set x $channel_x
    set y [expr {$port_y - $distance}]
  } else {
    set x [expr {$channel_x - ($distance - $drop)}]
    set y $spine_y
  }
  set net [trunk_buffer clk_trunk_$step $x $y $net]
}
set split_net $net

# lane taps
set tap 0
foreach x $column_x {
  set tap_net [trunk_buffer clk_lane_tap_$tap $x $spine_y $split_net]
  foreach pin [dict get $columns $x] {
    lassign $pin inst_name pin_name
    [[$block findInst $inst_name] findITerm $pin_name] connect $tap_net
  }
  incr tap
}

# register branch
set register_net [trunk_buffer clk_register_tap $split_x $spine_y $split_net]
foreach iterm $register_roots {
  $iterm connect $register_net
}
estimate_parasitics -placement

# port strip leg
# The strip's registers hang below the lanes, about 100 um from the register tap, and they
# are the stream ports' registers, so they must land close together. The strip's clock gates
# and its ungated registers come off the tree builder's tree and get a leg of their own: from
# the split point down the middle channel to the strip's middle, and from there a tree that
# halves the gates by position at each level. The ungated registers get a branch of their own.
set strip_top [[[$block findInst u_lane0] getBBox] yMin]
set strip_y [ord::dbu_to_microns [expr {([$core yMin] + $strip_top) / 2}]]

proc is_tree_cell {inst} {
  return [regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]
}

proc in_strip {inst strip_top} {
  return [expr {[[$inst getBBox] yMax] <= $strip_top}]
}

set gated_roots {}
set free_roots {}
set pending [list $register_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[in_strip $inst $strip_top] && [regexp {^ICG} $master]} {
      lappend gated_roots $iterm
    } elseif {[in_strip $inst $strip_top] && ![is_tree_cell $inst]} {
      lappend free_roots $iterm
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master] && [[$inst getFirstOutput] getNet] ne "NULL"} {
      lappend pending [[$inst getFirstOutput] getNet]
    }
  }
}
if {[llength $gated_roots] == 0 || [llength $free_roots] == 0} {
  utl::error FLW 913 "no clock gates or ungated registers found in the port strip"
}
foreach iterm [concat $gated_roots $free_roots] {
  $iterm disconnect
}

# leg, from the split point down the middle channel to the strip's middle
set strip_x $split_x
set turn_net $split_net
set drop [expr {$spine_y - $strip_y}]
set steps [expr {int(ceil($drop / $::env(CLOCK_TRUNK_PITCH)))}]
set strip_net $split_net
for {set step 1} {$step <= $steps} {incr step} {
  set y [expr {$spine_y - $drop * $step / $steps}]
  set strip_net [trunk_buffer clk_strip_trunk_$step $split_x $y $strip_net]
}
set strip_tap_net [trunk_buffer clk_strip_tap $strip_x $strip_y $strip_net]

# Feeds the roots from a net, through a buffer at the middle of each half while more than
# eight are left.
proc strip_tree {roots net level strip_y} {
  if {[llength $roots] <= 8} {
    foreach iterm $roots {
      $iterm connect $net
    }
    return
  }
  set sorted [lsort -real -index 0 [lmap iterm $roots {list [lindex [center [[$iterm getInst] getBBox]] 0] $iterm}]]
  set half [expr {[llength $sorted] / 2}]
  foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] side {0 1} {
    set x [expr {([lindex $part 0 0] + [lindex $part end 0]) / 2}]
    set name clk_strip_${level}_$side
    set branch [trunk_buffer $name $x $strip_y $net]
    strip_tree [lmap entry $part {lindex $entry 1}] $branch ${level}_$side $strip_y
  }
}
strip_tree $gated_roots $strip_tap_net s $strip_y
set free_x 0
foreach iterm $free_roots {
  set free_x [expr {$free_x + [lindex [center [[$iterm getInst] getBBox]] 0] / [llength $free_roots]}]
}
set strip_free_net [trunk_buffer clk_strip_free $free_x $strip_y $strip_tap_net]
foreach iterm $free_roots {
  $iterm connect $strip_free_net
}
puts $report [format "%s: %d strip clock gates and %d ungated registers on a leg of %d buffers from %s" \
  $corner [llength $gated_roots] [llength $free_roots] $steps [$turn_net getName]]

# Removes the tree cells that were left driving nothing.
proc sweep_tree {block} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst getFirstOutput] getNet]
      if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
        continue
      }
      set loads 0
      foreach iterm [$output getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          incr loads
        }
      }
      if {$loads == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set found 1
      }
    }
  }
  return $removed
}
puts $report [format "%s: %d tree buffers left unused by the strip leg removed" $corner [sweep_tree $block]]

# register tree out of the channels
# The tree builder placed the register tree's upper levels between the spine and the strip, up
# to 100 um south of the spine, since the strip's registers were among its sinks. Once they
# have their own leg, those buffers feed the spine alone, and on the global routes the detour
# made branches of the spine up to 109 ps later than on the placement estimate (run
# top-strip-2, before this step). The tree builder's dummy loads outside the spine on the
# register tree are removed first, so that the buffers that only fed them are swept, and the
# rest then move into the spine.
set register_tree {}
set pending [list $register_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  dict set register_tree [$net getName] $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
        && [$inst getFirstOutput] ne "NULL" && [[$inst getFirstOutput] getNet] ne "NULL"} {
      lappend pending [[$inst getFirstOutput] getNet]
    }
  }
}
set dummies 0
foreach inst [$block getInsts] {
  if {[string match clkload* [$inst getName]] && ![in_spine $inst]} {
    set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}] 0]
    if {$input ne "" && [dict exists $register_tree [[$input getNet] getName]]} {
      odb::dbInst_destroy $inst
      incr dummies
    }
  }
}
set swept [sweep_tree $block]
puts $report [format "%s: %d dummy loads outside the spine removed, %d tree buffers swept, %d moved into the spine" \
  $corner $dummies $swept [move_all_stranded $block]]
estimate_parasitics -placement

# Mean clock arrival in ps of the registers above (0) or in (1) the strip.
proc part_arrival {clock corner in_strip strip_top} {
  estimate_parasitics -placement
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {([[$inst getBBox] yMax] <= $strip_top) == $in_strip} {
      lappend times [dict get $corners $corner]
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]
}

# gated branch trim
# The tree builder balances the gated branches against the free tree only to within a buffer
# or two. A core branch whose registers arrive more than CORE_TRIM_WINDOW ahead of the latest
# core branch gets one more buffer in front of its gate, round by round.
proc gate_of {iterm} {
  while {[$iterm getNet] ne "NULL"} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      return $inst
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

set trimmed 0
for {set round 0} {$round < 4} {incr round} {
  set sums {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![in_strip [$iterm getInst] $strip_top]} {
      dict lappend sums [gate_of $iterm] [expr {[dict get $corners $corner] * 1e12}]
    }
  }
  set means [dict map {gate times} $sums {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set early 0
  dict for {gate mean} $means {
    if {$gate eq "" || $mean >= $latest - $::env(CORE_TRIM_WINDOW)} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    set feed [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect [trunk_buffer clk_trim_$trimmed {*}[center [$gate getBBox]] $feed]
    incr trimmed
    incr early
  }
  if {$early == 0} {
    break
  }
  estimate_parasitics -placement
}
puts $report [format "%s: %d trim buffers in front of core clock gates" $corner $trimmed]

# strip balance
# The strip's gates are trimmed among themselves to within STRIP_TRIM_WINDOW of the latest,
# and the ungated branch is delayed to the gated registers' mean. Each round puts in front of
# a gate as many buffers as its gap needs at STRIP_TRIM_STEP ps a buffer.
proc strip_means {corner strip_top} {
  set sums {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[in_strip [$iterm getInst] $strip_top]} {
      dict lappend sums [gate_of $iterm] [expr {[dict get $corners $corner] * 1e12}]
    }
  }
  return [dict map {gate times} $sums {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
}

set strip_trimmed 0
set strip_delays 0
for {set round 0} {$round < 5} {incr round} {
  set means [strip_means $corner $strip_top]
  set gated [dict remove $means ""]
  set latest [tcl::mathfunc::max {*}[dict values $gated]]
  set gated_mean [expr {[tcl::mathop::+ {*}[dict values $gated]] / [dict size $gated]}]
  set changed 0
  dict for {gate mean} $gated {
    set gap [expr {$latest - $mean}]
    if {$gap <= $::env(STRIP_TRIM_WINDOW)} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    for {set step 0} {$step < max(1, round($gap / $::env(STRIP_TRIM_STEP)))} {incr step} {
      set feed [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect [trunk_buffer clk_strip_trim_$strip_trimmed {*}[center [$gate getBBox]] $feed]
      incr strip_trimmed
    }
    incr changed
  }
  set gap [expr {$gated_mean - [dict get $means ""]}]
  if {$gap > $::env(STRIP_TRIM_WINDOW)} {
    for {set step 0} {$step < max(1, round($gap / $::env(STRIP_TRIM_STEP)))} {incr step} {
      set strip_free_net [insert_delay clk_strip_free_delay_$strip_delays $free_x $strip_y $strip_free_net]
      incr strip_delays
    }
    incr changed
  }
  if {$changed == 0} {
    break
  }
  estimate_parasitics -placement
}
set means [strip_means $corner $strip_top]
set gated [dict remove $means ""]
puts $report [format "%s: strip gates %.1f to %.1f ps, ungated registers %.1f ps, after %d trim and %d delay buffers" \
  $corner [tcl::mathfunc::min {*}[dict values $gated]] [tcl::mathfunc::max {*}[dict values $gated]] \
  [dict get $means ""] $strip_trimmed $strip_delays]


# register delay
# The lanes' registers sit behind their own tree, which their Liberty views give as
# max_clock_tree_path. Delay buffers at the split point hold the top's tree back until its
# registers' mean arrival reaches the lanes' latest registers.
set lane_lib [lsearch -inline -glob $::env([string toupper $corner]_LIB_FILES) *tpa_lane*]
set file [open $lane_lib]
set text [read $file]
close $file
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $text -> lane_insertion]} {
  utl::error FLW 912 "no max_clock_tree_path for the lane clock in $lane_lib"
}

# late branches
# The tree builder balances its gated branches with delay buffers on the free tree, and a
# few of its subtrees (the registers at the lanes' pins among them) came out 60 to 80 ps
# behind the spine's mean. Each subtree whose earliest register is more than LATE_WINDOW
# behind the mean is fed again from a net of the free tree that leads its own feed by the
# excess, nearest first. The subtree's own nets are never candidates, to keep the tree a tree.
proc tree_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend found $iterm
    }
  }
  return $found
}

proc subtree {inst nets_name times_name arrivals} {
  upvar $nets_name nets $times_name times
  set name [$inst getName]
  if {[dict exists $arrivals $name]} {
    lappend times [dict get $arrivals $name]
  }
  if {![is_tree_cell $inst] || [$inst getFirstOutput] eq "NULL"} {
    return
  }
  set output [[$inst getFirstOutput] getNet]
  if {$output eq "NULL"} {
    return
  }
  dict set nets [$output getName] 1
  foreach iterm [tree_loads $output] {
    subtree [$iterm getInst] nets times $arrivals
  }
}

set refed 0
for {set round 0} {$round < 3 && $::env(LATE_WINDOW) < 1000} {incr round} {
  set spine_mean [part_arrival core_clk $corner 0 $strip_top]
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    dict set arrivals [[[sta::sta_to_db_pin $pin] getInst] getName] [expr {[dict get $corners $corner] * 1e12}]
  }
  set free {}
  set pending [list $register_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    dict set free [$net getName] 1
    foreach iterm [tree_loads $net] {
      set inst [$iterm getInst]
      if {[regexp {^BUFx} [[$inst getMaster] getName]] && [[$inst getFirstOutput] getNet] ne "NULL"} {
        lappend pending [[$inst getFirstOutput] getNet]
      }
    }
  }
  set feeds {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ BUFx*" *] -filter "direction == output"] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $free [$net getName]]} {
      continue
    }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times core_clk $corner]} {
      continue
    }
    lappend feeds [list $net [expr {[dict get $times core_clk $corner] * 1e12}] {*}[center [[$iterm getInst] getBBox]]]
  }

  set changed 0
  set pending [list $register_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [tree_loads $net] {
      set inst [$iterm getInst]
      if {![is_tree_cell $inst]} {
        continue
      }
      set nets {}
      set times {}
      subtree $inst nets times $arrivals
      if {[llength $times] == 0} {
        continue
      }
      set earliest [tcl::mathfunc::min {*}$times]
      if {$earliest - $spine_mean <= $::env(LATE_WINDOW)} {
        lappend pending [[$inst getFirstOutput] getNet]
        continue
      }
      set excess [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $spine_mean}]
      set feed_pin [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "CLK" : "A"}]
      set wanted [expr {[pin_arrival [$inst getName]/$feed_pin core_clk $corner] - $excess}]
      lassign [center [$inst getBBox]] x y
      set best {}
      foreach feed $feeds {
        lassign $feed candidate arrival feed_x feed_y
        if {[dict exists $nets [$candidate getName]] || $candidate eq $net} {
          continue
        }
        set cost [expr {abs($feed_x - $x) + abs($feed_y - $y) + 1e3 * max(0, abs($arrival - $wanted) - 10)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $candidate $arrival]
        }
      }
      if {$best eq "" || [lindex $best 2] > $wanted + 10} {
        continue
      }
      set input [$inst findITerm $feed_pin]
      $input disconnect
      $input connect [lindex $best 1]
      puts $report [format "%s: %s (%d registers, %.1f ps late) fed from %s at %.1f ps" $corner \
        [$inst getName] [llength $times] $excess [[lindex $best 1] getName] [lindex $best 2]]
      incr changed
      incr refed
    }
  }
  if {$changed == 0} {
    break
  }
}
puts $report [format "%s: %d late subtrees fed again" $corner $refed]

set registers [part_arrival core_clk $corner 0 $strip_top]
set lane_pin [join [lrange [lindex $::lane_clock_pins 0] 0 1] /]
set lane_arrival [pin_arrival $lane_pin core_clk $corner]
set target [expr {$lane_arrival + $lane_insertion}]

# A delay buffer that adds nothing would otherwise loop forever.
set delay_limit 40

# A strip that lands late holds the whole target back, to keep its lead, but never so far that
# the lanes' clock pins pass LANE_PIN_LIMIT. The strip gives up part of its lead instead.
set strip_registers [part_arrival core_clk $corner 1 $strip_top]
set target_limit [expr {$::env(LANE_PIN_LIMIT) + $lane_insertion}]
if {$strip_registers + $::env(STRIP_CLOCK_LEAD) > $target && $target < $target_limit} {
  puts $report [format "%s: strip registers at %.1f ps move the target from %.1f ps" $corner \
    $strip_registers $target]
  set target [expr {min($strip_registers + $::env(STRIP_CLOCK_LEAD), $target_limit)}]

  # The lanes then get delay buffers at their taps, so that their registers meet it too.
  foreach tap_inst [lsort [lmap inst [$block getInsts] {expr {[string match clk_lane_tap_* [$inst getName]] ? $inst : [continue]}}]] {
    set tap_net [[$tap_inst getFirstOutput] getNet]
    lassign [center [$tap_inst getBBox]] tap_x tap_y
    set pin [lindex [lmap iterm [tree_loads $tap_net] {expr {[[[$iterm getInst] getMaster] getName] eq "tpa_lane" ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}}] 0]
    set delays 0
    set increment 10
    set arrival [pin_arrival $pin core_clk $corner]
    while {$target - $lane_insertion - $arrival > $increment / 2 && $delays < $delay_limit
           && $arrival + $increment <= $::env(LANE_PIN_LIMIT)} {
      set tap_net [insert_delay [$tap_inst getName]_delay_$delays $tap_x $tap_y $tap_net]
      incr delays
      estimate_parasitics -placement
      set previous $arrival
      set arrival [pin_arrival $pin core_clk $corner]
      set increment [expr {$arrival - $previous}]
    }
    puts $report [format "%s: %s %d delay buffers, %s at %.1f ps" $corner [$tap_inst getName] $delays $pin $arrival]
  }
}
puts $report [format "%s: lane pin %.1f ps, lane insertion %.1f ps, target %.1f ps, registers %.1f ps" \
  $corner $lane_arrival $lane_insertion $target $registers]

set delays 0
set increment 10
while {$target - $registers > $increment / 2 && $delays < $delay_limit} {
  set register_net [insert_delay clk_register_delay_$delays $split_x $spine_y $register_net]
  incr delays
  set previous $registers
  set registers [part_arrival core_clk $corner 0 $strip_top]
  set increment [expr {$registers - $previous}]
}
puts $report [format "%s: %d register delay buffers, registers %.1f ps" $corner $delays $registers]

# strip delay
# The strip's registers take the stream pins straight from their buffers, and the port budgets
# count from the mean arrival of all core registers, half of which are the strip's. A strip
# later than that mean would miss hold at every input pin, so the strip aims STRIP_CLOCK_LEAD
# ahead of the spine's target, with delay buffers at its tap.
set strip_target [expr {$target - $::env(STRIP_CLOCK_LEAD)}]
set strip_registers [part_arrival core_clk $corner 1 $strip_top]
puts $report [format "%s: strip registers %.1f ps before delay" $corner $strip_registers]
set delays 0
set increment 10
while {$strip_target - $strip_registers > $increment / 2 && $delays < $delay_limit} {
  set strip_tap_net [insert_delay clk_strip_delay_$delays $strip_x $strip_y $strip_tap_net]
  incr delays
  set previous $strip_registers
  set strip_registers [part_arrival core_clk $corner 1 $strip_top]
  set increment [expr {$strip_registers - $previous}]
}
puts $report [format "%s: %d strip delay buffers, strip registers %.1f ps against %.1f ps" $corner \
  $delays $strip_registers $strip_target]

# egress buffer macro clocks
# The lanes write the egress buffer straight from their output registers, and every input of
# the macros needs 50 ps of hold, while their read data comes 218 ps after the clock. Each
# macro clock pin therefore gets a buffer of its own beside it, so that the pins lead the
# registers' mean by MACRO_CLOCK_LEAD. The buffer also keeps the pin's 25 fF off the tree,
# which would otherwise hold back every register below the net that feeds it.
#
# The macros stand in two groups at the east ends of the lane columns, up to about 185 um from
# the register tap and beyond the spine's leaves. Fed from the nearest leaves of the tree,
# the pins of the east group spread from 406 to 486 ps against a target of 445 ps (run
# top-wide-1). Each group therefore gets a feed of its own: trunk buffers from the register
# tap along the spine to the group's middle, then delay buffers there until the group's pins
# meet the target on average.
set macro_target [expr {$registers - $::env(MACRO_CLOCK_LEAD)}]
set die_box [$block getDieArea]
set die_middle [ord::dbu_to_microns [expr {([$die_box xMin] + [$die_box xMax]) / 2}]]
set groups {}
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name
  set inst [$block findInst $inst_name]
  lassign [center [$inst getBBox]] macro_x
  dict lappend groups [expr {$macro_x < $die_middle ? "west" : "east"}] \
    [list ${pin_name}_$index [$inst findITerm $pin_name] $macro_x]
  incr index
}
set ::macro_clock_pins {}

dict for {side pins} $groups {
  set xs [lmap pin $pins {lindex $pin 2}]
  set group_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set steps [expr {max(1, int(ceil(abs($group_x - $split_x) / $::env(CLOCK_TRUNK_PITCH))))}]
  set feed_net $register_net
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$split_x + ($group_x - $split_x) * $step / $steps}]
    set feed_net [trunk_buffer clk_macro_feed_${side}_$step $x $spine_y $feed_net]
  }

  set buffers {}
  foreach pin $pins {
    lassign $pin pin_name iterm
    lassign [center [$iterm getBBox]] x y
    set name clk_macro_$pin_name
    $iterm connect [trunk_buffer $name $x $y $feed_net]
    lappend buffers $name/Y
  }

  set delays 0
  while 1 {
    estimate_parasitics -placement
    set arrivals [lmap pin $buffers {pin_arrival $pin core_clk $corner}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {$mean >= $macro_target - 5 || $delays >= 16} {
      break
    }
    set feed_net [insert_delay clk_macro_feed_${side}_delay_$delays $group_x $spine_y $feed_net]
    incr delays
  }
  puts $report [format "%s: %s macro group, %d pins through %d trunk and %d delay buffers, %.1f to %.1f ps against %.1f ps" \
    $corner $side [llength $buffers] $steps $delays [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals] $macro_target]
}

# AXI4-Lite clock delay
# axil_clk enters on the west edge beside its registers, so its own tree is short. Delay
# buffers by the pin hold it back until its registers' mean arrival meets that of the core
# registers at the crossings. Hold binds the crossings, so they are matched at the fast
# corner, where the delay chain and the core tree differ by about 20 ps.
set hold_corner [lindex $::env(CORNERS) end]
set core_arrivals {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
  dict set core_arrivals [[[sta::sta_to_db_pin $pin] getInst] getName] [dict get $corners $hold_corner]
}
set crossing {}
foreach {from to end} {axi_clk core_clk endpoint core_clk axi_clk startpoint} {
  foreach path [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] \
      -group_path_count 10000 -endpoint_path_count 1] {
    set iterm [sta::sta_to_db_pin [get_property $path $end]]
    if {$iterm eq "NULL"} {
      continue
    }
    set name [[$iterm getInst] getName]
    if {[dict exists $core_arrivals $name]} {
      dict set crossing $name [dict get $core_arrivals $name]
    }
  }
}
set crossing_mean [expr {[tcl::mathop::+ {*}[dict values $crossing]] / [dict size $crossing] * 1e12}]

set axi_net [[$block findBTerm axil_clk] getNet]
remove_pin_repeaters $axi_net
lassign [center [[lindex [[$block findBTerm axil_clk] getBPins] 0] getBBox]] - axi_y
set axi_x [expr {[ord::dbu_to_microns [$core xMin]] + 2.0}]
set axi_registers [mean_arrival axi_clk $hold_corner]
puts $report [format "%s: %d core registers at the crossings %.1f ps, AXI4-Lite registers %.1f ps before delay" \
  $hold_corner [dict size $crossing] $crossing_mean $axi_registers]

# The chain grows one buffer at a time. The first buffer adds less than the rest, since it
# also takes the tree's load off the pin, and a batch sized from it overshot by 93 ps at the
# fast corner (run top-strip-1), which put the AXI4-Lite insertion over its budget.
set delays 0
set increment 10
while {$crossing_mean - $axi_registers > $increment / 2 && $delays < $delay_limit} {
  set previous $axi_registers
  set axi_net [insert_delay axil_clk_delay_$delays $axi_x $axi_y $axi_net]
  incr delays
  set axi_registers [mean_arrival axi_clk $hold_corner]
  set increment [expr {$axi_registers - $previous}]
}
puts $report [format "%s: %d AXI4-Lite delay buffers, registers %.1f ps" $hold_corner $delays $axi_registers]

# lane pins at every corner
foreach scene $::env(CORNERS) {
  foreach entry $::lane_clock_pins {
    set pin [join [lrange $entry 0 1] /]
    puts $report [format "%-6s %-12s %.1f ps" $scene $pin [pin_arrival $pin core_clk $scene]]
  }
  puts $report [format "%-6s core registers %.1f ps (spine %.1f, strip %.1f), AXI4-Lite registers %.1f ps" \
    $scene [mean_arrival core_clk $scene] [part_arrival core_clk $scene 0 $strip_top] \
    [part_arrival core_clk $scene 1 $strip_top] [mean_arrival axi_clk $scene]]
}
close $report

source $::env(SHARED_POST_CTS_TCL)
