BACKEND_COMMON := $(FLOW_COMMON) $(FLOW_LIB)/backend.tcl $(FLOW_LIB)/decaps.tcl $(FLOW_BLOCK)/clock.tcl \
  tools/backend_hooks.tcl

# CLOCK TREE, REPAIR AND MACRO CLOCKS
CTS_INPUTS := $(BUILD_DIR)/3_place.odb $(FUNC_SDC) $(BACKEND_COMMON) $(FLOW_LIB)/cts.tcl \
  $(FLOW_BLOCK)/spares.tcl $(SCRIPTS_DIR)/clock_report.tcl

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

# CONSTRAINTS WITHOUT THE REGISTER AND ISSUE PORTS' DRIVERS
# The register and issue inputs must meet hold with no driver at the port.
# A copy of the constraints drives only the other inputs, and every mode is
# timed with it at SS and FF on the routed stage and in each round.
UNDRIVEN_SDC_DIR := $(BUILD_DIR)/undriven_sdc
UNDRIVEN_SDC := $(addprefix $(UNDRIVEN_SDC_DIR)/,common.tcl func.sdc shift.sdc capture.sdc)
UNDRIVEN_DRIVER := set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \
  [get_ports -filter "direction == input" {lane_* clk clk_reg rst_n rst_reg_n scan_*}]

$(UNDRIVEN_SDC_DIR)/common.tcl: $(call stamps,constraints/common.tcl)
	mkdir -p $(@D)
	sed 's/^set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \[all_inputs\]$$/$(UNDRIVEN_DRIVER)/' \
	  constraints/common.tcl > $@
	grep -q 'lane_\* clk clk_reg' $@ && ! grep -q 'all_inputs' $@

$(filter %.sdc,$(UNDRIVEN_SDC)): $(UNDRIVEN_SDC_DIR)/%.sdc: $(call stamps,constraints/%.sdc)
	mkdir -p $(@D)
	cp constraints/$*.sdc $@

UNDRIVEN_TIMING := $(foreach mode,func shift capture,$(foreach corner,slow fast,$(ECO_DIR)/timing_undriven_$(mode)_$(corner).txt))

$(UNDRIVEN_TIMING): $(ECO_DIR)/timing_undriven_%.txt: $(UNDRIVEN_SDC) $(call stamps,$(BUILD_DIR)/5_route.odb \
  $(BUILD_DIR)/final_slow.spef $(BUILD_DIR)/final_fast.spef constraints/func.sdc constraints/shift.sdc \
  constraints/capture.sdc constraints/common.tcl $(BACKEND_COMMON) $(FLOW_LIB)/eco_scan.tcl $(FLOW_BLOCK)/eco.tcl)
	export TIMING_MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(word 2,$(subst _, ,$*)) TIMING_SDC_DIR=$(UNDRIVEN_SDC_DIR) \
	  TIMING_DB=$(BUILD_DIR)/5_route.odb TIMING_SPEF=$(BUILD_DIR)/final_$(word 2,$(subst _, ,$*)).spef \
	  TIMING_RESULT=$@; $(call run_step,eco_scan,eco_timing_undriven_$*)

ECO_INPUTS := $(BUILD_DIR)/5_route.odb $(BUILD_DIR)/final_slow.spef $(BUILD_DIR)/final_fast.spef \
  $(ROUTED_TIMING) $(UNDRIVEN_TIMING) $(FUNC_SDC) $(foreach mode,$(TEST_MODES),constraints/$(mode).sdc) $(BACKEND_COMMON) \
  $(FLOW_LIB)/eco.tcl $(FLOW_LIB)/eco_scan.tcl $(FLOW_BLOCK)/eco.tcl

# The round starts its timing sessions with the same command as the stages.
$(ECO_DIR)/5_route.odb: $(call stamps,$(ECO_INPUTS))
	export TIMING_SESSION="$(PNR)" UNDRIVEN_SDC_DIR=$(UNDRIVEN_SDC_DIR); $(call run_step,eco,eco)

$(eval $(call final_views,$(ECO_DIR)/5_route.odb,$(ECO_DIR),eco_final))

# FINAL MEND
# A further stage of rounds on the ECO's routed database, whose first edits
# strengthen the drivers of the nets that its timing put over the slew
# limit. Its views are the layout that sign-off reads.
MEND_DIR := $(BUILD_DIR)/mend
MEND_INPUTS := $(ECO_DIR)/5_route.odb $(ECO_DIR)/5_route_slow.spef $(ECO_DIR)/5_route_fast.spef $(UNDRIVEN_SDC) \
  $(FUNC_SDC) $(foreach mode,$(TEST_MODES),constraints/$(mode).sdc) $(BACKEND_COMMON) \
  $(FLOW_LIB)/eco.tcl $(FLOW_LIB)/eco_scan.tcl $(FLOW_BLOCK)/eco.tcl $(FLOW_BLOCK)/mend.tcl

$(ECO_DIR)/5_route_slow.spef $(ECO_DIR)/5_route_fast.spef: $(ECO_DIR)/5_route.odb ;

$(MEND_DIR)/5_route.odb: $(call stamps,$(MEND_INPUTS))
	export TIMING_SESSION="$(PNR)" UNDRIVEN_SDC_DIR=$(UNDRIVEN_SDC_DIR) ECO_START=$(ECO_DIR)/5_route.odb \
	  ECO_START_PARASITICS=$(ECO_DIR)/5_route ECO_DIR=$(MEND_DIR) ECO_EDITS=mend_first_edits ECO_MEND=mend_further \
	  ECO_SCRIPT=$(FLOW_BLOCK)/mend.tcl; $(call run_step,eco,mend)

$(eval $(call final_views,$(MEND_DIR)/5_route.odb,$(MEND_DIR),mend_final))

# RELEASE 1.3
# The layout keeps the ports, pins, pin order and outline of release 1.3,
# and sign-off compares the two layouts. Routed databases are not
# committed, so release 1.3 is rebuilt from the files of its own commit, in
# a folder of its own: release 1.2's flow and the metal-only ECO on it. Its
# layout must equal that of run 23, whose sign-off read a DEF with this
# checksum.
RELEASE_1_3 := 5ac5a105910dfff27ba261296b65cac92d65cbe5
RELEASE_1_3_DEF_SHA256 := 4a40f82f5ea45592052f6e3a47cb072ee9aeb1680c127f7f0a8f75aaf48ff4af
START_DIR := build/release_1.3
START_BUILD := $(START_DIR)/build/$(DESIGN)
START_LAYOUT := $(START_BUILD)/eco_status
START_VIEWS := $(addprefix $(START_LAYOUT)/,final.odb final.def final_slow.spef final_fast.spef)

# The sources are taken once, so that their dates never start the release's
# own flow again.
$(START_DIR)/commit:
	git cat-file -e $(RELEASE_1_3)^{commit} 2>/dev/null \
	  || { echo "release 1.3 (commit $(RELEASE_1_3)) is not in this checkout"; exit 1; }
	rm -rf $(START_DIR) && mkdir -p $(START_DIR)
	git archive $(RELEASE_1_3) | tar -x -C $(START_DIR)
	echo $(RELEASE_1_3) > $@

# The release's own make runs in a clean environment, so that no setting of
# this one reaches it. Its folder is no work tree, so git is pointed at this
# checkout's object store, where the older releases' commits lie.
GIT_STORE := $(shell git rev-parse --absolute-git-dir)

$(START_LAYOUT)/final.odb: | $(START_DIR)/commit
	cd $(START_DIR) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u DESIGN -u BUILD_DIR -u NETLIST -u FUNC_SDC \
	  -u SCRIPTS_DIR GIT_DIR=$(GIT_STORE) $(MAKE) eco_status \
	  > $(abspath $(START_DIR))/make.log 2>&1 || { tail -n 25 $(START_DIR)/make.log; exit 1; }
	echo "$(RELEASE_1_3_DEF_SHA256)  $(START_LAYOUT)/final.def" | sha256sum --check \
	  || { echo "the rebuilt release 1.3 differs from run 23's layout"; exit 1; }

$(filter-out %.odb,$(START_VIEWS)): $(START_LAYOUT)/final.odb ;

.PHONY: release_1.3
release_1.3: $(START_LAYOUT)/final.odb

# BACK-END CHECKS
# Each check also runs on an input that must fail it: two small layouts of
# the project's own, a cut copy of the final layout, and the placed
# database, whose macros are not yet clocked ahead of their registers.
CHECK_DIR ?= $(BUILD_DIR)
# Hold buffers may take 8% of the cell area. Delay cells count whatever
# their names.
HOLD_BUFFER_LIMIT ?= 8.0
HOLD_BUFFERS := $(PYTHON) $(SCRIPTS_DIR)/hold_buffers.py $(addprefix --lef ,$(GDS_LEFS))
SLVT_SHARE := $(PYTHON) $(SCRIPTS_DIR)/slvt_share.py
SPARE_CELLS := $(PYTHON) $(SCRIPTS_DIR)/spare_cells.py --setup $(FLOW_BLOCK)/setup.tcl $(addprefix --lef ,$(GDS_LEFS))

# The spare report must also fail on a copy of the layout without the
# cells of the first cluster, which leaves one cluster short and the
# south-west corner out of reach, and on a copy whose spare flop
# spare_00_sdfhx1_0 takes the core clock with its other inputs still tied.
# The shares of SLVT and hold buffers must fail on that copy too.
SPARE_BAD_DIR := $(BUILD_DIR)/spare_cells_bad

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
eco: $(call FINAL_VIEWS,$(ECO_DIR)) $(call FINAL_VIEWS,$(MEND_DIR))

power_sources: $(CHECK_DIR)/reports/power_sources.toml
final_picture: $(CHECK_DIR)/reports/final.png

backend_checks: $(CHECK_DIR)/final.def $(REPORT_DIR)/placed_clock.rpt
	$(SLVT_SHARE) $(CHECK_DIR)/final.def
	$(SLVT_SHARE) --expect-failure tests/cases/slvt_share_bad.def
	$(HOLD_BUFFERS) --limit $(HOLD_BUFFER_LIMIT) $(CHECK_DIR)/final.def
	$(HOLD_BUFFERS) --expect-failure tests/cases/hold_buffers_bad.def
	$(HOLD_BUFFERS) --limit 4.0 --expect-failure tests/cases/hold_buffers_delay_cells.def
	grep -H "CLOCK REPORT" $(CHECK_DIR)/reports/final_clock.rpt $(REPORT_DIR)/placed_clock.rpt
	grep -q "CLOCK REPORT PASS" $(CHECK_DIR)/reports/final_clock.rpt
	mkdir -p $(CHECK_DIR)/reports $(SPARE_BAD_DIR)
	set -o pipefail; $(SPARE_CELLS) $(CHECK_DIR)/final.def | tee $(CHECK_DIR)/reports/spare_cells.rpt
	awk '/^COMPONENTS /{inside = 1} /^END COMPONENTS/{inside = 0} !(inside && $$2 ~ /^spare_00_/)' \
	  $(CHECK_DIR)/final.def > $(SPARE_BAD_DIR)/no_cluster_00.def
	! cmp -s $(CHECK_DIR)/final.def $(SPARE_BAD_DIR)/no_cluster_00.def
	$(SPARE_CELLS) --expect-failure $(SPARE_BAD_DIR)/no_cluster_00.def > $(SPARE_BAD_DIR)/no_cluster_00.log \
	  || { cat $(SPARE_BAD_DIR)/no_cluster_00.log; exit 1; }
	grep "SPARE CELLS FAIL" $(SPARE_BAD_DIR)/no_cluster_00.log
	grep -q "SPARE CELLS FAIL: .* clusters, the setup's grid gives" $(SPARE_BAD_DIR)/no_cluster_00.log
	grep -q "SPARE CELLS FAIL: a row site lies" $(SPARE_BAD_DIR)/no_cluster_00.log
	sed -e 's/ ( spare_00_sdfhx1_0 CLK )//' -e 's/^\( *- clk ( PIN clk )\)/\1 ( spare_00_sdfhx1_0 CLK )/' \
	  $(CHECK_DIR)/final.def > $(SPARE_BAD_DIR)/partly_tied.def
	$(SPARE_CELLS) --expect-failure $(SPARE_BAD_DIR)/partly_tied.def > $(SPARE_BAD_DIR)/partly_tied.log \
	  || { cat $(SPARE_BAD_DIR)/partly_tied.log; exit 1; }
	grep "SPARE CELLS FAIL" $(SPARE_BAD_DIR)/partly_tied.log
	grep -q "SPARE CELLS FAIL: used spare flop spare_00_sdfhx1_0 has D on spare_00_tie" $(SPARE_BAD_DIR)/partly_tied.log
	set -o pipefail; $(SLVT_SHARE) --expect-failure $(SPARE_BAD_DIR)/partly_tied.def | grep "used spare flop"
	set -o pipefail; $(HOLD_BUFFERS) --expect-failure $(SPARE_BAD_DIR)/partly_tied.def | grep "used spare flop"
.PRECIOUS: $(HASH_DIR)/%.sha256
