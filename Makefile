# Beguine-TPA build and sign-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
NUM_CORES ?= 4
export NUM_CORES

.PHONY: all test signoff model-test vectors function lock lane-flow-check top-check

all: test

# landing checks: functional sign-off, lane placement, early timing checks, floorplan rules
test:
	scripts/ci_checks.sh

# both levels rebuilt to GDS, their whole sign-off, our own checks and the hand-off views
signoff:
	scripts/signoff_all.sh

# reference model
model-test:
	$(PYTHON) model/tpa_model.py --self-test

vectors:
	$(PYTHON) model/tpa_model.py --write-vectors tests/cases/

lock:
	$(SIGNOFF) lock

function:
	$(SIGNOFF) run signoff/beguine_tpa.toml --only lock,design,bench,mutants --out build/signoff-function/beguine_tpa
	$(SIGNOFF) run signoff/tpa_lane.toml --only lock,design,bench,mutants --out build/signoff-function/tpa_lane

include flow/stamps.mk
include flow/tpa_lane.mk
include flow/beguine_tpa.mk
include flow/checks.mk
include flow/verify.mk
include flow/signoff_checks.mk
include flow/handoff.mk

# Take the results in build/ as built from the current inputs, without running a stage
.PHONY: lane-adopt top-adopt
lane-adopt top-adopt: STAMP_ADOPT := 1
lane-adopt: $(LANE_STAMP_FILES)
top-adopt: $(TOP_STAMP_FILES)

# placed lane: constraints, macros and supplies
lane-flow-check: $(LANE_RESULTS)/3_place.odb
	$(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_flow.tcl RUN_LOG_NAME_STEM=check_flow \
	  FLOW_CHECK_SDC=$(CURDIR)/constraints/tpa_lane/flow.sdc

# placed top: constraints, macros and supplies
top-flow-check: $(TOP_RESULTS)/3_place.odb
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_flow.tcl RUN_LOG_NAME_STEM=check_flow \
	  FLOW_CHECK_SDC=$(CURDIR)/constraints/beguine_tpa/flow.sdc

# placed top: lanes, buffer macros, crossings and stream pins
top-check: $(TOP_RESULTS)/3_place.odb
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_top_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_top_floorplan

# committed lane views, which the top's flow reads
lane-views-update: lane-views
	mkdir -p views/tpa_lane
	cp $(LANE_VIEWS)/tpa_lane.lef $(LANE_VIEWS)/tpa_lane_slow.lib $(LANE_VIEWS)/tpa_lane_typical.lib \
	  $(LANE_VIEWS)/tpa_lane_fast.lib views/tpa_lane/
