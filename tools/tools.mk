# TOOL COMMANDS
SYNTH := gatesyn
PNR := laypnr -no_init -no_splash -threads 8 -exit
SIM := poppy sim
EQUIV := eqcheck

# DESIGN FILES
BLOCK_DIR ?= build/aurillac_vpr
RTL_FILES := $(sort $(wildcard rtl/*.sv))
SDC_FUNC := constraints/func.sdc
CELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
MACRO_MODELS := rtl/sim/fakeregfile_64x64.v rtl/sim/fakeregfile_128x64.v

# SYNTHESIS
$(BLOCK_DIR)/synth.v: $(RTL_FILES) $(SDC_FUNC) constraints/common.tcl tools/synth.tcl
	mkdir -p $(BLOCK_DIR)
	$(SYNTH) tools/synth.tcl $(BLOCK_DIR) $(SDC_FUNC) $(RTL_FILES) > $(BLOCK_DIR)/synth.log 2>&1 \
	  || { tail -30 $(BLOCK_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]|PROOF-001" $(BLOCK_DIR)/synth.log

.PHONY: synth
synth: $(BLOCK_DIR)/synth.v

# SCAN GROUP COUNT
COUNT_NETLIST ?= $(BLOCK_DIR)/synth.v

.PHONY: count
count: $(COUNT_NETLIST)
	python3 scripts/group_count.py $(COUNT_NETLIST) --unscanned 'u_core_reset.*' --unscanned 'u_reg_reset.*' \
	  --unscanned 'u_test_clock.*'

# EQUIVALENCE
# The RTL is proved against the synthesized netlist, and a later netlist
# against that one. The checker refuses paths through links and inputs in its
# working folder, so each job runs in the real folder with its inputs one
# level down. Scan outputs are taken off every side, since the RTL ties them
# low.
EQUIV_NETLIST ?= $(BLOCK_DIR)/synth.v
EQUIV_DIR := $(BLOCK_DIR)/equiv

# Repair after synthesis may use SLVT cells, so the jobs read all three Vt.
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,RVT LVT SLVT,$(sort $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
              $(KIT_LIB_DIR)/fakeregfile_64x64.lib $(KIT_LIB_DIR)/fakeregfile_128x64.lib
comma := ,
space := $(subst x, ,x)
quoted_libs := $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))
run_equiv = cd $$(realpath $(1)) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
  grep -h "Verdict" run.log; exit $$status

.PHONY: equiv equiv-rtl equiv-netlist
equiv: equiv-rtl equiv-netlist

equiv-rtl: $(BLOCK_DIR)/synth.v
	rm -rf $(EQUIV_DIR)/rtl
	mkdir -p $(EQUIV_DIR)/rtl/in
	$(SYNTH) ref --top aurillac_vpr $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/rtl/in/ref.found -o $(EQUIV_DIR)/rtl/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/rtl/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/rtl/ref.log; exit 1; }
	python3 tools/eqcheck/drop_port.py $(BLOCK_DIR)/synth.v $(EQUIV_DIR)/rtl/in/synth.v --top aurillac_vpr --port scan_out
	cp -r $(BLOCK_DIR)/synth_stages $(EQUIV_DIR)/rtl/in/stages
	sed "s|@LIBS@|$(quoted_libs)|" tools/eqcheck/rtl.yaml.in > $(EQUIV_DIR)/rtl/job.yaml
	$(call run_equiv,$(EQUIV_DIR)/rtl)

equiv-netlist: $(BLOCK_DIR)/synth.v $(EQUIV_NETLIST) | equiv-rtl
	rm -rf $(EQUIV_DIR)/netlist
	mkdir -p $(EQUIV_DIR)/netlist/in
	python3 tools/eqcheck/drop_port.py $(BLOCK_DIR)/synth.v $(EQUIV_DIR)/netlist/in/synth.v --top aurillac_vpr --port scan_out
	python3 tools/eqcheck/drop_port.py $(EQUIV_NETLIST) $(EQUIV_DIR)/netlist/in/netlist.v --top aurillac_vpr --port scan_out
	sed "s|@LIBS@|$(quoted_libs)|" tools/eqcheck/netlist.yaml.in > $(EQUIV_DIR)/netlist/job.yaml
	$(call run_equiv,$(EQUIV_DIR)/netlist)

# RELEASE 1.1 AGAINST RELEASE 1.0
# With MODE[1] at its reset value, release 1.1 must act as release 1.0. A
# copy of the RTL has the serial flop replaced by its reset value, since a
# flop that only reloads 0 has no partner in release 1.0. Release 1.0 is
# taken from its commit. Both releases are proved against the netlist of the
# held copy, flop by flop through the design as read that synthesis writes
# with the netlist's flop names, and as references. A copy whose scheduler
# always applies the serial term must fail at cand_valid. These netlists have
# no scan, so scan_out stays on.
RELEASE_1_0_COMMIT := 17f7021ae7ba4fe4bbb01454085a1df138b0c59a
RELEASE_EQUIV_DIR := $(EQUIV_DIR)/release_1.0

# synthesis of FOLDER/rtl_NAME with the design as read
define release_synth
mkdir -p $(1)/synth_$(2)
$(SYNTH) $(1)/synth_words.tcl $(1)/synth_$(2) $(SDC_FUNC) \
  $(1)/rtl_$(2)/*.sv > $(1)/synth_$(2)/synth.log 2>&1 \
  || { tail -20 $(1)/synth_$(2)/synth.log; exit 1; }
endef

# paired job: folder, name, golden design as read, candidate netlist, and
# optionally the job template
define release_paired_job
mkdir -p $(1)/$(2)/in
cp $(3) $(1)/$(2)/in/words.v
cp $(4) $(1)/$(2)/in/synth.v
sed "s|@LIBS@|$(quoted_libs)|" $(or $(5),tools/eqcheck/release_1_0.yaml.in) > $(1)/$(2)/job.yaml
endef

# reference of FOLDER/rtl_NAME against the netlist of FOLDER/rtl_held
define release_ref_job
mkdir -p $(1)/ref_$(2)/in
$(SYNTH) ref --top aurillac_vpr $(addprefix --lib ,$(EQUIV_LIBS)) --findings $(1)/ref_$(2)/in/ref.found \
  -o $(1)/ref_$(2)/in/ref.v $(1)/rtl_$(2)/*.sv > $(1)/ref_$(2)/ref.log 2>&1 \
  || { tail -20 $(1)/ref_$(2)/ref.log; exit 1; }
cp $(1)/synth_held/synth.v $(1)/ref_$(2)/in/synth.v
cp -r $(1)/synth_held/synth_stages $(1)/ref_$(2)/in/stages
sed "s|@LIBS@|$(quoted_libs)|" tools/eqcheck/rtl.yaml.in > $(1)/ref_$(2)/job.yaml
endef

.PHONY: equiv-release-1.0
equiv-release-1.0:
	git cat-file -e $(RELEASE_1_0_COMMIT)^{commit} 2>/dev/null \
	  || { echo "release 1.0 (commit $(RELEASE_1_0_COMMIT)) is not in this checkout"; exit 1; }
	rm -rf $(RELEASE_EQUIV_DIR)
	mkdir -p $(RELEASE_EQUIV_DIR)/rtl_1.0 $(RELEASE_EQUIV_DIR)/rtl_held $(RELEASE_EQUIV_DIR)/rtl_term
	git archive $(RELEASE_1_0_COMMIT) rtl | tar -x -C $(RELEASE_EQUIV_DIR)/rtl_1.0 --strip-components 1
	cp $(RTL_FILES) $(RELEASE_EQUIV_DIR)/rtl_held
	test $$(grep -c '^ *serial <= ' rtl/vpr_regs.sv) -eq 2
	sed -e '/^ *serial <= /d' -e "s/^endmodule/  assign serial = 1'b0;\n\nendmodule/" rtl/vpr_regs.sv \
	  > $(RELEASE_EQUIV_DIR)/rtl_held/vpr_regs.sv
	grep -q "assign serial = 1'b0;" $(RELEASE_EQUIV_DIR)/rtl_held/vpr_regs.sv
	cp $(RELEASE_EQUIV_DIR)/rtl_held/*.sv $(RELEASE_EQUIV_DIR)/rtl_term
	sed 's/!(serial && grant_ptr != retire_ptr)/!(grant_ptr != retire_ptr)/' rtl/vpr_scheduler.sv \
	  > $(RELEASE_EQUIV_DIR)/rtl_term/vpr_scheduler.sv
	! cmp -s rtl/vpr_scheduler.sv $(RELEASE_EQUIV_DIR)/rtl_term/vpr_scheduler.sv
	sed 's|^synthesize -stages .*|& -words $$out_dir/words.v|' tools/synth.tcl > $(RELEASE_EQUIV_DIR)/synth_words.tcl
	grep -q -- "-words" $(RELEASE_EQUIV_DIR)/synth_words.tcl
	$(call release_synth,$(RELEASE_EQUIV_DIR),1.0)
	$(call release_synth,$(RELEASE_EQUIV_DIR),held)
	$(call release_synth,$(RELEASE_EQUIV_DIR),term)
	$(call release_paired_job,$(RELEASE_EQUIV_DIR),words_1.0,$(RELEASE_EQUIV_DIR)/synth_1.0/words.v,$(RELEASE_EQUIV_DIR)/synth_held/synth.v)
	$(call release_paired_job,$(RELEASE_EQUIV_DIR),words_held,$(RELEASE_EQUIV_DIR)/synth_held/words.v,$(RELEASE_EQUIV_DIR)/synth_held/synth.v)
	$(call release_ref_job,$(RELEASE_EQUIV_DIR),1.0)
	$(call release_ref_job,$(RELEASE_EQUIV_DIR),held)
	$(call release_paired_job,$(RELEASE_EQUIV_DIR),term,$(RELEASE_EQUIV_DIR)/synth_1.0/words.v,$(RELEASE_EQUIV_DIR)/synth_term/synth.v)
	$(call run_equiv,$(RELEASE_EQUIV_DIR)/words_1.0)
	grep '^"registers"' $(RELEASE_EQUIV_DIR)/words_1.0/report.json
	$(call run_equiv,$(RELEASE_EQUIV_DIR)/words_held)
	grep '^"registers"' $(RELEASE_EQUIV_DIR)/words_held/report.json
	$(call run_equiv,$(RELEASE_EQUIV_DIR)/ref_1.0)
	$(call run_equiv,$(RELEASE_EQUIV_DIR)/ref_held)
	cd $$(realpath $(RELEASE_EQUIV_DIR)/term) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Found difference for\|Verdict" run.log; test $$status -eq 1 \
	  || { echo "the checker did not refute the copy with the serial term always on"; exit 1; }
	grep -q "Found difference for PO: u_scheduler.cand_valid" $(RELEASE_EQUIV_DIR)/term/run.log

# RELEASE 1.4 AGAINST RELEASE 1.3
# Release 1.4 must act as release 1.3 at every register. Release 1.3's RTL is
# rtl/ of its commit with the STATUS patch of that commit applied. The macro
# wrappers of release 1.4 clock each port on its own enable, so a macro's
# clock pins differ, and the proof goes in two steps. Each wrapper of rtl/ is
# proved against release 1.3's with the macro model read as logic. Release 1.3's RTL with the
# wrappers of rtl/ in place of its own is then proved against the netlist of
# rtl/, flop by flop through the design as read with the netlist's flop
# names. Release 1.4 gates more banks than release 1.3, so that job takes each
# library clock gate as the enable of its flops, and the gates themselves are
# not paired. rtl/ is also proved against its netlist flop by flop and as a
# reference. A copy of rtl/ whose flag ignores issue_op 7 must fail, and so
# must a wrapper whose read clock follows the write enable.
RELEASE_1_3_COMMIT := 5ac5a105910dfff27ba261296b65cac92d65cbe5
RELEASE_1_3_EQUIV_DIR := $(EQUIV_DIR)/release_1.3

.PHONY: equiv-release-1.3
equiv-release-1.3:
	git cat-file -e $(RELEASE_1_3_COMMIT)^{commit} 2>/dev/null \
	  || { echo "release 1.3 (commit $(RELEASE_1_3_COMMIT)) is not in this checkout"; exit 1; }
	rm -rf $(RELEASE_1_3_EQUIV_DIR)
	mkdir -p $(RELEASE_1_3_EQUIV_DIR)/src $(RELEASE_1_3_EQUIV_DIR)/rtl_1.3 $(RELEASE_1_3_EQUIV_DIR)/rtl_new \
	  $(RELEASE_1_3_EQUIV_DIR)/rtl_wrong
	git archive $(RELEASE_1_3_COMMIT) rtl eco/rtl_status.patch | tar -x -C $(RELEASE_1_3_EQUIV_DIR)/src
	patch -p1 -s -d $(RELEASE_1_3_EQUIV_DIR)/src -i eco/rtl_status.patch
	cp $(RELEASE_1_3_EQUIV_DIR)/src/rtl/*.sv $(RELEASE_1_3_EQUIV_DIR)/rtl_1.3
	cp $(MACRO_WRAPPERS) $(RELEASE_1_3_EQUIV_DIR)/rtl_1.3
	$(MAKE) equiv-macro-wrappers WRAPPER_GOLDEN_DIR=$(RELEASE_1_3_EQUIV_DIR)/src/rtl
	cp $(RTL_FILES) $(RELEASE_1_3_EQUIV_DIR)/rtl_new
	cp $(RTL_FILES) $(RELEASE_1_3_EQUIV_DIR)/rtl_wrong
	cd $$(realpath $(RELEASE_1_3_EQUIV_DIR)/rtl_wrong) && patch -s -p2 < $(abspath tests/faults/drop_illegal_op.patch)
	! cmp -s rtl/vpr_regs.sv $(RELEASE_1_3_EQUIV_DIR)/rtl_wrong/vpr_regs.sv
	sed 's|^synthesize -stages .*|& -words $$out_dir/words.v|' tools/synth.tcl > $(RELEASE_1_3_EQUIV_DIR)/synth_words.tcl
	grep -q -- "-words" $(RELEASE_1_3_EQUIV_DIR)/synth_words.tcl
	$(call release_synth,$(RELEASE_1_3_EQUIV_DIR),1.3)
	$(call release_synth,$(RELEASE_1_3_EQUIV_DIR),new)
	$(call release_synth,$(RELEASE_1_3_EQUIV_DIR),wrong)
	mv $(RELEASE_1_3_EQUIV_DIR)/synth_new $(RELEASE_1_3_EQUIV_DIR)/synth_held
	$(call release_paired_job,$(RELEASE_1_3_EQUIV_DIR),words_1.3,$(RELEASE_1_3_EQUIV_DIR)/synth_1.3/words.v,$(RELEASE_1_3_EQUIV_DIR)/synth_held/synth.v,tools/eqcheck/release_1_3.yaml.in)
	$(call release_paired_job,$(RELEASE_1_3_EQUIV_DIR),words_new,$(RELEASE_1_3_EQUIV_DIR)/synth_held/words.v,$(RELEASE_1_3_EQUIV_DIR)/synth_held/synth.v)
	$(call release_ref_job,$(RELEASE_1_3_EQUIV_DIR),new)
	$(call release_paired_job,$(RELEASE_1_3_EQUIV_DIR),wrong,$(RELEASE_1_3_EQUIV_DIR)/synth_1.3/words.v,$(RELEASE_1_3_EQUIV_DIR)/synth_wrong/synth.v,tools/eqcheck/release_1_3.yaml.in)
	$(call run_equiv,$(RELEASE_1_3_EQUIV_DIR)/words_1.3)
	grep '^"registers"' $(RELEASE_1_3_EQUIV_DIR)/words_1.3/report.json
	$(call run_equiv,$(RELEASE_1_3_EQUIV_DIR)/words_new)
	grep '^"registers"' $(RELEASE_1_3_EQUIV_DIR)/words_new/report.json
	$(call run_equiv,$(RELEASE_1_3_EQUIV_DIR)/ref_new)
	cd $$(realpath $(RELEASE_1_3_EQUIV_DIR)/wrong) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Found difference for\|Verdict" run.log; test $$status -eq 1 \
	  || { echo "the checker did not refute the copy whose flag ignores issue_op 7"; exit 1; }
	grep -q "Found difference for .*\\(illegal_issue\\|core_rdata\\[3\\]\\)" $(RELEASE_1_3_EQUIV_DIR)/wrong/run.log

# MACRO WRAPPERS
# Each wrapper of rtl/ against the one in WRAPPER_GOLDEN_DIR, with the macro
# model less its stuck-bit plusarg read as logic. The clock gates differ in
# number, so registers are not paired by name: the proof holds from the
# fourth clock edge after power-up on.
MACRO_WRAPPERS := rtl/vpr_sram_64x64.sv rtl/vpr_sram_128x64.sv
WRAPPER_EQUIV_DIR := $(EQUIV_DIR)/macro_wrappers
WRAPPER_GOLDEN_DIR ?= rtl

# folder, job, top, golden wrapper, candidate wrapper
define wrapper_job
mkdir -p $(1)/$(2)/golden $(1)/$(2)/candidate $(1)/$(2)/in
sed -e '/STUCK-AT FAULT/,/^  end$$/d' -e 's/ | stuck_mask;/;/' rtl/sim/fakeregfile_$(subst vpr_sram_,,$(3)).v \
  > $(1)/$(2)/model.v
! grep -q stuck_mask.*= $(1)/$(2)/model.v
$(SYNTH) tools/eqcheck/wrapper_synth.tcl $(1)/$(2)/golden $(3) $(4) $(WRAPPER_GOLDEN_DIR)/vpr_clock_gate.sv $(1)/$(2)/model.v \
  > $(1)/$(2)/golden.log 2>&1 || { tail -20 $(1)/$(2)/golden.log; exit 1; }
$(SYNTH) tools/eqcheck/wrapper_synth.tcl $(1)/$(2)/candidate $(3) $(5) rtl/vpr_clock_gate.sv $(1)/$(2)/model.v \
  > $(1)/$(2)/candidate.log 2>&1 || { tail -20 $(1)/$(2)/candidate.log; exit 1; }
cp $(1)/$(2)/golden/words.v $(1)/$(2)/in/words.v
cp $(1)/$(2)/candidate/synth.v $(1)/$(2)/in/synth.v
sed -e "s|@LIBS@|$(quoted_libs)|" -e "s|@TOP@|$(3)|" tools/eqcheck/wrapper.yaml.in > $(1)/$(2)/job.yaml
endef

.PHONY: equiv-macro-wrappers
equiv-macro-wrappers:
	rm -rf $(WRAPPER_EQUIV_DIR) && mkdir -p $(WRAPPER_EQUIV_DIR)
	sed 's/\.ENA  (read_enable)/.ENA  (write_enable)/' rtl/vpr_sram_64x64.sv > $(WRAPPER_EQUIV_DIR)/wrong_64x64.sv
	! cmp -s rtl/vpr_sram_64x64.sv $(WRAPPER_EQUIV_DIR)/wrong_64x64.sv
	$(call wrapper_job,$(WRAPPER_EQUIV_DIR),stage,vpr_sram_64x64,$(WRAPPER_GOLDEN_DIR)/vpr_sram_64x64.sv,rtl/vpr_sram_64x64.sv)
	$(call wrapper_job,$(WRAPPER_EQUIV_DIR),index,vpr_sram_128x64,$(WRAPPER_GOLDEN_DIR)/vpr_sram_128x64.sv,rtl/vpr_sram_128x64.sv)
	$(call wrapper_job,$(WRAPPER_EQUIV_DIR),wrong,vpr_sram_64x64,$(WRAPPER_GOLDEN_DIR)/vpr_sram_64x64.sv,$(WRAPPER_EQUIV_DIR)/wrong_64x64.sv)
	$(call run_equiv,$(WRAPPER_EQUIV_DIR)/stage)
	$(call run_equiv,$(WRAPPER_EQUIV_DIR)/index)
	cd $$(realpath $(WRAPPER_EQUIV_DIR)/wrong) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Found difference for\|Verdict" run.log; test $$status -eq 1 \
	  || { echo "the checker did not refute the wrapper whose read clock follows the write enable"; exit 1; }

# SIMULATION
SIM_SEED ?= 1
SIM_ARGS ?= +test=workload

.PHONY: sim
sim:
	$(SIM) -I tb $(CELL_MODELS) $(MACRO_MODELS) $(RTL_FILES) tb/aurillac_vpr_tb.sv --top aurillac_vpr_tb \
	  --seed $(SIM_SEED) $(SIM_ARGS)

# WORKLOAD WAVEFORMS
# The bench's workload run on the RTL, dumped for the flow's own power
# estimate, which plays the ports' waveforms through a netlist.
WORKLOAD_VCD := $(BLOCK_DIR)/workload/workload.vcd
WORKLOAD_SCOPE := aurillac_vpr_tb/dut

$(WORKLOAD_VCD): $(RTL_FILES) $(wildcard tb/*.sv tb/*.svh) tests/cases/vectors.hex
	mkdir -p $(@D)
	$(SIM) -I tb $(CELL_MODELS) $(MACRO_MODELS) $(RTL_FILES) tb/aurillac_vpr_tb.sv --top aurillac_vpr_tb \
	  --seed 1 --threads 4 +test=workload -vcd $@ > $(@D)/sim.log 2>&1 || { tail -20 $(@D)/sim.log; exit 1; }
	grep -q "BENCH PASS" $(@D)/sim.log

# TEST-MODE CHECKS ON THE FINAL NETLIST
# The simulator runs with its threads pinned so that runs repeat exactly.
TESTMODE_SIM := $(SIM) --threads 2
TESTMODE_NETLIST ?= $(BLOCK_DIR)/mend/final.v

.PHONY: scan_shift scan_shift_bad scan_shift_spare_bad xprop xprop_bad shift_ir shift_ir_bad testmode
scan_shift:
	SIM="$(TESTMODE_SIM)" python3 scripts/scan_shift_sim.py $(TESTMODE_NETLIST)

# A copy of the netlist whose first scan input is tied low must fail the scan
# shift simulation.
SCAN_BAD_DIR := $(BLOCK_DIR)/testmode/scan_shift_bad

scan_shift_bad:
	mkdir -p $(SCAN_BAD_DIR)
	sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(TESTMODE_NETLIST) > $(SCAN_BAD_DIR)/final.v
	! cmp -s $(TESTMODE_NETLIST) $(SCAN_BAD_DIR)/final.v
	if SIM="$(TESTMODE_SIM)" python3 scripts/scan_shift_sim.py --work $(SCAN_BAD_DIR)/work $(SCAN_BAD_DIR)/final.v \
	  > $(SCAN_BAD_DIR)/scan_shift.log 2>&1; then \
	  echo "the scan shift simulation passed a netlist with a scan input tied low"; exit 1; fi
	grep "SCAN problem\|SCAN SHIFT FAIL" $(SCAN_BAD_DIR)/scan_shift.log
	grep -q "SCAN problem: chain .* is cut" $(SCAN_BAD_DIR)/scan_shift.log

# A copy of the netlist whose spare flop spare_00_sdfhx1_0 takes the core
# clock, with its other inputs still tied, must fail the chain trace and the
# group count.
scan_shift_spare_bad:
	mkdir -p $(SCAN_BAD_DIR)
	sed '/ spare_00_sdfhx1_0 (/,/;/s/\.CLK([^)]*)/.CLK(clk)/' $(TESTMODE_NETLIST) > $(SCAN_BAD_DIR)/partly_tied.v
	if python3 scripts/scan_shift_sim.py --trace-only --work $(SCAN_BAD_DIR)/partly_tied $(SCAN_BAD_DIR)/partly_tied.v \
	  > $(SCAN_BAD_DIR)/partly_tied.log 2>&1; then \
	  echo "the chain trace passed a spare flop with a live clock and tied inputs"; exit 1; fi
	grep -q "SCAN problem: used spare flop spare_00_sdfhx1_0 has D on spare_00_tie" $(SCAN_BAD_DIR)/partly_tied.log
	if python3 scripts/group_count.py $(SCAN_BAD_DIR)/partly_tied.v > $(SCAN_BAD_DIR)/partly_tied_count.log 2>&1; then \
	  echo "the group count passed a spare flop with a live clock and tied inputs"; exit 1; fi
	grep "FAIL: used spare flop spare_00_sdfhx1_0" $(SCAN_BAD_DIR)/partly_tied_count.log

xprop:
	SIM="$(TESTMODE_SIM)" python3 scripts/xprop_sim.py --netlist $(TESTMODE_NETLIST)

# A copy of the RTL whose register-port acknowledge has lost its reset must
# fail the four-state check.
XPROP_BAD_DIR := $(BLOCK_DIR)/testmode/xprop_bad

xprop_bad:
	mkdir -p $(XPROP_BAD_DIR)
	sed '/if (rst) begin/,/end else/{/reg_ack <= 1.b0;/d}' rtl/vpr_regport.sv > $(XPROP_BAD_DIR)/vpr_regport.sv
	! cmp -s rtl/vpr_regport.sv $(XPROP_BAD_DIR)/vpr_regport.sv
	if SIM="$(TESTMODE_SIM)" python3 scripts/xprop_sim.py --work $(XPROP_BAD_DIR)/work \
	  --rtl $(filter-out rtl/vpr_regport.sv,$(RTL_FILES)) $(XPROP_BAD_DIR)/vpr_regport.sv > $(XPROP_BAD_DIR)/xprop.log 2>&1; then \
	  echo "the four-state check passed an RTL copy without the reset of reg_ack"; exit 1; fi
	grep "XPROP FAIL\|samples" $(XPROP_BAD_DIR)/xprop.log
	grep -q "XPROP reg_ack is" $(XPROP_BAD_DIR)/xprop.log

TESTMODE_LAYOUT ?= $(BLOCK_DIR)/mend/final.odb
TESTMODE_SPEF ?= $(BLOCK_DIR)/mend/final_slow.spef

TESTMODE_REPORTS ?= $(BLOCK_DIR)/reports

shift_ir:
	SHIFT_IR_LAYOUT=$(TESTMODE_LAYOUT) SHIFT_IR_SPEF=$(TESTMODE_SPEF) SHIFT_IR_REPORTS=$(TESTMODE_REPORTS)/shift_ir \
	  $(PNR) scripts/shift_ir.tcl

# The same layout fed by one bump a rail at its west end must fail the drop
# limit.
shift_ir_bad:
	if SHIFT_IR_LAYOUT=$(TESTMODE_LAYOUT) SHIFT_IR_SPEF=$(TESTMODE_SPEF) SHIFT_IR_BUMPS=tests/cases/shift_ir_one_bump.csv \
	  SHIFT_IR_REPORTS=$(BLOCK_DIR)/reports/shift_ir_bad $(PNR) scripts/shift_ir.tcl > $(BLOCK_DIR)/shift_ir_bad.log 2>&1; then \
	  echo "the shift drop check passed a layout fed by one bump a rail"; exit 1; fi
	grep "SHIFT IR" $(BLOCK_DIR)/shift_ir_bad.log
	grep -q "SHIFT IR FAIL" $(BLOCK_DIR)/shift_ir_bad.log

testmode: scan_shift scan_shift_bad scan_shift_spare_bad xprop xprop_bad shift_ir shift_ir_bad

# TOOL CHECK
# CI calls this first, so that a missing tool fails the run at once.
.PHONY: tools
tools:
	@for command in $(firstword $(SYNTH)) $(firstword $(PNR)) $(firstword $(SIM)) $(firstword $(EQUIV)); do \
	  command -v $$command > /dev/null || { echo "missing tool: $$command"; exit 1; }; \
	done
	@echo "synthesis, place-and-route, simulation and equivalence tools found"
