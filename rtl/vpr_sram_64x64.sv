// Staging macro wrapper with its clock gate and BIST compare.
module vpr_sram_64x64 #(parameter int GROUP = 0) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [3:0]  shift_phase,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        bist_active,
  input  logic        bist_rd_en,
  input  logic        bist_wr_en,
  input  logic [5:0]  bist_addr,
  input  logic        bist_wdata,
  input  logic        bist_cmp,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

endmodule
