// Reset synchronizer with scan bypass.
module vpr_reset_sync (
  input  logic        clk,
  input  logic        rst_n_in,
  input  logic        scan_mode,
  output logic        rst
);

endmodule
