// March C- controller for the ten macros.
module vpr_mbist (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [3:0]  shift_phase,
  input  logic        start,
  output logic        running,
  output logic        done,
  output logic        bist_active,
  output logic        bist_rd_en_s,
  output logic        bist_wr_en_s,
  output logic        bist_rd_en_l,
  output logic        bist_wr_en_l,
  output logic [6:0]  bist_addr,
  output logic        bist_wdata,
  output logic        bist_cmp_s,
  output logic        bist_cmp_l,
  output logic        bist_expect,
  output logic        bist_clear
);

endmodule
