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

ECO_INPUTS := $(BUILD_DIR)/5_route.odb $(BUILD_DIR)/final_slow.spef $(BUILD_DIR)/final_fast.spef \
  $(ROUTED_TIMING) $(FUNC_SDC) $(foreach mode,$(TEST_MODES),constraints/$(mode).sdc) $(BACKEND_COMMON) \
  $(FLOW_LIB)/eco.tcl $(FLOW_LIB)/eco_scan.tcl $(FLOW_BLOCK)/eco.tcl

# The round starts its timing sessions with the same command as the stages.
$(ECO_DIR)/5_route.odb: $(call stamps,$(ECO_INPUTS))
	export TIMING_SESSION="$(PNR)"; $(call run_step,eco,eco)

$(eval $(call final_views,$(ECO_DIR)/5_route.odb,$(ECO_DIR),eco_final))

# RELEASE 1.1
# Release 1.2 keeps the ports, pins, pin order and outline of release 1.1,
# and sign-off compares the two layouts. Routed databases are not
# committed, so release 1.1 is rebuilt from the files of its own commit, in
# a folder of its own, and its layout must equal that of run 19, whose
# sign-off read a DEF with this checksum. Its make rebuilds release 1.0 from
# that commit in turn, through the repository's object store.
RELEASE_1_1 := b63b914c1d670501ce6c779c7b449144d5e16390
RELEASE_1_1_DEF_SHA256 := 5468d4037d28a697075509ae763ad2ebad935acc89f4b55a41ef4d4abd25c388
START_DIR := build/release_1.1
START_BUILD := $(START_DIR)/build/$(DESIGN)
START_VIEWS := $(addprefix $(START_BUILD)/eco_serial/,final.odb final.def final_slow.spef final_fast.spef)

# The sources are taken once, so that their dates never start the release's
# own flow again.
$(START_DIR)/commit:
	git cat-file -e $(RELEASE_1_1)^{commit} 2>/dev/null \
	  || { echo "release 1.1 (commit $(RELEASE_1_1)) is not in this checkout"; exit 1; }
	rm -rf $(START_DIR) && mkdir -p $(START_DIR)
	git archive $(RELEASE_1_1) | tar -x -C $(START_DIR)
	echo $(RELEASE_1_1) > $@

# The release's own make runs in a clean environment, so that no setting of
# this one reaches it. Its folder is no work tree, so git is pointed at this
# checkout's object store, where the commit of release 1.0 lies.
GIT_STORE := $(shell git rev-parse --absolute-git-dir)

$(START_BUILD)/eco_serial/final.odb: | $(START_DIR)/commit
	cd $(START_DIR) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u DESIGN -u BUILD_DIR -u NETLIST -u FUNC_SDC \
	  -u SCRIPTS_DIR GIT_DIR=$(GIT_STORE) $(MAKE) $(patsubst $(START_DIR)/%,%,$(START_VIEWS)) \
	  > $(abspath $(START_DIR))/make.log 2>&1 || { tail -n 25 $(START_DIR)/make.log; exit 1; }
	echo "$(RELEASE_1_1_DEF_SHA256)  $(START_BUILD)/eco_serial/final.def" | sha256sum --check \
	  || { echo "the rebuilt release 1.1 differs from run 19's layout"; exit 1; }

$(filter-out %.odb,$(START_VIEWS)): $(START_BUILD)/eco_serial/final.odb ;

.PHONY: release_1.1
release_1.1: $(START_BUILD)/eco_serial/final.odb

# RELEASE 1.3: METAL-ONLY ECO
# Release 1.3 connects spare cells of release 1.2's routed layout and routes
# only the nets that change. Release 1.2 stays the flow above. Its RTL and
# bench changes are patches in eco/, applied to copies in the build folder.
ECO_STATUS_START := $(ECO_DIR)/final.odb
ECO_STATUS_EDITS := $(FLOW_BLOCK)/eco_status.tcl
ECO_SOURCES := $(ECO_STATUS_DIR)/src
ECO_TB_FILES := $(addprefix $(ECO_SOURCES)/,$(wildcard tb/*.sv tb/*.svh))

$(ECO_SOURCES)/rtl/vpr_regs.sv: $(call stamps,$(RTL_FILES) eco/rtl_status.patch)
	rm -rf $(ECO_SOURCES)/rtl && mkdir -p $(ECO_SOURCES)
	cp -r rtl $(ECO_SOURCES)/
	patch -p1 -s -d $(ECO_SOURCES) -i $(abspath eco/rtl_status.patch)

$(ECO_SOURCES)/tb/aurillac_vpr_tb.sv: $(call stamps,$(wildcard tb/*.sv tb/*.svh) eco/tb_status.patch)
	rm -rf $(ECO_SOURCES)/tb && mkdir -p $(ECO_SOURCES)
	cp -r tb $(ECO_SOURCES)/
	patch -p1 -s -d $(ECO_SOURCES) -i $(abspath eco/tb_status.patch)

$(filter-out %/aurillac_vpr_tb.sv,$(ECO_TB_FILES)): $(ECO_SOURCES)/tb/aurillac_vpr_tb.sv

.PHONY: eco_sources
eco_sources: $(ECO_RTL_FILES) $(ECO_TB_FILES)

ECO_STATUS_INPUTS := $(ECO_STATUS_START) $(BACKEND_COMMON) $(FLOW_LIB)/eco_metal.tcl $(ECO_STATUS_EDITS)

$(ECO_STATUS_DIR)/5_route.odb: $(call stamps,$(ECO_STATUS_INPUTS))
	export ECO_START=$(ECO_STATUS_START) ECO_DIR=$(ECO_STATUS_DIR) ECO_EDITS=$(ECO_STATUS_EDITS); \
	  $(call run_step,eco_metal,eco_status)

$(eval $(call final_views,$(ECO_STATUS_DIR)/5_route.odb,$(ECO_STATUS_DIR),eco_status_final))

.PHONY: eco_status
eco_status: $(call FINAL_VIEWS,$(ECO_STATUS_DIR))

# The ECO stage must stop on three bad copies of its table: one joins a
# port's net to a gate that is no buffer or inverter, one gives a net with
# wire above M5 a second pin, and one names the wrong kind of cell behind a
# port. Each stops before the router runs.
ECO_BAD_DIR := $(ECO_STATUS_DIR)/edits_bad
ECO_BAD_CASES := port_logic two_pins wrong_kind

.PHONY: eco_status_bad
eco_status_bad: $(ECO_STATUS_START)
	rm -rf $(ECO_BAD_DIR) && mkdir -p $(ECO_BAD_DIR) $(LOG_DIR)
	{ cat $(ECO_STATUS_EDITS); echo 'lappend eco_status_edits spare_19_ao22x1_0 B2 {port issue_vd[1]}'; } \
	  > $(ECO_BAD_DIR)/port_logic.tcl
	{ cat $(ECO_STATUS_EDITS); echo 'lappend eco_status_edits spare_19_nor2x1_0 B {after issue_lmul[1] BUF}'; } \
	  > $(ECO_BAD_DIR)/two_pins.tcl
	sed 's/{after issue_lmul\[1\] BUF}/{after issue_lmul[1] INV}/' $(ECO_STATUS_EDITS) > $(ECO_BAD_DIR)/wrong_kind.tcl
	! cmp -s $(ECO_STATUS_EDITS) $(ECO_BAD_DIR)/wrong_kind.tcl
	for case in $(ECO_BAD_CASES); do \
	  if ECO_START=$(ECO_STATUS_START) ECO_DIR=$(ECO_BAD_DIR)/$$case ECO_EDITS=$(ECO_BAD_DIR)/$$case.tcl \
	    $(PNR) $(FLOW_LIB)/eco_metal.tcl > $(ECO_BAD_DIR)/$$case.log 2>&1; then \
	    echo "the ECO stage took the bad table $$case"; exit 1; fi; \
	  test ! -e $(ECO_BAD_DIR)/$$case/5_route.odb; \
	done
	grep -q "joins the net of port issue_vd\[1\] with a cell that is no buffer or inverter" $(ECO_BAD_DIR)/port_logic.log
	grep -q "net21089 has wire above M2-M5 and gains 2 pins" $(ECO_BAD_DIR)/two_pins.log
	grep -q "ECO port issue_lmul\[1\] drives BUFx3_ASAP7_75t_SL, not INV" $(ECO_BAD_DIR)/wrong_kind.log
	@echo "ECO TABLE CHECKS: the stage stopped on each of $(ECO_BAD_CASES)"

# BACK-END CHECKS
# Each check also runs on an input that must fail it: two small layouts of
# the project's own, a cut copy of the final layout, and the placed
# database, whose macros are not yet clocked ahead of their registers.
CHECK_DIR ?= $(BUILD_DIR)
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
