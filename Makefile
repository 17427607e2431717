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

# Placement and repair price the workload's power, which placed registers by
# their clocks and gave a shorter tree (build C2 of run 24: 1,503 tree buffers
# and 45.9 ps of skew at SS after the tree, against 1,685 and 59.1 ps).
# POWER_STEERING=0 leaves it out.
POWER_STEERING ?= 1

SHELL := /bin/bash
.DELETE_ON_ERROR:

include tools/tools.mk

ifeq ($(POWER_STEERING),1)
POWER_TEST_VCD := $(WORKLOAD_VCD)
POWER_TEST_SCOPE := $(WORKLOAD_SCOPE)
export POWER_TEST_VCD POWER_TEST_SCOPE
FLOW_COMMON_EXTRA := $(WORKLOAD_VCD)
endif

PYTHON ?= python3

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

FLOW_COMMON := $(FLOW_LIB)/common.tcl $(FLOW_BLOCK)/setup.tcl $(FLOW_COMMON_EXTRA)

# FLOORPLAN, MACROS, PINS, SCAN FLOPS AND POWER GRID
FLOORPLAN_INPUTS := $(NETLIST) $(FLOW_COMMON) $(FLOW_LIB)/floorplan.tcl \
  $(FLOW_BLOCK)/floorplan.tcl $(FLOW_BLOCK)/pins.csv $(FLOW_BLOCK)/pdn.tcl $(SCRIPTS_DIR)/scan_swap.tcl

$(BUILD_DIR)/1_floorplan.odb: $(call stamps,$(FLOORPLAN_INPUTS))
	$(call run_step,floorplan,1_floorplan)

# GLOBAL PLACEMENT AND SCAN STITCHING
PLACE_GLOBAL_INPUTS := $(BUILD_DIR)/1_floorplan.odb $(FUNC_SDC) $(FLOW_COMMON) \
  $(FLOW_LIB)/place_global.tcl $(SCRIPTS_DIR)/scan_stitch.tcl $(FLOW_BLOCK)/spares.tcl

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
# The placed cells colored by unit, drawn by flow/lib/picture.py. The LEF
# list is that of the GDS merge in flow/backend.mk.
PICTURE = $(PYTHON) $(FLOW_LIB)/picture.py $(addprefix --lef ,$(GDS_LEFS))

$(REPORT_DIR)/3_place.png: $(call stamps,$(BUILD_DIR)/3_place.def $(FLOW_LIB)/picture.py)
	mkdir -p $(LOG_DIR) $(REPORT_DIR)
	$(PICTURE) --width 1200 --text 14 --columns 5 $(BUILD_DIR)/3_place.def $@ \
	  > $(LOG_DIR)/3_place_picture.log 2>&1

# The plan's picture of the placement.
placement_picture: $(REPORT_DIR)/3_place.png
	cp $< doc/placement.png

# FLOORPLAN AND SCAN CHECKS
CHECK_FLOORPLAN := $(PYTHON) $(SCRIPTS_DIR)/check_floorplan.py --setup $(FLOW_BLOCK)/setup.tcl --pin-table $(FLOW_BLOCK)/pins.csv

.DEFAULT_GOAL := ci_flow
.PHONY: floorplan place_global place place_reports picture placement_picture check_floorplan ci_flow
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
	$(MAKE) reset_loads

# RESET LOADS
# Registers that the core reset does not clear but that load from it through
# logic, each with its reason in scripts/reset_loads.toml. The check must also
# fail on tests/cases/reset_load_bad.sv, naming its two unlisted registers and
# the entry of its allow-list that matches nothing.
RESET_LOADS := $(PYTHON) $(SCRIPTS_DIR)/reset_loads.py
RESET_LOADS_BAD_DIR := $(BUILD_DIR)/reset_loads_bad

.PHONY: reset_loads
reset_loads:
	$(RESET_LOADS) --files $(RTL_FILES)
	mkdir -p $(RESET_LOADS_BAD_DIR)
	$(RESET_LOADS) --top reset_load_bad --files tests/cases/reset_load_bad.sv --allow tests/cases/reset_load_bad.toml \
	  --expect-failure > $(RESET_LOADS_BAD_DIR)/reset_loads.log || { cat $(RESET_LOADS_BAD_DIR)/reset_loads.log; exit 1; }
	grep "UNLISTED\|UNUSED\|RESET LOADS" $(RESET_LOADS_BAD_DIR)/reset_loads.log
	grep -q "UNLISTED held\[7:0\] .* by D$$" $(RESET_LOADS_BAD_DIR)/reset_loads.log
	grep -q "UNLISTED gated_data\[7:0\] .* by clock gate$$" $(RESET_LOADS_BAD_DIR)/reset_loads.log
	grep -q "UNUSED ENTRY .* spare_\*$$" $(RESET_LOADS_BAD_DIR)/reset_loads.log
	! grep -q "UNLISTED \(payload\|count\)" $(RESET_LOADS_BAD_DIR)/reset_loads.log

include flow/backend.mk

# LAYOUT
# The whole flow of the RTL through the ECO round and its final mend.
# Sign-off, the hand-off views and the project's own checks read it.
LAYOUT_DIR := $(MEND_DIR)
LAYOUT_VIEWS := eco

# HAND-OFF VIEWS
# The released layout under the names of the integration notes, with the
# SDC and Liberty of every mode.
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_SOURCE := $(LAYOUT_DIR)
HANDOFF_LEF := $(HANDOFF_DIR)/$(DESIGN).lef
HANDOFF_PINS := $(HANDOFF_DIR)/pin_order.csv

# The abstract check must also fail on two copies of the abstract, one with
# clk moved to the west edge and one without the M3 obstruction.
CHECK_ABSTRACT := $(PYTHON) $(SCRIPTS_DIR)/check_abstract.py --setup $(FLOW_BLOCK)/setup.tcl --pin-order $(HANDOFF_PINS)
ABSTRACT_BAD_DIR := $(BUILD_DIR)/abstract_bad

.PHONY: handoff model_check
handoff: $(LAYOUT_VIEWS) model_check
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR) $(ABSTRACT_BAD_DIR)
	cp $(HANDOFF_SOURCE)/final.gds $(HANDOFF_DIR)/$(DESIGN).gds
	cp $(HANDOFF_SOURCE)/final.lef $(HANDOFF_LEF)
	cp $(HANDOFF_SOURCE)/final.v $(HANDOFF_DIR)/$(DESIGN).v
	for corner in slow fast; do \
	  cp $(HANDOFF_SOURCE)/final_$$corner.spef $(HANDOFF_DIR)/$(DESIGN)_$$corner.spef; \
	done
	for mode in $(VIEW_MODES); do \
	  cp $(HANDOFF_SOURCE)/final_$$mode.sdc $(HANDOFF_DIR)/$(DESIGN)_$$mode.sdc; \
	  for corner in slow fast; do \
	    cp $(HANDOFF_SOURCE)/final_$${mode}_$$corner.lib $(HANDOFF_DIR)/$(DESIGN)_$${mode}_$$corner.lib; \
	  done; \
	done
	$(PYTHON) $(SCRIPTS_DIR)/pin_order.py $(HANDOFF_SOURCE)/final.def $(HANDOFF_PINS)
	$(CHECK_ABSTRACT) $(HANDOFF_LEF)
	sed '/^  PIN clk$$/,/^  END clk$$/s/RECT .*/RECT  0 42.512 0.084 42.536 ;/' $(HANDOFF_LEF) > $(ABSTRACT_BAD_DIR)/clk_moved.lef
	$(CHECK_ABSTRACT) --expect-failure $(ABSTRACT_BAD_DIR)/clk_moved.lef > $(ABSTRACT_BAD_DIR)/clk_moved.log \
	  || { cat $(ABSTRACT_BAD_DIR)/clk_moved.log; exit 1; }
	grep "caught pin clk\|PASS" $(ABSTRACT_BAD_DIR)/clk_moved.log
	grep -q "caught pin clk" $(ABSTRACT_BAD_DIR)/clk_moved.log
	sed '/^  OBS$$/,/^  END$$/{/^    LAYER M3 ;$$/,+1d}' $(HANDOFF_LEF) > $(ABSTRACT_BAD_DIR)/no_m3_obstruction.lef
	$(CHECK_ABSTRACT) --expect-failure $(ABSTRACT_BAD_DIR)/no_m3_obstruction.lef > $(ABSTRACT_BAD_DIR)/no_m3_obstruction.log \
	  || { cat $(ABSTRACT_BAD_DIR)/no_m3_obstruction.log; exit 1; }
	grep "caught M3\|PASS" $(ABSTRACT_BAD_DIR)/no_m3_obstruction.log
	grep -q "caught M3" $(ABSTRACT_BAD_DIR)/no_m3_obstruction.log

# A few port paths of each mode and corner, timed on the routed block and
# through its Liberty model in a wrapper. The check must also fail with the
# fast functional model in place of the slow one.
MODEL_BAD_DIR := $(BUILD_DIR)/model_check_bad

# Every register port input must also meet hold without a port driver.
MODEL_CHECK_FLAGS ?= --require-register-hold

model_check: $(LAYOUT_VIEWS)
	mkdir -p $(REPORT_DIR)
	$(PYTHON) $(SCRIPTS_DIR)/model_check.py --views $(HANDOFF_SOURCE) --work $(BUILD_DIR)/model_check \
	  --pnr "$(PNR)" $(MODEL_CHECK_FLAGS) | tee $(REPORT_DIR)/model_check.rpt
	grep -q "MODEL CHECK PASS" $(REPORT_DIR)/model_check.rpt
	grep "^REGISTER INPUT HOLD" $(REPORT_DIR)/model_check.rpt
	if [ -n "$(MODEL_CHECK_FLAGS)" ]; then grep -q "^REGISTER INPUT HOLD PASS" $(REPORT_DIR)/model_check.rpt; fi
	rm -rf $(MODEL_BAD_DIR) && mkdir -p $(MODEL_BAD_DIR)/views
	for view in $(HANDOFF_SOURCE)/final*; do ln -s $$(realpath $$view) $(MODEL_BAD_DIR)/views/; done
	ln -sf $$(realpath $(HANDOFF_SOURCE)/final_func_fast.lib) $(MODEL_BAD_DIR)/views/final_func_slow.lib
	if $(PYTHON) $(SCRIPTS_DIR)/model_check.py --views $(MODEL_BAD_DIR)/views --work $(MODEL_BAD_DIR)/work \
	  --pnr "$(PNR)" > $(MODEL_BAD_DIR)/model_check.rpt 2>&1; then \
	  echo "the model check passed the fast functional model in place of the slow one"; exit 1; fi
	grep "MODEL CHECK" $(MODEL_BAD_DIR)/model_check.rpt
	grep -q "^func    slow .*outside" $(MODEL_BAD_DIR)/model_check.rpt

# SIGN-OFF
# Every result from the committed files: the flow of the RTL to the routed
# block and its ECO round, release 1.3 rebuilt from its commit for the
# frozen table, the bump feed points, the sign-off command, and the
# project's own checks of what it does not measure. The feed points are
# rewritten in signoff/power.toml, so a layout change shows there as a diff.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff: ci_flow handoff release_1.3
	$(MAKE) CHECK_DIR=$(LAYOUT_DIR) power_sources
	{ echo "# Written by make power_sources (flow/lib/power_sources.tcl) from the routed"; \
	  echo "# database: the feed points of the chip's bump array on the block's M9 straps."; \
	  echo "[power]"; grep -v "^#" $(LAYOUT_DIR)/reports/power_sources.toml; } > signoff/power.toml
	$(MAKE) CHECK_DIR=$(LAYOUT_DIR) backend_checks
	$(MAKE) TESTMODE_NETLIST=$(LAYOUT_DIR)/final.v TESTMODE_LAYOUT=$(LAYOUT_DIR)/final.odb \
	  TESTMODE_SPEF=$(LAYOUT_DIR)/final_slow.spef testmode
	$(MAKE) wake_path
	signoff run signoff/$(DESIGN).toml -D build=$(BUILD_DIR) -j 8 $(SIGNOFF_FLAGS)
	$(MAKE) worst_paths
	$(MAKE) clock_rule_spacing clock_rule_spacing_bad
	$(MAKE) power_breakdown

# WAKEUP PATHS
# Worst setup slack of the all-lane wakeup at SS, on release 1.3's layout
# and on the released one, for the run record.
wake_report = WAKE_LAYOUT=$(1)/final.odb WAKE_SPEF=$(1)/final_slow.spef WAKE_REPORT=$(REPORT_DIR)/wake_path_$(2).rpt \
  $(PNR) $(SCRIPTS_DIR)/wake_path.tcl > $(LOG_DIR)/wake_path_$(2).log 2>&1 || { tail -n 25 $(LOG_DIR)/wake_path_$(2).log; exit 1; }

.PHONY: wake_path
wake_path: $(START_VIEWS) $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final_slow.spef
	mkdir -p $(LOG_DIR) $(REPORT_DIR)
	$(call wake_report,$(START_LAYOUT),release_1.3)
	$(call wake_report,$(LAYOUT_DIR),layout)
	grep -h "^layout\|^WAKE" $(REPORT_DIR)/wake_path_release_1.3.rpt $(REPORT_DIR)/wake_path_layout.rpt

# BEYOND SIGN-OFF
# Figures of what sign-off does not judge, for the integration notes: the
# drop with each macro at the specification's figure alone (the sign-off
# command on a variant configuration whose macros have no Liberty power),
# supply current density by layer, a bound on crosstalk delay in each mode
# and the metal density. The crosstalk bound and the density are listed
# misses, so their verdicts are reported and make goes on, but a script that
# ends without its verdict line fails.
SPEC_MACRO_DIR := $(BUILD_DIR)/spec_macros
SPEC_MACRO_OUT := build/signoff/$(DESIGN)_spec_macros
BEYOND_DIR := $(REPORT_DIR)/beyond_signoff

.PHONY: beyond_signoff
beyond_signoff:
	mkdir -p $(BEYOND_DIR) $(LOG_DIR)
	$(PYTHON) $(SCRIPTS_DIR)/spec_macro_libs.py $(SPEC_MACRO_DIR)
	signoff run signoff/$(DESIGN)_spec_macros.toml --only ir -D build=$(BUILD_DIR) -D macro_views=$(SPEC_MACRO_DIR) \
	  --out $(SPEC_MACRO_OUT) -j 4 | tee $(BEYOND_DIR)/spec_macro_ir.txt
	grep -q "^SIGNOFF PARTIAL" $(BEYOND_DIR)/spec_macro_ir.txt
	$(PYTHON) $(SCRIPTS_DIR)/supply_em.py --def $(LAYOUT_DIR)/final.def $(SIGNOFF_OUT)/ir/VDD.current.csv \
	  $(SIGNOFF_OUT)/ir/VSS.current.csv > $(BEYOND_DIR)/supply_em.txt
	$(PYTHON) $(SCRIPTS_DIR)/supply_em.py --def $(LAYOUT_DIR)/final.def --scale 1.25 $(SPEC_MACRO_OUT)/ir/VDD.current.csv \
	  $(SPEC_MACRO_OUT)/ir/VSS.current.csv > $(BEYOND_DIR)/supply_em_spec_macros_125.txt
	rm -f $(BEYOND_DIR)/coupling.txt
	for mode in $(VIEW_MODES); do \
	  COUPLING_LAYOUT=$(LAYOUT_DIR)/final.odb COUPLING_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef COUPLING_SDC=constraints/$$mode.sdc \
	    COUPLING_REPORTS=$(BEYOND_DIR)/coupling $(PNR) $(SCRIPTS_DIR)/coupling_bound.tcl > $(LOG_DIR)/coupling_$$mode.log 2>&1; \
	  grep -q "^COUPLING BOUND" $(LOG_DIR)/coupling_$$mode.log || { tail -n 25 $(LOG_DIR)/coupling_$$mode.log; exit 1; }; \
	  grep "^COUPLING" $(LOG_DIR)/coupling_$$mode.log >> $(BEYOND_DIR)/coupling.txt; \
	done
	cat $(BEYOND_DIR)/coupling.txt
	$(PYTHON) $(SCRIPTS_DIR)/metal_density.py $(LAYOUT_DIR)/final.gds > $(BEYOND_DIR)/metal_density.txt || true
	grep -q "^METAL DENSITY" $(BEYOND_DIR)/metal_density.txt
	grep -h "SUPPLY EM\|METAL DENSITY" $(BEYOND_DIR)/*.txt

# WORST PATHS
# The worst setup path at SS and hold path at FF of each mode, as excerpts for
# the run record, from the sign-off reports. A cut report must fail.
SIGNOFF_OUT ?= build/signoff/$(DESIGN)

.PHONY: worst_paths
worst_paths:
	$(PYTHON) $(SCRIPTS_DIR)/worst_paths.py --expect-failure tests/cases/worst_paths_truncated
	mkdir -p $(REPORT_DIR)
	$(PYTHON) $(SCRIPTS_DIR)/worst_paths.py $(SIGNOFF_OUT) > $(REPORT_DIR)/worst_paths.txt
	cat $(REPORT_DIR)/worst_paths.txt

# POWER BREAKDOWN
# The sign-off command's power by class of cell and by unit, and each
# register bank's clock rate against its data rate. The breakdown must fail
# on a copy of the power table with an instance that fits no class and on
# one without the leakage column.
POWER_RUN ?= $(SIGNOFF_OUT)
POWER_DEF ?= $(LAYOUT_DIR)/final.def
POWER_BREAKDOWN := $(PYTHON) $(SCRIPTS_DIR)/power_breakdown.py $(addprefix --lef ,$(GDS_LEFS)) \
  --limits signoff/$(DESIGN).limits.toml

.PHONY: power_breakdown
power_breakdown:
	mkdir -p $(REPORT_DIR)
	$(POWER_BREAKDOWN) $(POWER_RUN) --def $(POWER_DEF) > $(REPORT_DIR)/power_breakdown.txt \
	  || { cat $(REPORT_DIR)/power_breakdown.txt; exit 1; }
	$(POWER_BREAKDOWN) $(POWER_RUN) --def $(POWER_DEF) --expect-failure
	sed -n '1,/^  standard cells/p' $(REPORT_DIR)/power_breakdown.txt

# POWER ESTIMATE OF A STAGE
# The flow's own power at TT over the workload, on a stage's database with
# its placement estimate, broken down as sign-off's power is. It judges a
# build before routing.
POWER_STAGE ?= 4_cts
POWER_ESTIMATE_DIR := $(BUILD_DIR)/power_estimate/$(POWER_STAGE)

.PHONY: power_estimate
power_estimate: $(BUILD_DIR)/$(POWER_STAGE).odb $(WORKLOAD_VCD)
	mkdir -p $(POWER_ESTIMATE_DIR) $(LOG_DIR) $(REPORT_DIR)
	POWER_DB=$(BUILD_DIR)/$(POWER_STAGE).odb POWER_TREE=$(if $(filter 1_% 2_% 3_%,$(POWER_STAGE)),0,1) \
	  POWER_VCD=$(WORKLOAD_VCD) POWER_SCOPE=$(WORKLOAD_SCOPE) POWER_OUT=$(POWER_ESTIMATE_DIR) \
	  $(PNR) $(SCRIPTS_DIR)/power_estimate.tcl > $(LOG_DIR)/power_estimate_$(POWER_STAGE).log 2>&1 \
	  || { tail -n 25 $(LOG_DIR)/power_estimate_$(POWER_STAGE).log; exit 1; }
	grep "^POWER ESTIMATE" $(LOG_DIR)/power_estimate_$(POWER_STAGE).log
	$(POWER_BREAKDOWN) $(POWER_ESTIMATE_DIR) --def $(POWER_ESTIMATE_DIR)/layout.def \
	  > $(REPORT_DIR)/power_estimate_$(POWER_STAGE).txt || { cat $(REPORT_DIR)/power_estimate_$(POWER_STAGE).txt; exit 1; }
	sed -n '1,/^  standard cells/p' $(REPORT_DIR)/power_estimate_$(POWER_STAGE).txt

# CLOCK RULE SPACING
# Spacing of the clock tree's non-default-rule wiring to the shapes of
# other nets, on the routed DEF. With --expect-clean the measurement must
# fail on a copy that has another net's wire beside a ruled M4 segment at
# the least spacing, one track (0.048 um) away.
CLOCK_RULE_DEF ?= $(LAYOUT_DIR)/final.def
CLOCK_RULE_BAD_DIR := $(BUILD_DIR)/clock_rule_spacing_bad
CLOCK_RULE_SPACING := $(PYTHON) $(SCRIPTS_DIR)/clock_rule_spacing.py

.PHONY: clock_rule_spacing clock_rule_spacing_bad
clock_rule_spacing:
	mkdir -p $(REPORT_DIR)
	$(CLOCK_RULE_SPACING) $(CLOCK_RULE_DEF) > $(REPORT_DIR)/clock_rule_spacing.txt \
	  || { cat $(REPORT_DIR)/clock_rule_spacing.txt; exit 1; }
	grep "^CLOCK RULE SPACING" $(REPORT_DIR)/clock_rule_spacing.txt

# The copy's wire goes into the routing of the first net without the rule
# that follows a ruled M4 segment longer than 2 um.
clock_rule_spacing_bad:
	rm -rf $(CLOCK_RULE_BAD_DIR) && mkdir -p $(CLOCK_RULE_BAD_DIR)
	awk '/^    - / { ruled = 0 } /NONDEFAULTRULE/ { ruled = 1 } \
	  ruled && !segment && $$1 == "NEW" && $$2 == "M4" && $$3 == "(" && $$9 == "*" && ($$8 - $$4 > 2000 || $$4 - $$8 > 2000) { \
	    segment = sprintf("      NEW M4 ( %d %d ) ( %d * )", $$4, $$5 + 48, $$8) } \
	  { print } \
	  segment && !done && !ruled && $$1 == "+" && $$2 == "ROUTED" { print segment; done = 1 }' \
	  $(CLOCK_RULE_DEF) > $(CLOCK_RULE_BAD_DIR)/m4_beside.def
	if $(CLOCK_RULE_SPACING) --expect-clean $(CLOCK_RULE_BAD_DIR)/m4_beside.def > $(CLOCK_RULE_BAD_DIR)/m4_beside.txt; then \
	  cat $(CLOCK_RULE_BAD_DIR)/m4_beside.txt; echo "the spacing measurement passed a wire at the least spacing"; exit 1; fi
	grep "^  M4 \|^CLOCK RULE SPACING" $(CLOCK_RULE_BAD_DIR)/m4_beside.txt
	grep -q "^  M4 .* 0\.024 " $(CLOCK_RULE_BAD_DIR)/m4_beside.txt
