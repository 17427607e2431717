rtl/vpr_clock_gate.sv
rtl/vpr_sram_128x64.sv
rtl/sim/fakeregfile_128x64.v
rtl/vpr_mask_scan.sv
rtl/vpr_bank_select.sv
rtl/vpr_index.sv
rtl/vpr_crossbar.sv
tb/unit/vpr_gather_tb.sv
