# Routing layers and capacities for the global router

# lane abstract
# The router halves M7 over every gcell that a macro's M6 obstruction touches (its rule for
# layers with wide vias). The lane abstract must therefore list only the lane's M6 signal
# shapes as obstruction and leave its M6 supply straps as pins, or M7 over the lanes is halved
# at every strap and the south buses overflow.
set lane [[ord::get_db] findMaster tpa_lane]
set m6 [[ord::get_db_tech] findLayer M6]
set straps {}
foreach mterm [$lane getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $m6} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
}
foreach box [$lane getObstructions] {
  if {[$box getTechLayer] ne $m6} {
    continue
  }
  foreach strap $straps {
    lassign $strap left bottom right top
    if {[$box xMin] < $right && $left < [$box xMax] && [$box yMin] < $top && $bottom < [$box yMax]} {
      utl::error FLW 921 "The lane abstract has M6 obstruction over its M6 supply straps."
    }
  }
}

# The global router gives the top routing layer the obstructions of the layer below it wherever
# a macro blocks that layer, so with M7 on top it would copy the lanes' M6 onto M7, where the
# south buses run north. M8 therefore joins the router's range with no capacity, which keeps
# signals on M2 to M7.
set_routing_layers -signal M2-M8 -clock M4-M8
set_global_routing_layer_adjustment M8 1.0

# Over the lanes and the egress buffer macros there are no pins to reach, so the router may
# fill M6 and M7 and nearly all of M5 there.
set_global_routing_layer_adjustment M5 0.1
set_global_routing_layer_adjustment M6 0
set_global_routing_layer_adjustment M7 0

# clock layer assignment
# In its resistance-aware mode the router assigns layers to the clock nets ahead of the signal
# nets. Without it, the spine's clock nets were left on M4 and M5 in the crowded rows round the
# egress buffer macros and arrived 73 ps later at the median on the global routes than on the
# placement estimate, up to 117 ps at the ingress leaves. With it, most of their length moved
# to M6 and M7, every register arrived 9 to 33 ps earlier than estimated, and the overflow
# stayed at zero. ORFS reads this setting after this script.
set ::env(ENABLE_RESISTANCE_AWARE) 1

# Crossing wires whose two ends stand apart jog on M6 over a lane, between the lanes' own M6
# straps, and negotiation takes longer there. With the flow's 30 rounds the first global route
# of top-strip-4 ended with 2 gcells over on M6, and that of the release run (top-strip-3's
# crossing with the macros' pin-side keep-out) with 1, on crossing_wire_64 over the east lane.
# ORFS reads this after this script.
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 60 -congestion_report_iter_step 5 -verbose"
