# Array top power grid, from the rails to the power-only M8 and M9 meshes

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]

# lanes, buffer macros and the port strip
set lanes {}
set buffer_left {}
set buffer_right {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    tpa_lane {
      lappend lanes $inst
    }
    fakeregfile_64x64 {
      lappend buffer_left [ord::dbu_to_microns [$box xMin]]
      lappend buffer_right [ord::dbu_to_microns [$box xMax]]
    }
  }
}
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_bottom [tcl::mathfunc::min {*}[lmap lane $lanes { [$lane getBBox] yMin }]]
set lane_columns {}
foreach lane $lanes {
  if {[[$lane getBBox] yMin] == $lane_bottom} {
    lappend lane_columns [ord::dbu_to_microns [[$lane getBBox] xMin]]
  }
}
set lane_columns [lsort -real $lane_columns]

set strip_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] <= $lane_bottom} {
    lappend strip_rows [[$row getBBox] yMin]
  }
}
utl::info FLW 931 [format "grid over %d lanes, %d buffer macros and %d strip rows under the south lanes" \
  [llength $lanes] [llength $buffer_left] [llength [lsort -unique $strip_rows]]]

# lane M6 keep-out
# The lane abstract leaves the lanes' M6 open between their own straps for the top's signal
# routes, so pdngen would run the top's M6 straps across the lanes, over the lanes' own M6
# wires. An M6 obstruction over each lane keeps those straps in the spine, the channels and
# the port strip while the grid is built, and pins.tcl removes it again.
set ::grid_keepouts {}
set m6 [[ord::get_db_tech] findLayer M6]
foreach lane $lanes {
  set box [$lane getBBox]
  lappend ::grid_keepouts [odb::dbObstruction_create $block $m6 \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# pin access beside the buffer macros
# Every M4 track along a buffer macro's west edge is a signal pin, so its nets leave on M4 and
# turn up to M5 within the macro's halo. A core M5 strap 0.13 um from those pins left detailed
# routing with seven shorts and spacing markers at them that it never cleared (run
# top-strip-1), so an M5 obstruction over the halo on the pin side keeps the core's straps out
# while the grid is built. A mirrored macro has its pins on the east edge. pins.tcl removes
# the band with the lanes' keep-outs.
set m5 [[ord::get_db_tech] findLayer M5]
set pin_band [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
      set band [list [$box xMax] [expr {[$box xMax] + $pin_band}]]
    } else {
      set band [list [expr {[$box xMin] - $pin_band}] [$box xMin]]
    }
    lappend ::grid_keepouts [odb::dbObstruction_create $block $m5 \
      [lindex $band 0] [expr {[$box yMin] - $pin_band}] [lindex $band 1] [expr {[$box yMax] + $pin_band}]]
  }
}

# core grid, with the M9 straps as the array's supply pins
define_pdn_grid -name top -voltage_domains CORE -pins {M9}

# rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 and M6 in the spine, the channels and the port strip
# The lanes' obstructions cut the M5 straps and the keep-out cuts M6, so both stay in the rows
# outside the lanes. Both run at half the lanes' 5.4 um pitch, since the buffer macros draw
# about 8.6 mA each through the spine's M6.
set m5_pitch 2.7
set m5_offset 0.3
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513

# M5 doubled along the buffer macros
# The pin gaps between the macros hold strong cells such as the macros' clock drivers (a
# BUFx16f draws about 0.13 mA), and an 18 nm rail gives about 50 ohm/um, so every rail there
# needs a via stack within about 0.7 um. A second set of straps halfway between the first
# halves their pitch over each group of macros, from one pitch before it to one pitch past
# it. Over the macros the buffer grid below replaces them, and the same straps also cross the
# port strip under those spans.
set spans {}
foreach left [lsort -real $buffer_left] {
  set right [lindex $buffer_right [lsearch -real $buffer_left $left]]
  if {[llength $spans] > 0 && $left - [lindex $spans end 1] < 20.0} {
    lset spans end 1 [expr {max($right, [lindex $spans end 1])}]
  } else {
    lappend spans [list $left $right]
  }
}
foreach span $spans {
  lassign $span buffer_start buffer_end
  set buffer_start [expr {$buffer_start - $m5_pitch}]
  set buffer_end [expr {min($buffer_end + $m5_pitch, $core_right - $m5_pitch)}]
  set first [expr {int(ceil(($buffer_start - $core_left - $m5_offset) / $m5_pitch - 0.5))}]
  add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch \
    -offset [expr {$m5_offset + ($first + 0.5) * $m5_pitch}] \
    -number_of_straps [expr {int(ceil(($buffer_end - $buffer_start) / $m5_pitch))}]
}

# M7 over the lanes
# Each lane column gets fifteen VDD/VSS pairs, spread evenly from 4.4 um inside either edge
# and at the same offsets from every lane's west edge, so every lane is fed at the same
# crossings with its M6 pins. That leaves corridors of about 10.5 um between pairs for the
# ingress and egress buses, which run north over the south lanes. The pairs run the whole
# height, so the port strip has its straps at the same x as the lanes and its pins between
# them. scripts/lane_sources.py repeats these positions for the lane's own IR run.
set m7_width 0.544
set m7_spacing 0.656
set m7_pairs 15
set m7_edge 4.4
set m7_pitch [expr {round(($lane_width - 2 * $m7_edge) / ($m7_pairs - 1) / 0.064) * 0.064}]
set m7_first [expr {($lane_width - ($m7_pairs - 1) * $m7_pitch) / 2 - $m7_spacing / 2 - $m7_width / 2}]

foreach x $lane_columns {
  add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
    -offset [expr {$x - $core_left + $m7_first}] -number_of_straps $m7_pairs
}

# one pair down the middle of each channel
set half_pair [expr {($m7_width + $m7_spacing) / 2}]
set middle_channel [expr {([lindex $lane_columns 0] + $lane_width + [lindex $lane_columns 1]) / 2}]
set clock_channel [expr {([lindex $lane_columns 1] + $lane_width + $core_right) / 2}]
foreach center [list $middle_channel $clock_channel] {
  add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
    -offset [expr {$center - $half_pair - $core_left}] -number_of_straps 1
}

# M8 and M9 meshes
# Both layers carry power only, so they are as dense as the rules allow: 2 um straps (the
# widest) 1 um apart, a VSS and a VDD strap in every 6 um. The bump grid's place over the
# array is not fixed, and the uniform M9 puts straps of both nets under every 16 um pad.
# scripts/bump_sources.py repeats this M9 geometry.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0

# vias
# Default via arrays from M6 to M7 break the V6 spacing rule, and those from M8 to M9 break
# the gds wire check, so both get an explicit cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# lanes, fed where the M7 straps cross their M6 pins
# The lane's abstract gives each M6 pin in pieces, one for each M7 pair, so the lane draws its
# current at every crossing. The full 0.08 um cut pitch gives each crossing 21 cuts.
# The grid's halo is 0.5 um above and below a lane. With the 1 um row halo, the core's M5
# straps stopped short of the spine's first and last rails, which kept half their via stacks
# and dropped 4.5% at the spine's bottom row (run top-wide-2).
set halo [list $::env(MACRO_ROWS_HALO_X) 0.5 $::env(MACRO_ROWS_HALO_X) 0.5]
define_pdn_grid -macro -cells tpa_lane -name lane -voltage_domains CORE -halo $halo
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch 0.08

# egress buffer macros
# Their only supply pins are M4 bars across the macro, VDD and VSS alternating every
# 0.768 um, so each macro gets its own M5 pairs every 2.16 um with a via on every bar they
# cross. The grid has no halo, which keeps the core grid's M5 in the pin gaps between them.
# The first pair stands 0.84 um in from the pin edge, which leaves the M5 tracks over the
# pins free for their vias.
define_pdn_grid -macro -cells fakeregfile_64x64 -name buffer -voltage_domains CORE \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid buffer -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.9
add_pdn_connect -grid buffer -layers {M4 M5}
add_pdn_connect -grid buffer -layers {M5 M6}

# M7 over the buffer macros
# The macros and the clock buffers beside them are the densest load in the spine, and the
# lane-column M7 pairs stand 12.2 um apart there. Without more M7, the spine's narrow M6
# straps carry the current sideways to those pairs, and the macros' pins drop about 2.5 mV
# below the cells around them. Two M7 pairs over each macro feed its M6 straps from M8
# directly. Pairs every 2.4 um gain at most 0.03% of drop and nearly double the M7 straps
# and via arrays over the macros. The crossing columns keep clear of the macro groups, so these straps take
# no crossing track.
add_pdn_stripe -grid buffer -layer M7 -width 0.544 -spacing 0.656 -pitch 4.8 -offset 0.3
add_pdn_connect -grid buffer -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid buffer -layers {M7 M8}
