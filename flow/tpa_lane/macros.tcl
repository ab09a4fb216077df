# Bank macros in one row on the south core edge, in pairs facing across shared pin channels

# A fakeram's 139 signal pins all lie on its west edge in R0, on M4, and the macro blocks M1 to
# M4 over its whole area, so no pin edge may face the back of another bank. The banks therefore
# stand in pairs whose pin edges face each other across a channel: a0 (mirrored, pins east) with
# a1 (pins west), b0 with b1 and d0 with d1, in data-flow order from the ingress end of the lane
# in the west. d2 comes last, mirrored, with its pins facing the logic at the east end of the row.
set row_order {
  a0 g_input[0].u_bank MY
  a1 g_input[1].u_bank R0
  b0 g_input[2].u_bank MY
  b1 g_input[3].u_bank R0
  d0 g_output[0].u_bank MY
  d1 g_output[1].u_bank R0
  d2 g_output[2].u_bank MY
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    dict set banks [string map {\\ {}} [$inst getName]] $inst
  }
}

if {[dict size $banks] != 7} {
  utl::error FLW 732 "the lane has [dict size $banks] fakeram_256x64 macros, not 7"
}

proc lane_find_bank {banks path} {
  set found {}
  dict for {name inst} $banks {
    if {[string first "$path/" $name] == 0 || [string first "$path." $name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 731 "expected one fakeram_256x64 under $path, found [llength $found]"
  }
  return [lindex $found 0]
}

# row
# Backs of neighbouring pairs stand two halos apart, so that no row is cut between them.
set halo $::env(MACRO_ROWS_HALO_X)
set channel $::env(LANE_PIN_CHANNEL)
set back_gap [expr {2 * $halo}]

set x $core_left
set previous ""
set pin_edges {}
foreach {role path orient} $row_order {
  set inst [lane_find_bank $banks $path]
  if {$previous eq "MY" && $orient eq "R0"} {
    set x [expr {$x + $channel}]
  } elseif {$previous ne ""} {
    set x [expr {$x + $back_gap}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation $orient
  $inst setPlacementStatus FIRM
  utl::info FLW 733 "bank $role is [$inst getName], $orient at x [format %.3f $x]"

  set box [$inst getBBox]
  set left [expr {double([$box xMin]) / $dbu}]
  set right [expr {double([$box xMax]) / $dbu}]
  set top [expr {double([$box yMax]) / $dbu}]
  lappend pin_edges [expr {$orient eq "MY" ? $right : $left}] $orient $top
  set x $right
  set previous $orient
}

# pin keep-outs
# Each bank input needs a few hold buffers near its pin. A shared channel is kept free of
# ordinary logic across its whole width between the halos, so that hold and repair buffers
# find room beside both pin edges. In front of d2, which faces open rows, the keep-out is
# LANE_PIN_KEEPOUT wide.
set keepout $::env(LANE_PIN_KEEPOUT)
foreach {edge orient top} $pin_edges {
  if {$orient eq "MY"} {
    set paired [expr {$edge + $channel}]
    set partner 0
    foreach {other other_orient other_top} $pin_edges {
      if {$other_orient eq "R0" && abs($other - $paired) < 0.5} {
        set partner 1
      }
    }
    if {$partner} {
      create_blockage -region [list [expr {$edge + $halo}] $core_bottom \
        [expr {$edge + $channel - $halo}] $top] -soft
    } else {
      create_blockage -region [list [expr {$edge + $halo}] $core_bottom \
        [expr {$edge + $halo + $keepout}] $top] -soft
    }
  }
}
