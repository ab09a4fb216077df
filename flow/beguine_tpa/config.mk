# Beguine-TPA array top (beguine_tpa) for ORFS on ASAP7, with the four lanes as hardened blocks

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)
COMMON_FLOW_DIR := $(PROJECT_ROOT)/flow/common

export PLATFORM = asap7
export DESIGN_NAME = beguine_tpa

# Sources
# Only the top's own sources are read. The lane is the black box from its Liberty, and its
# source would bring its local parameters onto the instances, which that cell does not have.
RTL_DIR := $(PROJECT_ROOT)/rtl
export VERILOG_FILES = $(addprefix $(RTL_DIR)/, \
	tpa_pkg.sv tpa_clock_gate.sv tpa_reset_sync.sv \
	beguine_tpa.sv tpa_axil_slave.sv tpa_regs.sv tpa_desc_queue.sv tpa_sequencer.sv \
	tpa_ingress_slice.sv tpa_egress_slice.sv \
	tpa_ingress.sv tpa_egress_buffer.sv tpa_regfile.sv tpa_mbist.sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/beguine_tpa/flow.sdc

# Lane views and egress buffer macros
LANE_VIEWS ?= $(PROJECT_ROOT)/views/tpa_lane
REGFILE_LEF = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
REGFILE_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

export ADDITIONAL_LEFS = $(LANE_VIEWS)/tpa_lane.lef $(REGFILE_LEF)
export ADDITIONAL_LIBS = $(LANE_VIEWS)/tpa_lane_slow.lib $(REGFILE_LIB)
export GDS_ALLOW_EMPTY = fake.*

# The routed lane's layout, merged into the top's GDS
LANE_GDS ?= $(PROJECT_ROOT)/build/tpa_lane/results/asap7/tpa_lane/base/6_final.gds
export ADDITIONAL_GDS = $(LANE_GDS)

# Synthesis
include $(COMMON_FLOW_DIR)/synth.mk

# The shared corner lists add ADDITIONAL_LIBS, which hold only the lane's slow view.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_VIEWS)/tpa_lane_slow.lib $(REGFILE_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_VIEWS)/tpa_lane_fast.lib $(REGFILE_LIB)

# Floorplan
# Two lane columns 12 um apart and the 8 um clock channel across, with 16-site margins. Up the
# die, the port strip (30 rows under the south lanes), two lane rows and the spine of 133 rows
# between them: the 28 um egress buffer macros and about 4 um of rows above and below them.
export DIE_AREA = 0 0 381.834 215.19
export CORE_AREA = 0.864 1.08 380.97 214.11
export PORT_STRIP_ROWS = 30
export MAX_ROUTING_LAYER = M7
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/parasitics.tcl

# Scan flops replace the plain ones before the floorplan's timing repair sees them. The reset
# synchronizers stay plain flops.
export PRE_FLOORPLAN_TCL = $(COMMON_FLOW_DIR)/scan_swap.tcl
export SCAN_ENABLE_PORT = scan_en
export SCAN_EXCLUDE = u_core_reset/stage* u_axil_reset/stage*

# Macros
# The egress buffer macros leave about 4 um of spine above and below; the platform's 2 um row
# halo would keep only two rows of that. Paired macros face each other across a pin channel
# of BUFFER_PIN_CHANNEL.
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export BUFFER_PIN_CHANNEL = 12

# Power grid and pins
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/pins.tcl

# Placement
# fence.tcl buffers the ports itself. Timing-driven placement would remove those buffers
# again before placing, so it is off; the top's port and lane paths are all registered.
export PLACE_DENSITY = 0.60
export DONT_BUFFER_PORTS = 1
export GPL_TIMING_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/fence.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW_DIR)/scan_stitch.tcl
# The port strip's flops (about 1,600) get chains of their own along the strip, so that no
# chain crosses a lane.
export SCAN_CHAINS = clk {32 33 34 35} axil_clk {36} strip {37 38 39}
export SCAN_GROUPS = strip {u_ingress_slice/* u_egress_slice/*}
# The spine's chains pass the egress buffer macros one gap at a time. Ordered by height
# alone, about 18 hops crossed each macro over its pin edge, where run top-strip-3 kept its
# two routing markers.
export SCAN_COLUMN_MACROS = u_egress/g_macro*u_macro
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_MAX_LENGTH = 600
export PRE_RESIZE_TCL = $(TOP_FLOW_DIR)/scan_enable.tcl
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/place_repair.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/fence_release.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW_DIR)/supply_check.tcl

# Clock tree and routing
include $(TOP_FLOW_DIR)/route.mk
