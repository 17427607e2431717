// Register port handshake in the register clock domain.
module vpr_regport (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [3:0]  shift_phase,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        req_q,
  output logic        write_q,
  output logic [5:0]  addr_q,
  output logic [31:0] wdata_q,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

endmodule
