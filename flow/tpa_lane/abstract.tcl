# Abstract LEF of the routed lane; its supply pins are the M6 straps

# An early abstract for the top can come from a placed trial (ABSTRACT_DB).
if {[info exists ::env(ABSTRACT_DB)]} {
  read_db $::env(ABSTRACT_DB)
} else {
  read_db $::env(RESULTS_DIR)/6_final.odb
}

set lef $::env(VIEW_DIR)/tpa_lane.lef
write_abstract_lef -bloat_occupied_layers $lef

# obstructions
# The lane owns M1 to M6 over its whole area. The bloated abstract covers only the core, which
# left the top's router a 1.08 um margin on M3 and M5 along every lane edge, so M1 to M5 are
# given the whole die here. M6 is the whole die less the supply strap pairs below.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

# supply strap pairs
# The supply straps are pins already. Listed again as obstruction, they make the top's global
# router halve M7 over every gcell they touch, so each VSS and VDD strap pair, with the gap
# between its two straps, is cut out of the M6 shape.
set straps {}
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M6"} {
          lappend straps [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
      }
    }
  }
}
set bands {}
foreach strap [lsort -real -index 1 $straps] {
  lassign $strap left bottom right top
  if {[llength $bands] > 0} {
    lassign [lindex $bands end] band_left band_bottom band_right band_top
    if {$bottom - $band_top < 0.2 && $left < $band_right && $band_left < $right} {
      lset bands end [list [expr {min($left, $band_left)}] $band_bottom [expr {max($right, $band_right)}] \
        [expr {max($top, $band_top)}]]
      continue
    }
  }
  lappend bands $strap
}
if {[llength $bands] == 0} {
  utl::error FLW 774 "no M6 supply straps on the lane's pins"
}

# Returns the parts of rectangle a outside rectangle b.
proc subtract {a b} {
  lassign $a left bottom right top
  lassign $b cut_left cut_bottom cut_right cut_top
  if {$cut_left >= $right || $cut_right <= $left || $cut_bottom >= $top || $cut_top <= $bottom} {
    return [list $a]
  }
  set parts {}
  if {$cut_bottom > $bottom} {
    lappend parts [list $left $bottom $right $cut_bottom]
  }
  if {$cut_top < $top} {
    lappend parts [list $left $cut_top $right $top]
  }
  set middle_bottom [expr {max($bottom, $cut_bottom)}]
  set middle_top [expr {min($top, $cut_top)}]
  if {$cut_left > $left} {
    lappend parts [list $left $middle_bottom $cut_left $middle_top]
  }
  if {$cut_right < $right} {
    lappend parts [list $cut_right $middle_bottom $right $middle_top]
  }
  return $parts
}

set m6_shapes {}
set parts [list $die_box]
foreach band $bands {
  set kept {}
  foreach part $parts {
    lappend kept {*}[subtract $part $band]
  }
  set parts $kept
}
foreach part $parts {
  lassign $part left bottom right top
  if {$right - $left > 0.0005 && $top - $bottom > 0.0005} {
    lappend m6_shapes [format "     RECT  %.3f %.3f %.3f %.3f ;" $left $bottom $right $top]
  }
}
set whole [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$die_box]

set file [open $lef]
set lines [split [read $file] "\n"]
close $file

set merged {}
set inside 0
set current ""
set replaced {}
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set inside 1
  } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
    set inside 0
    set current ""
  } elseif {$inside && [regexp {^\s*LAYER\s+(\S+)} $line -> current]} {
    lappend merged $line
    if {$current eq "M6"} {
      lappend merged {*}$m6_shapes
      lappend replaced $current
    } elseif {$current in {M1 M2 M3 M4 M5}} {
      lappend merged $whole
      lappend replaced $current
    }
    continue
  }
  if {!($inside && $current in {M1 M2 M3 M4 M5 M6})} {
    lappend merged $line
  }
}
if {[lsort $replaced] ne {M1 M2 M3 M4 M5 M6}} {
  utl::error FLW 772 "expected one obstruction on each of M1 to M6 in $lef, found [lsort $replaced]"
}

# supply pins in pieces
# The top's IR solver draws a block's current from the centre of each of its supply pin
# rectangles. Written as whole 178 um straps, each lane drew all its current at its centre
# line, through the one M7 pair there, and the top read 15 mV at every lane (run top-wide-2).
# Each strap is therefore cut halfway between the top's M7 pairs, so the lane draws its current
# at every crossing, as its cells do across the whole width. The pair layout repeats
# flow/beguine_tpa/pdn.tcl and scripts/lane_sources.py.
set m7_pairs 15
set m7_edge 4.4
set width [expr {[$die dx] / double($dbu)}]
set m7_pitch [expr {round(($width - 2 * $m7_edge) / ($m7_pairs - 1) / 0.064) * 0.064}]
set cuts {}
for {set gap 1} {$gap < $m7_pairs} {incr gap} {
  lappend cuts [expr {$width / 2 + ($gap - $m7_pairs / 2.0) * $m7_pitch}]
}

set pieces {}
set pin ""
set layer ""
set split 0
foreach line $merged {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
  } elseif {[regexp {^\s*(OBS|END\s+\S+)\s*$} $line]} {
    set pin ""
  } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
  } elseif {$pin in {VDD VSS} && $layer eq "M6"
            && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent left bottom right top]} {
    set start $left
    foreach cut [concat $cuts $right] {
      if {$cut <= $start || $cut > $right} {
        continue
      }
      lappend pieces [format "%sRECT  %.3f %s %.3f %s ;" $indent $start $bottom $cut $top]
      set start $cut
    }
    incr split
    continue
  }
  lappend pieces $line
}
if {$split == 0} {
  utl::error FLW 775 "no M6 supply pin rectangles to cut in $lef"
}
set merged $pieces

set file [open $lef w]
puts -nonewline $file [join $merged "\n"]
close $file
utl::info FLW 773 "obstruction of $lef: M1 to M5 over the whole die, M6 in [llength $m6_shapes] shapes"
utl::info FLW 776 "$split M6 supply straps cut into [expr {[llength $cuts] + 1}] pieces each"
