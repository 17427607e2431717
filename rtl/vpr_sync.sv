// Two-flop synchronizer.
module vpr_sync #(parameter int GROUP = 0) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [3:0]  shift_phase,
  input  logic        d,
  output logic        q
);

endmodule
