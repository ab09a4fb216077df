# Array top settings from the clock tree on, kept apart so that changing them leaves the placement alone

# Clock tree
# The lanes' trees are SLVT, and the top's tree and trunk use the same buffers so that both
# track each other from corner to corner.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/clock_trunk.tcl
export SHARED_POST_CTS_TCL = $(COMMON_FLOW_DIR)/post_cts.tcl
export CLOCK_TREE_SDC = $(PROJECT_ROOT)/constraints/beguine_tpa/flow.sdc

# The shared step's trim compares the gated branches of both clocks with each other, so it is
# left off, and clock_trunk.tcl trims the core clock's branches among themselves.
export TREE_TRIM_WINDOW = 1000000
export CORE_TRIM_WINDOW = 20

# The strip's registers take the stream ports straight from their buffers, so the strip's
# gates are balanced among themselves to within a few ps (one trim buffer adds about 15 ps),
# and the strip leads the spine's registers a little, which keeps it ahead of the mean that
# the port budgets count from and gives the input pins their hold margin.
export STRIP_TRIM_WINDOW = 6
export STRIP_TRIM_STEP = 15
export STRIP_CLOCK_LEAD = 20

# The routed wide lane's tree takes up to 240 ps at SS (the later edge of its slow view's
# max_clock_tree_path, run lane-wide-2), so with 80 ps kept for derate and margin the top's
# part of the 600 ps insertion is 280 ps. The global routes added about 28 ps at the lanes'
# clock pins to the placement estimate (run top-strip-1), so delay buffers at the lane taps
# stop at 252 ps on that estimate.
export LANE_PIN_LIMIT = 252

# A leaf of the tree builder whose registers span more than this in x is split (clock slew).
export LEAF_SPAN = 60

# Trunk buffers stand at most 75 um apart on M5. Closer ones, or BUFx24, only lengthened the
# trunk to the lanes.
export CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_SL
export CLOCK_TRUNK_PITCH = 75

# A subtree of the register tree whose earliest register lands more than this behind the
# spine's mean is fed again from earlier in the tree, for the 50 ps port skew.
export LATE_WINDOW = 20

# The egress buffer macros' clocks lead the registers, for the macros' 50 ps hold time. With
# a 60 ps lead the routed macros came 52 ps ahead of the lanes' earliest registers, which cost
# the flat skew window, so hold repair takes the rest.
export MACRO_CLOCK_LEAD = 30

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route_end.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# Repair aims 10% under the slew limit. With no margin, five nets that met it on
# the global routes came out up to 4% over it once routed (run top-wide-2).
export SLEW_MARGIN = 10
export CLOSING_REPAIR_ITERATIONS = 300

# Detailed route
# Routing stops after 40 iterations, so that a database is written even if a few markers
# remain. In run top-strip-1 the count stood still from the 17th iteration to the 30th.
export DETAILED_ROUTE_END_ITERATION = 40

# Timing repair
# With a 20 ps margin, hold repair on the first tree stopped at its buffer limit (RSZ-0060,
# 3,074 buffers), most of them for paths that met hold already, and at 10 ps it ran out on
# the 900 stream inputs, which meet hold by about 8 ps at the strip.
export HOLD_SLACK_MARGIN = 5

# The ECO's delay buffer for hold endpoints that no cell swap can mend
export ECO_DELAY_CELL = BUFx2_ASAP7_75t_R
# With 1, what the ECO's swaps leave gets stronger drivers and delay buffers, and the die is
# routed again from its guides (eco.tcl). With 0 it is only reported.
export ECO_REROUTE = 1

# The 900 stream inputs meet a flop within a few um of their pins with no minimum input delay,
# so hold repair needs about 4,400 buffers, just over the resizer's default cap of 20% of the
# instances.
export REPAIR_BUFFER_PERCENT = 35
