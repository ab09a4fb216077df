# Span of the lane's signal pins along its spine edge

# Returns the west and east ends of the signal pins of a lane master, in dbu from its origin.
# The stream pins, the crossing columns and the strip's cells keep inside this span, and the
# egress buffer macros stand east of it.
proc lane_pin_span {master} {
  set start ""
  set end ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {$start eq "" || [$box xMin] < $start} {
          set start [$box xMin]
        }
        if {$end eq "" || [$box xMax] > $end} {
          set end [$box xMax]
        }
      }
    }
  }
  if {$start eq ""} {
    utl::error FLW 919 "[$master getName] has no signal pins"
  }
  return [list $start $end]
}
