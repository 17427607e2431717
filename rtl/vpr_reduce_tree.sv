// Cross-lane reduction tree, accumulator and final combine.
module vpr_reduce_tree #(
  parameter int REDUCE_LANES = 8
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic [3:0]    shift_phase,
  input  logic          adv,
  input  logic [511:0]  src_data,
  input  logic          tok_valid,
  input  logic          tok_first,
  input  logic          tok_last,
  input  logic [4:0]    tok_beat,
  input  logic [2:0]    op_func,
  input  logic [1:0]    op_sew,
  input  logic [11:0]   op_vl,
  input  logic [63:0]   op_start,
  input  logic [4:0]    op_vd,
  output logic          res_valid,
  output logic [511:0]  res_data,
  output logic [63:0]   res_be,
  output logic [4:0]    res_vreg,
  output logic [1:0]    res_beat,
  output logic          res_last
);

endmodule
