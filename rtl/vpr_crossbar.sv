// Eight-bank element select and result assembly for gathers and compress.
module vpr_crossbar (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic [3:0]    shift_phase,
  input  logic          adv,
  input  logic [511:0]  src_data,
  input  logic [255:0]  xb_cmd,
  output logic          res_valid,
  output logic [511:0]  res_data,
  output logic [63:0]   res_be,
  output logic [4:0]    res_vreg,
  output logic [1:0]    res_beat,
  output logic          res_last
);

endmodule
