// Index collector, index memories and gather read commands.
module vpr_index (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic [3:0]    shift_phase,
  input  logic          adv,

  // INGRESS
  input  logic [7:0]    ix_valid,
  input  logic [1023:0] ix_word,
  input  logic [7:0]    ix_mask,
  input  logic [15:0]   ix_ew,
  input  logic [39:0]   ix_pos,
  output logic          ix_take,

  // INDEX LOAD
  input  logic          ix_next_valid,
  input  logic [3:0]    ix_next_ptr,
  input  logic [3:0]    ix_next_op,
  input  logic [1:0]    ix_next_sew,
  input  logic [1:0]    ix_next_lmul,
  input  logic [11:0]   ix_next_vl,
  input  logic          ix_next_half,
  input  logic [4:0]    ix_next_vd,
  output logic          ix_accept,
  output logic          ix_loaded,
  output logic [3:0]    ix_loaded_ptr,

  // READ PORT
  input  logic          gx_start,
  input  logic [3:0]    gx_ptr,
  input  logic [3:0]    gx_slot_base,
  output logic [7:0]    gx_rd_valid,
  output logic [47:0]   gx_rd_addr,
  output logic          gx_last,

  // TO CROSSBAR, defined by the gather path
  output logic [255:0]  xb_cmd,

  // MEMORY TEST
  input  logic          bist_active,
  input  logic          bist_rd_en,
  input  logic          bist_wr_en,
  input  logic [6:0]    bist_addr,
  input  logic          bist_wdata,
  input  logic          bist_cmp,
  input  logic          bist_expect,
  input  logic          bist_clear,
  output logic [1:0]    bist_fail
);

endmodule
