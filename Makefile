DESIGN := aurillac_vpr
BUILD_DIR ?= build/$(DESIGN)
NETLIST ?= $(BUILD_DIR)/synth.v
FUNC_SDC ?= constraints/func.sdc
FLOW_LIB := flow/lib
FLOW_BLOCK := flow/$(DESIGN)
SCRIPTS_DIR := scripts
LOG_DIR := $(BUILD_DIR)/logs
REPORT_DIR := $(BUILD_DIR)/reports
export DESIGN BUILD_DIR NETLIST FUNC_SDC SCRIPTS_DIR

SHELL := /bin/bash
.DELETE_ON_ERROR:

include tools/tools.mk

PYTHON ?= python3
PICTURE_VIEWER ?= openroad -no_init -exit

# A stage runs one flow step in the place-and-route tool and keeps its log.
run_step = mkdir -p $(LOG_DIR) && $(PNR) $(FLOW_LIB)/$(1).tcl > $(LOG_DIR)/$(2).log 2>&1 \
  || { tail -n 25 $(LOG_DIR)/$(2).log; exit 1; }

# CONTENT STAMPS
# A stamp is rewritten only when the sum of its file changes, so a stage runs
# again when the content of an input changes and never for a date alone.
HASH_DIR := $(BUILD_DIR)/hash
stamps = $(patsubst %,$(HASH_DIR)/%.sha256,$(1))

$(HASH_DIR)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

.PHONY: FORCE
FORCE:

FLOW_COMMON := $(FLOW_LIB)/common.tcl $(FLOW_BLOCK)/setup.tcl

# FLOORPLAN, MACROS, PINS, SCAN FLOPS AND POWER GRID
FLOORPLAN_INPUTS := $(NETLIST) $(FLOW_COMMON) $(FLOW_LIB)/floorplan.tcl \
  $(FLOW_BLOCK)/floorplan.tcl $(FLOW_BLOCK)/pdn.tcl $(SCRIPTS_DIR)/scan_swap.tcl

$(BUILD_DIR)/1_floorplan.odb: $(call stamps,$(FLOORPLAN_INPUTS))
	$(call run_step,floorplan,1_floorplan)

# GLOBAL PLACEMENT AND SCAN STITCHING
PLACE_GLOBAL_INPUTS := $(BUILD_DIR)/1_floorplan.odb $(FUNC_SDC) $(FLOW_COMMON) \
  $(FLOW_LIB)/place_global.tcl $(SCRIPTS_DIR)/scan_stitch.tcl

$(BUILD_DIR)/2_place_global.odb: $(call stamps,$(PLACE_GLOBAL_INPUTS))
	$(call run_step,place_global,2_place_global)

# REPAIR AND DETAILED PLACEMENT
PLACE_DETAIL_INPUTS := $(BUILD_DIR)/2_place_global.odb $(FUNC_SDC) $(FLOW_COMMON) \
  $(FLOW_LIB)/place_detail.tcl

$(BUILD_DIR)/3_place.odb: $(call stamps,$(PLACE_DETAIL_INPUTS))
	$(call run_step,place_detail,3_place)

# Each stage writes its DEF and netlist together with its database.
STAGE_VIEWS := $(foreach stage,1_floorplan 2_place_global 3_place,$(BUILD_DIR)/$(stage).def $(BUILD_DIR)/$(stage).v)
$(filter %.def,$(STAGE_VIEWS)): $(BUILD_DIR)/%.def: $(BUILD_DIR)/%.odb ;
$(filter %.v,$(STAGE_VIEWS)): $(BUILD_DIR)/%.v: $(BUILD_DIR)/%.odb ;

# PLACED TIMING, POWER AND IR DROP
PLACE_REPORT_INPUTS := $(BUILD_DIR)/3_place.odb $(FUNC_SDC) $(FLOW_COMMON) \
  $(FLOW_LIB)/report_place.tcl

$(REPORT_DIR)/3_place_summary.rpt: $(call stamps,$(PLACE_REPORT_INPUTS))
	$(call run_step,report_place,3_place_report)

# PICTURE
$(REPORT_DIR)/3_place.png: $(call stamps,$(BUILD_DIR)/3_place.def $(FLOW_LIB)/picture.tcl)
	PICTURE_DEF=$(BUILD_DIR)/3_place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_VIEWER) $(FLOW_LIB)/picture.tcl > $(LOG_DIR)/3_place_picture.log 2>&1

# FLOORPLAN AND SCAN CHECKS
CHECK_FLOORPLAN := $(PYTHON) $(SCRIPTS_DIR)/check_floorplan.py --setup $(FLOW_BLOCK)/setup.tcl

.DEFAULT_GOAL := ci_flow
.PHONY: floorplan place_global place place_reports picture check_floorplan ci_flow
floorplan: $(BUILD_DIR)/1_floorplan.odb
place_global: $(BUILD_DIR)/2_place_global.odb
place: $(BUILD_DIR)/3_place.odb
place_reports: $(REPORT_DIR)/3_place_summary.rpt
picture: $(REPORT_DIR)/3_place.png

check_floorplan: $(BUILD_DIR)/1_floorplan.def $(BUILD_DIR)/3_place.def
	$(CHECK_FLOORPLAN) --stage placed --expect-failure tests/cases/check_floorplan_bad.def
	$(CHECK_FLOORPLAN) --stage floorplan $(BUILD_DIR)/1_floorplan.def
	$(CHECK_FLOORPLAN) --stage placed $(BUILD_DIR)/3_place.def

# The flow that CI runs on every landing: placement, its checks and reports,
# and the stitched netlist for equivalence.
ci_flow: $(BUILD_DIR)/2_place_global.v place_reports check_floorplan

# MODEL AND UNIT TESTS
.PHONY: test
test:
	$(PYTHON) -m unittest discover -s model
	$(PYTHON) tb/unit/run.py --threads 4
include flow/backend.mk
