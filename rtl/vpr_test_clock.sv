// Shift phase counter and register-domain clock mux.
module vpr_test_clock (
  input  logic        clk,
  input  logic        clk_reg,
  input  logic        scan_mode,
  input  logic        scan_en,
  output logic [3:0]  shift_phase,
  output logic [1:0]  scan_phase,
  output logic        clk_reg_mux
);

endmodule
