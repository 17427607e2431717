{
  "top": "aurillac_vpr",
  "files": [
    "build/aurillac_vpr/eco_status/src/rtl/vpr_clock_gate.sv",
    "build/aurillac_vpr/eco_status/src/rtl/vpr_clock_mux.sv",
    "build/aurillac_vpr/eco_status/src/rtl/vpr_sync.sv",
    "build/aurillac_vpr/eco_status/src/rtl/vpr_reset_sync.sv",
    "build/aurillac_vpr/eco_status/src/rtl/vpr_sram_64x64.sv",
    "build/aurillac_vpr/eco_status/src/rtl/vpr_sram_128x64.sv",
    "build/aurillac_vpr/eco_status/src/rtl/vpr_test_clock.sv",
    "build/aurillac_vpr/eco_status/src/rtl/vpr_regport.sv",
    "build/aurillac_vpr/eco_status/src/rtl/vpr_regs.sv",
    "build/aurillac_vpr/eco_status/src/rtl/vpr_mbist.sv",
    "build/aurillac_vpr/eco_status/src/rtl/vpr_ingress.sv",
    "build/aurillac_vpr/eco_status/src/rtl/vpr_scoreboard.sv",
    "build/aurillac_vpr/eco_status/src/rtl/vpr_scheduler.sv",
    "build/aurillac_vpr/eco_status/src/rtl/vpr_stage_ram.sv",
    "build/aurillac_vpr/eco_status/src/rtl/vpr_mask_scan.sv",
    "build/aurillac_vpr/eco_status/src/rtl/vpr_bank_select.sv",
    "build/aurillac_vpr/eco_status/src/rtl/vpr_index.sv",
    "build/aurillac_vpr/eco_status/src/rtl/vpr_crossbar.sv",
    "build/aurillac_vpr/eco_status/src/rtl/vpr_rotator.sv",
    "build/aurillac_vpr/eco_status/src/rtl/vpr_reduce_lane.sv",
    "build/aurillac_vpr/eco_status/src/rtl/vpr_reduce_tree.sv",
    "build/aurillac_vpr/eco_status/src/rtl/vpr_egress.sv",
    "build/aurillac_vpr/eco_status/src/rtl/aurillac_vpr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_reg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aurillac_vpr_tb",
    "files": [
      "build/aurillac_vpr/eco_status/src/tb/aurillac_vpr_tb.sv"
    ],
    "inc": [
      "build/aurillac_vpr/eco_status/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=slides",
      "+test=gathers",
      "+test=reductions",
      "+test=random",
      "+test=lazy",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=regs_bist",
      "+test=vectors",
      "+test=latency,illegal_issue",
      "+test=bist_fault +sram_stuck_bit=37"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vpr_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slide_group_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
