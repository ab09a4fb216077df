# Lane partition (tpa_lane) for ORFS on ASAP7

LANE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(LANE_FLOW_DIR)/../..)
COMMON_FLOW_DIR := $(PROJECT_ROOT)/flow/common

export PLATFORM = asap7
export DESIGN_NAME = tpa_lane
export DESIGN_NICKNAME = tpa_lane

# Sources
RTL_DIR := $(PROJECT_ROOT)/rtl
export VERILOG_FILES = $(RTL_DIR)/tpa_pkg.sv \
	$(RTL_DIR)/tpa_clock_gate.sv \
	$(RTL_DIR)/tpa_bank.sv \
	$(sort $(wildcard $(RTL_DIR)/tpa_mont*.sv)) \
	$(sort $(wildcard $(RTL_DIR)/tpa_lane*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/tpa_lane/flow.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Synthesis
include $(COMMON_FLOW_DIR)/synth.mk

# Floorplan
# A 2:1 outline lying east-west, so that the top's stream crossing over a south lane is only
# the lane's height. The seven banks stand in one row on the south core edge, 42 um high, and
# the logic takes the 40 um band above them and the east end of the row. Width and height are
# whole sites and rows: 3,334 sites across the die and 305 rows of core, with 1.08 um margins,
# 15,215 um2.
export DIE_AREA = 0 0 180.036 84.51
export CORE_AREA = 1.08 1.08 178.956 83.43
export MAX_ROUTING_LAYER = M6

# Scan flops replace the plain ones before the floorplan's timing repair sees them.
export PRE_FLOORPLAN_TCL = $(COMMON_FLOW_DIR)/scan_swap.tcl
export SCAN_ENABLE_PORT = scan_en
export SCAN_EXCLUDE =

# Macros
export MACRO_PLACEMENT_TCL = $(LANE_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export LANE_PIN_CHANNEL = 10
export LANE_PIN_KEEPOUT = 2.5

# Power grid and pins
# Pins go on after the grid, so that they can keep clear of its M5 straps. place_pins
# then leaves them where they are.
export PDN_TCL = $(LANE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(LANE_FLOW_DIR)/pins.tcl

# Placement
export PLACE_DENSITY = 0.62

# Long nets read about 20 ps more slew once extracted than at placement or global route (the
# scan enable's branches came to 340 ps against 320), so repair aims 20% under the limit.
export SLEW_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = clk {0 1 2 3 4 5 6 7}
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_MAX_LENGTH = 600
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW_DIR)/supply_check.tcl

# Clock tree, routing and views
include $(LANE_FLOW_DIR)/route.mk
