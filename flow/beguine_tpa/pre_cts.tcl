# Clock tree set-up: wire estimate, and the macro and lane clock pins off the tree

# The platform estimates clock wires at about 51 ohm/um, well above the M5 that carries the
# tree, which lengthens every branch the tree builder plans.
set_wire_rc -clock -layer M5

# macro and lane clock pins
# The tree builder would put the egress buffer macros and the lanes on a macro tree of their
# own. Their clock pins come off the net here. clock_trunk.tcl feeds the lanes from the trunk,
# ahead of the top's registers by the lanes' own insertion, and hangs the macros on the
# register tree.
set ::macro_clock_pins {}
set ::lane_clock_pins {}
foreach inst [find_macros] {
  set master [[$inst getMaster] getName]
  set clock_pins {}
  foreach lib_pin [get_lib_pins -quiet */$master/*] {
    if {[get_property $lib_pin is_clock]} {
      lappend clock_pins [get_property $lib_pin name]
    }
  }
  foreach name [lsort -unique $clock_pins] {
    set iterm [$inst findITerm $name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set entry [list [$inst getName] $name [$net getName]]
    if {$master eq "tpa_lane"} {
      lappend ::lane_clock_pins $entry
    } else {
      lappend ::macro_clock_pins $entry
    }
    $iterm disconnect
  }
}
utl::info FLW 911 "[llength $::macro_clock_pins] macro and [llength $::lane_clock_pins] lane clock pins held off the tree"

