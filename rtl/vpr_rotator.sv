// Byte rotator and beat merge for slides.
module vpr_rotator (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic [3:0]    shift_phase,
  input  logic          adv,
  input  logic [511:0]  src_data,
  input  logic          tok_valid,
  input  logic          tok_first,
  input  logic          tok_load,
  input  logic          tok_emit,
  input  logic          tok_cur_zero,
  input  logic          tok_last,
  input  logic [4:0]    tok_beat,
  input  logic [1:0]    op_kind,
  input  logic [1:0]    op_sew,
  input  logic [1:0]    op_lmul,
  input  logic [11:0]   op_vl,
  input  logic [11:0]   op_off,
  input  logic [63:0]   op_scalar,
  input  logic [4:0]    op_vd,
  output logic          res_valid,
  output logic [511:0]  res_data,
  output logic [63:0]   res_be,
  output logic [4:0]    res_vreg,
  output logic [1:0]    res_beat,
  output logic          res_last
);

endmodule
