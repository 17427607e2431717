// Leaf clock gate with its scan group.
module vpr_clock_gate #(parameter int GROUP = 0) (
  input  logic        clk,
  input  logic        enable,
  input  logic        scan_en,
  input  logic [3:0]  shift_phase,
  output logic        gclk
);

endmodule
