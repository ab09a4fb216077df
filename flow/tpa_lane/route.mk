# Lane settings from the clock tree on, kept apart so that changing them leaves the placement alone

# Clock tree
# An LVT tree came to about 310 ps of insertion at SS against the lane's 300 ps, so the tree
# uses SLVT buffers (about 40 ps faster).
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export PRE_CTS_TCL = $(COMMON_FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_FLOW_DIR)/post_cts.tcl
export CLOCK_TREE_SDC = $(PROJECT_ROOT)/constraints/tpa_lane/flow.sdc
export TREE_TRIM_WINDOW = 20

# Each bank's clock branch aims 10 ps ahead of the registers' mean at SS. The flops spread over
# 29 ps at the tree and 35 ps once routed, so the banks stay inside the flops' spread and the
# lane within its 40 ps, while their inputs need a few ps less hold repair.
export BANK_CLOCK_LEAD = 10

# Timing repair
# Hold inside a block reads a few ps worse in flat timing of the array than alone, and routing
# moves paths by a few ps against global route, so repair aims 15 ps past the hold limit. The
# input ports get 15 ps more in flow.sdc, since routing moved their paths up to 21 ps closer
# to a miss at FF. A flat 30 ps on every path took about 7,200 hold buffers.
export HOLD_SLACK_MARGIN = 15

# Views
export VIEW_SDC = $(PROJECT_ROOT)/constraints/tpa_lane/views.sdc
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
