# Stitch the scan flops into chains by placement, one clock domain a chain

# SCAN_CHAINS pairs a clock port with the indices of its chains, for example
# "clk {0 1 2 3 4 5 6 7}". Chain c runs from scan_in[c] to scan_out[c]. SDFH has only QN,
# so every stage inverts, which shifting tolerates.

set block [ord::get_db_block]

set chains $::env(SCAN_CHAINS)
set in_port $::env(SCAN_IN_PORT)
set out_port $::env(SCAN_OUT_PORT)
set max_length $::env(SCAN_MAX_LENGTH)
set exclude [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]

# SCAN_GROUPS names a row of cells by instance patterns, for example
# "strip {u_ingress_slice/* u_egress_slice/*}". Its flops get chains of their own, listed
# under the group's name in SCAN_CHAINS, which run along the row rather than up the block.
set groups [expr {[info exists ::env(SCAN_GROUPS)] ? $::env(SCAN_GROUPS) : {}}]

# SCAN_COLUMN_MACROS names a row of macros by instance pattern, for example
# "u_egress/g_macro*". Between two of them a chain visits one gap at a time, down one gap
# and up the next. Ordered by height alone, it would hop across a macro at every few flops,
# and those hops crowd the macro's pin edge.
set column_edges {}
if {[info exists ::env(SCAN_COLUMN_MACROS)]} {
  foreach inst [$block getInsts] {
    foreach pattern $::env(SCAN_COLUMN_MACROS) {
      if {[string match $pattern [$inst getName]]} {
        set box [$inst getBBox]
        lappend column_edges [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  if {[llength $column_edges] == 0} {
    utl::error FLW 717 "no macro matches SCAN_COLUMN_MACROS $::env(SCAN_COLUMN_MACROS)"
  }
  set column_edges [lsort -integer $column_edges]
}

# Order flops by height, first downward, one gap between column macros after another with
# the direction turned at each. Returns the order and the direction after the last gap.
proc scan_columns {flops downward edges} {
  set columns {}
  foreach flop $flops {
    set column 0
    foreach edge $edges {
      if {[lindex $flop 0] > $edge} {
        incr column
      }
    }
    dict lappend columns $column $flop
  }
  set order {}
  foreach column [lsort -integer [dict keys $columns]] {
    set sense [expr {$downward ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -integer $sense -index 1 [dict get $columns $column]]
    set downward [expr {!$downward}]
  }
  return [list $order $downward]
}

# Follow a clock pin back through buffers, inverters and clock gates to its port.
proc scan_clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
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
    if {[regexp {^ICG} $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Remove the cells left driving nothing once a port has been taken from them.
proc scan_sweep {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    set driver [$net getFirstOutput]
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^TIE} $master]} {
      odb::dbInst_destroy $inst
      return
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return
    }
    set net [[$inst getFirstInput] getNet]
    odb::dbInst_destroy $inst
  }
}

# scan flops by domain
set domains {}
set group_clock {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  foreach pattern $exclude {
    if {[string match $pattern $name]} {
      set name ""
    }
  }
  if {$name eq ""} {
    continue
  }
  set root [scan_clock_root [$inst findITerm CLK]]
  if {![dict exists $chains $root]} {
    utl::error FLW 711 "$name is clocked from '$root', which has no chains"
  }
  dict for {group patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        if {[dict exists $group_clock $group] && [dict get $group_clock $group] ne $root} {
          utl::error FLW 716 "$name is clocked from '$root', but group $group from '[dict get $group_clock $group]'"
        }
        dict set group_clock $group $root
        set root $group
        break
      }
    }
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend domains $root [list $x $y $inst]
}

# port buffer master
# The stitch gives each scan output the buffer that the other outputs got from buffer_ports.
set port_buffer_master ""
foreach bterm [$block getBTerms] {
  set port_net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $port_net eq "NULL" || [$port_net getFirstOutput] eq "NULL"} {
    continue
  }
  set master [[[$port_net getFirstOutput] getInst] getMaster]
  if {[regexp {^BUF} [$master getName]]} {
    set port_buffer_master $master
    break
  }
}
if {$port_buffer_master eq ""} {
  utl::error FLW 715 "no output port buffer to copy for the scan outputs"
}
set core [$block getCoreArea]

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-10s %7s %10s  %s" chain clock flops length_um "first ... last"]

set dbu [$block getDbUnitsPerMicron]
dict for {root indices} $chains {
  set flops [expr {[dict exists $domains $root] ? [dict get $domains $root] : {}}]
  set count [llength $flops]
  set chain_count [llength $indices]
  if {$count > $chain_count * $max_length || $count < $chain_count} {
    utl::error FLW 712 "$count flops on $root do not fill $chain_count chains of at most $max_length"
  }

  # Each chain takes an upright strip of the block, down its western half and back up its
  # eastern half, so that both ends lie on the north edge with the scan ports. A group's chain
  # takes a stretch of its row instead, east along the lower half and back west along the
  # upper half, so that both ends lie at the stretch's west end.
  set flops [lsort -integer -index 0 $flops]
  for {set c 0} {$c < $chain_count} {incr c} {
    set first [expr {($count * $c) / $chain_count}]
    set last [expr {($count * ($c + 1)) / $chain_count - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    if {[dict exists $groups $root]} {
      set strip [lsort -integer -index 1 $strip]
      set down [lsort -integer -increasing -index 0 [lrange $strip 0 [expr {$half - 1}]]]
      set up [lsort -integer -decreasing -index 0 [lrange $strip $half end]]
    } else {
      lassign [scan_columns [lrange $strip 0 [expr {$half - 1}]] 1 $column_edges] down downward
      lassign [scan_columns [lrange $strip $half end] $downward $column_edges] up
    }
    set order [concat $down $up]

    set index [lindex $indices $c]
    set in_term [$block findBTerm "$in_port\[$index\]"]
    set out_term [$block findBTerm "$out_port\[$index\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
      utl::error FLW 713 "ports for chain $index are missing"
    }
    set net [$in_term getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "$in_port\[$index\]"]
      $in_term connect $net
    }

    set length 0
    set previous {}
    foreach flop $order {
      lassign $flop x y inst
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $net
      }
      if {$previous ne ""} {
        incr length [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
      }
      set previous [list $x $y]
    }

    # The RTL ties the scan outputs low. The tie goes, and the last flop drives the port
    # through a buffer of its own, which stands at the port.
    set old_net [$out_term getNet]
    if {$old_net ne "NULL"} {
      $out_term disconnect
      scan_sweep $old_net
    }
    set buffer [odb::dbInst_create $block $port_buffer_master "${out_port}_buffer_$index"]
    set port_net [odb::dbNet_create $block "${out_port}_buffered_$index"]
    [$buffer findITerm A] connect $net
    [$buffer getFirstOutput] connect $port_net
    $out_term connect $port_net
    set pin [[lindex [$out_term getBPins] 0] getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [$port_buffer_master getWidth], [$pin xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$port_buffer_master getHeight], [$pin yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set last_flop [lindex $order end 2]

    puts $report [format "%-6d %-10s %7d %10.1f  %s ... %s" $index $root [llength $order] \
      [expr {double($length) / $dbu}] [[lindex $order 0 2] getName] [$last_flop getName]]
  }
}
close $report

utl::info FLW 714 "scan chains written to $::env(REPORTS_DIR)/scan_chains.rpt"
