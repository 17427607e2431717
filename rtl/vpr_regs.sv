// Core-side registers, access handshake and memory test control.
module vpr_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [3:0]  shift_phase,
  input  logic        req_q,
  input  logic        write_q,
  input  logic [5:0]  addr_q,
  input  logic [31:0] wdata_q,
  output logic        core_ack,
  output logic [31:0] core_rdata,
  input  logic        busy,
  input  logic [4:0]  queue_count,
  input  logic        op_done,
  input  logic        beat_done,
  output logic        issue_hold,
  output logic        bist_pending,
  output logic        bist_start,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic [9:0]  bist_fail
);

endmodule
