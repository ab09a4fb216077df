# Lane power grid: M1 and M2 rails, M5 and M6 straps, the M6 straps as the lane's supply pins

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# bank edges
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set halo $::env(MACRO_ROWS_HALO_X)

set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set left [expr {double([[$inst getBBox] xMin]) / $dbu}]
  set right [expr {double([[$inst getBBox] xMax]) / $dbu}]
  foreach edge [list [expr {$left - $halo}] $left $right [expr {$right + $halo}]] {
    if {$edge > $core_left + 0.1 && $edge < $core_right - 0.1} {
      lappend edges $edge
    }
  }
}

# strap phase
# An M5 strap pair across a bank edge, or across the row ends beside it, loses its vias to
# the bank's M4 supply pins or to the M2 rails. The offset is the one that keeps every pair,
# at the half pitch of the band, furthest from those edges. pdngen centres the first strap
# of a pair (VSS, 0.12 um) on the offset, and the pair is 0.312 um across.
set pitch 5.4
set step [expr {$pitch / 2}]
set best_offset 0
set best_gap -1
for {set offset 0.0} {$offset < $step} {set offset [expr {$offset + 0.024}]} {
  set gap 1e9
  for {set x [expr {$core_left + $offset - 0.06}]} {$x < $core_right} {set x [expr {$x + $step}]} {
    foreach edge $edges {
      set gap [expr {min($gap, max($edge - $x - 0.312, $x - $edge))}]
    }
  }
  if {$gap > $best_gap} {
    set best_gap $gap
    set best_offset $offset
  }
}
utl::info FLW 741 [format "M5 strap offset %.3f um, %.3f um from the nearest bank edge" \
  $best_offset $best_gap]

# standard cell grid
# M7 and above stay free for the top, which reaches the lane from M7 straps onto the M6 pins.
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch \
  -offset $best_offset
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset 0.513

# second M5 set
# The multipliers in the band above the banks draw the most current under the power virus,
# so the core gets a second set of M5 straps halfway between the first. The shared pin
# channels keep it too: the banks' clock chains stand there, and without it the VSS drop at
# one of them reached 0.608% against the lane's 0.6% (run lane-wide-1).
set half_offset [expr {$best_offset + $step}]
set first [expr {int(ceil((0.06 - $half_offset) / $pitch))}]
set last [expr {int(floor(($core_right - $core_left - $half_offset - 0.252) / $pitch))}]
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch \
  -offset [expr {$half_offset + $first * $pitch}] -number_of_straps [expr {$last - $first + 1}]

add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# bank macros
# Their VDD and VSS pins run across the macro on M4, under the M5 straps.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x64 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid banks -layers {M4 M5}
