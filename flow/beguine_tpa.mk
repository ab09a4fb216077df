# Array top flow targets: beguine_tpa from synthesis to GDS on the lanes' views

FLOW_HOME ?= /opt/orfs/flow

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_WORK ?= $(TOP_ROOT)/build/beguine_tpa
TOP_RESULTS := $(TOP_WORK)/results/asap7/beguine_tpa/base
TOP_SCRIPTS := $(TOP_ROOT)/flow/beguine_tpa
TOP_COMMON := $(TOP_ROOT)/flow/common
TOP_LANE_VIEWS ?= $(TOP_ROOT)/views/tpa_lane

# The platform overwrites DONT_USE_CELLS from a design's config, so it is given on the
# command line. DFFHQx4 has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Detailed routing of the top takes about 1 h 45 min on 10 threads, so the top runs on 12.
# The count stays fixed, since detailed routing repeats exactly only at the same count.
TOP_CORES := 12

TOP_FLOW = $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_SCRIPTS)/config.mk \
  WORK_HOME=$(TOP_WORK) \
  LANE_VIEWS=$(TOP_LANE_VIEWS) \
  DONT_USE_CELLS='$(TOP_DONT_USE)' \
  NUM_CORES=$(TOP_CORES)

TOP_SDC := $(TOP_ROOT)/constraints/beguine_tpa/flow.sdc $(TOP_ROOT)/constraints/beguine_tpa/common.sdc
TOP_LANE_FILES := $(TOP_LANE_VIEWS)/tpa_lane.lef \
  $(TOP_LANE_VIEWS)/tpa_lane_slow.lib \
  $(TOP_LANE_VIEWS)/tpa_lane_fast.lib

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final top-clean

top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_3_fillcell.odb
top-eco: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.gds

TOP_CONFIG := $(TOP_SCRIPTS)/config.mk
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_STAMP_CONFIG := --config $(TOP_CONFIG) --set PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  --set LANE_VIEWS=$(TOP_LANE_VIEWS)

# Each ORFS step below runs unconditionally, so these rules decide where a rebuild starts. A
# result depends on the content stamp of its stage (flow/stamps.mk) and only follows the
# previous result in order, so a changed input, setting or lane view reruns its own stage
# and, through the chain of stamps, every later one, while a file's date alone reruns
# nothing. The hooks of a stage come from the design config.

# synthesis
# The sources come from the config. common.sdc and the sign-off's SDC procedures are sourced
# by the SDC, and scripts of the top that no stage lists count here too.
$(eval $(call stage_stamp,TOP,1_synth,,top-synth,,$(TOP_CONFIG) $(TOP_COMMON)/synth.mk \
  $(TOP_SDC) $(SIGNOFF_SDC) $(TOP_LANE_FILES) --value 'dont_use=$(TOP_DONT_USE)' \
  --value 'flow_home=$(FLOW_HOME)' --audit $(TOP_SCRIPTS) --mapped '$(STAGE_VARS)' \
  --known $(TOP_SCRIPTS)/route.mk --known $(TOP_SCRIPTS)/eco.tcl \
  --known $(TOP_SCRIPTS)/extract.tcl))
$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/1_synth.stamp
	$(STAGE_BEGIN)
	$(TOP_FLOW) do-yosys-canonicalize
	$(TOP_FLOW) do-yosys
	$(TOP_FLOW) do-1_synth
	$(STAGE_END)

# floorplan and scan swap
$(eval $(call stage_stamp,TOP,2_1_floorplan,1_synth,top-floorplan))
$(TOP_RESULTS)/2_1_floorplan.odb: $(TOP_STAMPS)/2_1_floorplan.stamp | $(TOP_RESULTS)/1_synth.odb
	$(STAGE_BEGIN)
	$(TOP_FLOW) do-2_1_floorplan
	$(STAGE_END)

# lanes and egress buffer macros
$(eval $(call stage_stamp,TOP,2_2_floorplan_macro,2_1_floorplan))
$(TOP_RESULTS)/2_2_floorplan_macro.odb: $(TOP_STAMPS)/2_2_floorplan_macro.stamp \
    | $(TOP_RESULTS)/2_1_floorplan.odb
	$(STAGE_BEGIN)
	$(TOP_FLOW) do-2_2_floorplan_macro
	$(STAGE_END)

# taps
$(eval $(call stage_stamp,TOP,2_3_floorplan_tapcell,2_2_floorplan_macro))
$(TOP_RESULTS)/2_3_floorplan_tapcell.odb: $(TOP_STAMPS)/2_3_floorplan_tapcell.stamp \
    | $(TOP_RESULTS)/2_2_floorplan_macro.odb
	$(STAGE_BEGIN)
	$(TOP_FLOW) do-2_3_floorplan_tapcell
	$(STAGE_END)

# power grid and pins
$(eval $(call stage_stamp,TOP,2_floorplan,2_3_floorplan_tapcell))
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/2_floorplan.stamp | $(TOP_RESULTS)/2_3_floorplan_tapcell.odb
	$(STAGE_BEGIN)
	$(TOP_FLOW) do-2_4_floorplan_pdn
	$(TOP_FLOW) do-2_floorplan
	$(TOP_FLOW) do-2_floorplan.sdc
	$(STAGE_END)

# port buffers, global placement in the spine fence and scan stitch
$(eval $(call stage_stamp,TOP,3_3_place_gp,2_floorplan,top-place))
$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_STAMPS)/3_3_place_gp.stamp | $(TOP_RESULTS)/2_floorplan.odb
	$(STAGE_BEGIN)
	$(TOP_FLOW) do-3_1_place_gp_skip_io
	$(TOP_FLOW) do-3_2_place_iop
	$(TOP_FLOW) do-3_3_place_gp
	$(STAGE_END)

# scan enable tree, repair, legalization and supply check
$(eval $(call stage_stamp,TOP,3_place,3_3_place_gp))
$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/3_place.stamp | $(TOP_RESULTS)/3_3_place_gp.odb
	$(STAGE_BEGIN)
	$(TOP_FLOW) do-3_4_place_resized
	$(TOP_FLOW) do-3_5_place_dp
	$(TOP_FLOW) do-3_place
	$(TOP_FLOW) do-3_place.sdc
	$(STAGE_END)

# clock tree, trunk and timing repair
# route.mk holds the settings from here on, so it is read first here.
$(eval $(call stage_stamp,TOP,4_cts,3_place,top-cts,,$(TOP_SCRIPTS)/route.mk))
$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/4_cts.stamp | $(TOP_RESULTS)/3_place.odb
	$(STAGE_BEGIN)
	$(TOP_FLOW) do-4_1_cts
	$(TOP_FLOW) do-4_cts
	$(STAGE_END)

# global route and its repair
$(eval $(call stage_stamp,TOP,5_1_grt,4_cts,top-grt))
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/5_1_grt.stamp | $(TOP_RESULTS)/4_cts.odb
	$(STAGE_BEGIN)
	$(TOP_FLOW) do-5_1_grt
	$(STAGE_END)

# detailed route and filler
$(eval $(call stage_stamp,TOP,5_route,5_1_grt,top-route,$(TOP_RESULTS)/5_3_fillcell.odb))
$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_STAMPS)/5_route.stamp | $(TOP_RESULTS)/5_1_grt.odb
	$(STAGE_BEGIN)
	$(TOP_FLOW) do-5_2_route
	$(TOP_FLOW) do-5_3_fillcell
	$(STAGE_END)

# slew and hold ECO on the extracted routes
# It writes 5_route.odb and its SDC in place of ORFS's copy of the filled database. Extraction
# runs in sessions of its own, before and after, because it rewrites the routed wires and
# drops the detailed router's patches.
$(eval $(call stage_stamp,TOP,5_eco,5_route,top-eco,$(TOP_RESULTS)/5_route.odb, \
  $(TOP_SCRIPTS)/eco.tcl $(TOP_SCRIPTS)/extract.tcl))
$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/5_eco.stamp | $(TOP_RESULTS)/5_3_fillcell.odb
	$(STAGE_BEGIN)
	$(TOP_FLOW) run RUN_SCRIPT=$(TOP_SCRIPTS)/extract.tcl RUN_LOG_NAME_STEM=5_eco_before \
	  EXTRACT_DB=5_3_fillcell.odb EXTRACT_SPEF=5_eco_before.spef
	$(TOP_FLOW) run RUN_SCRIPT=$(TOP_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=5_eco
	$(TOP_FLOW) run RUN_SCRIPT=$(TOP_SCRIPTS)/extract.tcl RUN_LOG_NAME_STEM=5_eco_after \
	  EXTRACT_DB=5_route.odb EXTRACT_SPEF=5_eco_after.spef
	$(STAGE_END)

# extraction and final report
$(eval $(call stage_stamp,TOP,6_final,5_eco,top-final))
$(TOP_RESULTS)/6_final.odb: $(TOP_STAMPS)/6_final.stamp | $(TOP_RESULTS)/5_route.odb
	$(STAGE_BEGIN)
	$(TOP_FLOW) do-finish
	$(STAGE_END)

# GDS with the routed lanes merged in
# The lane's GDS counts as an input here, but this rule never builds it.
$(eval $(call stage_stamp,TOP,6_final_gds,6_final,,$(TOP_RESULTS)/6_final.gds))
$(TOP_RESULTS)/6_final.gds: $(TOP_STAMPS)/6_final_gds.stamp | $(TOP_RESULTS)/6_final.odb
	$(STAGE_BEGIN)
	$(TOP_FLOW) do-gds
	$(STAGE_END)

top-clean:
	rm -rf $(TOP_WORK)
