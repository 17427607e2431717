// Vector permute and reduction unit between the eight lanes and the issue stage.
module aurillac_vpr #(
  parameter int REDUCE_LANES = 8
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          clk_reg,
  input  logic          rst_reg_n,

  // LANE SOURCES
  input  logic [7:0]    lane_in_valid,
  output logic [7:0]    lane_in_ready,
  input  logic [511:0]  lane_in_data,
  input  logic [39:0]   lane_in_vreg,
  input  logic [15:0]   lane_in_beat,
  input  logic [15:0]   lane_in_ew,
  input  logic [7:0]    lane_in_index,

  // LANE RETURNS
  output logic [7:0]    lane_out_valid,
  input  logic [7:0]    lane_out_ready,
  output logic [511:0]  lane_out_data,
  output logic [39:0]   lane_out_vreg,
  output logic [15:0]   lane_out_beat,
  output logic [63:0]   lane_out_be,
  output logic [7:0]    lane_out_scalar,

  // ISSUE
  input  logic          issue_valid,
  output logic          issue_ready,
  input  logic [3:0]    issue_op,
  input  logic [1:0]    issue_sew,
  input  logic [1:0]    issue_lmul,
  input  logic [11:0]   issue_vl,
  input  logic [4:0]    issue_vd,
  input  logic [4:0]    issue_vs1,
  input  logic [4:0]    issue_vs2,
  input  logic [63:0]   issue_scalar,
  input  logic [5:0]    issue_tag,
  output logic          issue_done_valid,
  output logic [5:0]    issue_done_tag,

  // REGISTER PORT
  input  logic          reg_req,
  output logic          reg_ack,
  input  logic          reg_write,
  input  logic [5:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic [31:0]   reg_rdata,

  // SCAN
  input  logic          scan_mode,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,
  output logic [1:0]    scan_phase
);

endmodule
