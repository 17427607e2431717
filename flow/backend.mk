BACKEND_COMMON := $(FLOW_COMMON) $(FLOW_LIB)/backend.tcl $(FLOW_BLOCK)/clock.tcl tools/backend_hooks.tcl

# CLOCK TREE, REPAIR AND MACRO CLOCKS
CTS_INPUTS := $(BUILD_DIR)/3_place.odb $(FUNC_SDC) $(BACKEND_COMMON) $(FLOW_LIB)/cts.tcl \
  $(SCRIPTS_DIR)/clock_report.tcl

$(BUILD_DIR)/4_cts.odb: $(call stamps,$(CTS_INPUTS))
	$(call run_step,cts,4_cts)

# GLOBAL AND DETAILED ROUTE, ANTENNAS AND FILL
ROUTE_INPUTS := $(BUILD_DIR)/4_cts.odb $(FUNC_SDC) $(BACKEND_COMMON) $(FLOW_LIB)/route.tcl

$(BUILD_DIR)/5_route.odb: $(call stamps,$(ROUTE_INPUTS))
	$(call run_step,route,5_route)

# FINAL VIEWS
# The views of a routed stage go to a folder of their own: the layout, the
# netlist, the abstract, SPEF of each corner, the SDC of each mode, Liberty
# of each mode and corner, and the GDS with the cells drawn from the kit. A
# Liberty view takes a session of its own, which holds only its corner.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KLAYOUT ?= klayout
GDS_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The kit draws no fakeregfile, so those cells stay empty in the GDS and
# sign-off takes them as black boxes.
GDS_ALLOW_EMPTY := fakeregfile_.*

FINISH_INPUTS = $(FUNC_SDC) $(BACKEND_COMMON) $(FLOW_LIB)/finish.tcl $(SCRIPTS_DIR)/clock_report.tcl

# Each mode has its own SDC and a Liberty view at each corner.
VIEW_MODES := func shift capture

# $(1) routed database, $(2) folder of the views, $(3) name of the logs
define final_views
$(2)/final.odb: $$(call stamps,$(1) $$(FINISH_INPUTS))
	export ROUTED_STAGE=$(1) VIEW_DIR=$(2); $$(call run_step,finish,$(3))

$(2)/final.def $(2)/final.v $(2)/final.sdc $(2)/final.lef $(2)/final_slow.spef $(2)/final_fast.spef: $(2)/final.odb ;

$(foreach mode,$(VIEW_MODES),$(2)/final_$(mode).sdc): $(2)/final_%.sdc: $$(call stamps,$(2)/final.odb \
  constraints/%.sdc constraints/common.tcl $$(FINISH_INPUTS))
	export VIEW_DIR=$(2) VIEW_MODE=$$* VIEW_SDC=constraints/$$*.sdc; $$(call run_step,finish,$(3)_$$*_sdc)

$(foreach mode,$(VIEW_MODES),$(2)/final_$(mode)_slow.lib): $(2)/final_%_slow.lib: \
  $$(call stamps,$(2)/final.odb $(2)/final_%.sdc $(2)/final_slow.spef $$(FINISH_INPUTS))
	export VIEW_DIR=$(2) VIEW_MODE=$$* VIEW_CORNER=slow; $$(call run_step,finish,$(3)_$$*_slow_lib)

$(foreach mode,$(VIEW_MODES),$(2)/final_$(mode)_fast.lib): $(2)/final_%_fast.lib: \
  $$(call stamps,$(2)/final.odb $(2)/final_%.sdc $(2)/final_fast.spef $$(FINISH_INPUTS))
	export VIEW_DIR=$(2) VIEW_MODE=$$* VIEW_CORNER=fast; $$(call run_step,finish,$(3)_$$*_fast_lib)

$(2)/final.gds: $$(call stamps,$(2)/final.def $(FLOW_LIB)/stream_gds.py)
	mkdir -p $(LOG_DIR)
	$(KLAYOUT) -zz -rd tech=$(GDS_TECH) -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" \
	  -rd def_file=$(2)/final.def -rd top=$(DESIGN) -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd out=$$@ \
	  -r $(FLOW_LIB)/stream_gds.py > $(LOG_DIR)/$(3)_gds.log 2>&1 || { tail -n 25 $(LOG_DIR)/$(3)_gds.log; exit 1; }
endef

FINAL_VIEWS = $(addprefix $(1)/,final.odb final.def final.v final.sdc final.lef final_slow.spef \
  final_fast.spef final.gds) $(foreach mode,$(VIEW_MODES),$(addprefix $(1)/final_$(mode),.sdc _slow.lib _fast.lib))

$(eval $(call final_views,$(BUILD_DIR)/5_route.odb,$(BUILD_DIR),final))

# ECO
# A round on the routed database: incremental repair and the block's own
# edits, then routing, fill and the views again, in a folder of their own.
# After each round every mode is timed at every corner on the extracted
# wires, one corner to a session, and a further round mends what misses.
ECO_DIR := $(BUILD_DIR)/eco
TEST_MODES := shift capture

# The round also pads the ends that miss hold in the test modes on the
# routed stage, which the functional stages never time.
ROUTED_TIMING := $(foreach mode,$(TEST_MODES),$(foreach corner,slow fast,$(ECO_DIR)/timing_routed_$(mode)_$(corner).txt))

$(ROUTED_TIMING): $(ECO_DIR)/timing_routed_%.txt: $(call stamps,$(BUILD_DIR)/5_route.odb $(BUILD_DIR)/final_slow.spef \
  $(BUILD_DIR)/final_fast.spef $(foreach mode,$(TEST_MODES),constraints/$(mode).sdc) $(BACKEND_COMMON) \
  $(FLOW_LIB)/eco_scan.tcl $(FLOW_BLOCK)/eco.tcl)
	export TIMING_MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(word 2,$(subst _, ,$*)) \
	  TIMING_DB=$(BUILD_DIR)/5_route.odb TIMING_SPEF=$(BUILD_DIR)/final_$(word 2,$(subst _, ,$*)).spef \
	  TIMING_RESULT=$@; $(call run_step,eco_scan,eco_timing_routed_$*)

ECO_INPUTS := $(BUILD_DIR)/5_route.odb $(BUILD_DIR)/final_slow.spef $(BUILD_DIR)/final_fast.spef \
  $(ROUTED_TIMING) $(FUNC_SDC) $(foreach mode,$(TEST_MODES),constraints/$(mode).sdc) $(BACKEND_COMMON) \
  $(FLOW_LIB)/eco.tcl $(FLOW_LIB)/eco_scan.tcl $(FLOW_BLOCK)/eco.tcl

# The round starts its timing sessions with the same command as the stages.
$(ECO_DIR)/5_route.odb: $(call stamps,$(ECO_INPUTS))
	export TIMING_SESSION="$(PNR)"; $(call run_step,eco,eco)

$(eval $(call final_views,$(ECO_DIR)/5_route.odb,$(ECO_DIR),eco_final))

# RELEASE 1.0
# Release 1.1 is a functional ECO on the routed database of release 1.0.
# Routed databases are not committed, so release 1.0 is rebuilt from the
# files of its own commit, in a folder of its own, and its layout must equal
# that of run 17, whose sign-off recorded the checksum of its DEF.
RELEASE_1_0 := 17f7021ae7ba4fe4bbb01454085a1df138b0c59a
RELEASE_1_0_DEF_SHA256 := c0854c45747c890bef1407c9439aa9a724cb60880fee6bea44c41d8d7e2b32c5
START_DIR := build/release_1.0
START_BUILD := $(START_DIR)/build/$(DESIGN)
START_VIEWS := $(addprefix $(START_BUILD)/eco/,final.odb final.def final_slow.spef final_fast.spef)

# The sources are taken once, so that their dates never start the release's
# own flow again.
$(START_DIR)/commit:
	git cat-file -e $(RELEASE_1_0)^{commit} 2>/dev/null \
	  || { echo "release 1.0 (commit $(RELEASE_1_0)) is not in this checkout"; exit 1; }
	rm -rf $(START_DIR) && mkdir -p $(START_DIR)
	git archive $(RELEASE_1_0) | tar -x -C $(START_DIR)
	echo $(RELEASE_1_0) > $@

# The release's own make runs in a clean environment, so that no setting of
# this one reaches it.
$(START_BUILD)/eco/final.odb: | $(START_DIR)/commit
	cd $(START_DIR) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u DESIGN -u BUILD_DIR -u NETLIST -u FUNC_SDC \
	  -u SCRIPTS_DIR $(MAKE) $(patsubst $(START_DIR)/%,%,$(START_VIEWS)) > $(abspath $(START_DIR))/make.log 2>&1 \
	  || { tail -n 25 $(START_DIR)/make.log; exit 1; }
	echo "$(RELEASE_1_0_DEF_SHA256)  $(START_BUILD)/eco/final.def" | sha256sum --check \
	  || { echo "the rebuilt release 1.0 differs from run 17's layout"; exit 1; }

$(filter-out %.odb,$(START_VIEWS)): $(START_BUILD)/eco/final.odb ;

.PHONY: release_1.0
release_1.0: $(START_BUILD)/eco/final.odb

# SERIAL MODE ECO
# MODE[1] is added by name to release 1.0's routed block, and the round then
# mends only what the timing of every mode finds.
SERIAL_DIR := $(BUILD_DIR)/eco_serial
SERIAL_INPUTS := $(START_VIEWS) $(FUNC_SDC) $(foreach mode,$(TEST_MODES),constraints/$(mode).sdc) \
  $(BACKEND_COMMON) $(FLOW_LIB)/eco.tcl $(FLOW_LIB)/eco_scan.tcl $(FLOW_BLOCK)/eco.tcl $(FLOW_BLOCK)/eco_serial.tcl

$(SERIAL_DIR)/5_route.odb: $(call stamps,$(SERIAL_INPUTS))
	export TIMING_SESSION="$(PNR)" ECO_START=$(START_BUILD)/eco/final.odb ECO_START_PARASITICS=$(START_BUILD)/eco/final \
	  ECO_DIR=$(SERIAL_DIR) ECO_SCRIPT=$(FLOW_BLOCK)/eco_serial.tcl ECO_EDITS=apply_serial_edits \
	  ECO_MEND=mend_serial_misses; \
	  $(call run_step,eco,eco_serial)

$(eval $(call final_views,$(SERIAL_DIR)/5_route.odb,$(SERIAL_DIR),eco_serial_final))

.PHONY: eco_serial
eco_serial: $(call FINAL_VIEWS,$(SERIAL_DIR))

# BACK-END CHECKS
# Each check also runs on an input that must fail it: two small layouts of
# the project's own, and the placed database, whose macros are not yet
# clocked ahead of their registers.
CHECK_DIR ?= $(BUILD_DIR)
HOLD_BUFFERS := $(PYTHON) $(SCRIPTS_DIR)/hold_buffers.py $(addprefix --lef ,$(GDS_LEFS))
SLVT_SHARE := $(PYTHON) $(SCRIPTS_DIR)/slvt_share.py

$(REPORT_DIR)/placed_clock.rpt: $(call stamps,$(BUILD_DIR)/3_place.odb $(SCRIPTS_DIR)/clock_report.tcl $(BACKEND_COMMON))
	mkdir -p $(LOG_DIR) $(REPORT_DIR)
	if CLOCK_REPORT_DB=$(BUILD_DIR)/3_place.odb CLOCK_REPORT=$@ $(PNR) $(SCRIPTS_DIR)/clock_report.tcl \
	  > $(LOG_DIR)/placed_clock_report.log 2>&1; then \
	  echo "the clock report passed a placed database, whose macros are not clocked ahead"; exit 1; fi
	grep -q "CLOCK REPORT FAIL" $@

# FEED POINTS FOR THE DROP ANALYSIS
# Points on the M9 straps under each bump's pad, as sources for sign-off's
# [power] table.
$(CHECK_DIR)/reports/power_sources.toml: $(call stamps,$(CHECK_DIR)/final.odb $(FLOW_COMMON) $(FLOW_LIB)/power_sources.tcl)
	export ROUTED_STAGE=$(CHECK_DIR)/final.odb POWER_SOURCES=$@; $(call run_step,power_sources,power_sources)

# PICTURE OF THE ROUTED LAYOUT
# Cells colored by unit and macros outlined, without power grid or wires.
$(CHECK_DIR)/reports/final.png: $(call stamps,$(CHECK_DIR)/final.def $(FLOW_LIB)/picture.py)
	mkdir -p $(LOG_DIR) $(@D)
	$(PICTURE) $(CHECK_DIR)/final.def $@ > $(LOG_DIR)/final_picture.log 2>&1

# The README's picture, taken from the layout that sign-off reads.
layout_picture: $(CHECK_DIR)/reports/final.png
	cp $< doc/layout.png

.PHONY: cts route final eco backend_checks power_sources final_picture layout_picture
cts: $(BUILD_DIR)/4_cts.odb
route: $(BUILD_DIR)/5_route.odb
final: $(call FINAL_VIEWS,$(BUILD_DIR))
eco: $(call FINAL_VIEWS,$(ECO_DIR))

power_sources: $(CHECK_DIR)/reports/power_sources.toml
final_picture: $(CHECK_DIR)/reports/final.png

backend_checks: $(CHECK_DIR)/final.def $(REPORT_DIR)/placed_clock.rpt
	$(SLVT_SHARE) $(CHECK_DIR)/final.def
	$(SLVT_SHARE) --expect-failure tests/cases/slvt_share_bad.def
	$(HOLD_BUFFERS) $(CHECK_DIR)/final.def
	$(HOLD_BUFFERS) --expect-failure tests/cases/hold_buffers_bad.def
	grep -H "CLOCK REPORT" $(CHECK_DIR)/reports/final_clock.rpt $(REPORT_DIR)/placed_clock.rpt
	grep -q "CLOCK REPORT PASS" $(CHECK_DIR)/reports/final_clock.rpt
.PRECIOUS: $(HASH_DIR)/%.sha256
