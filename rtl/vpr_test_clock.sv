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

  logic [1:0] phase;

  // PHASE COUNTER
  // The counter runs on the ungated clock and is left out of the chains. It
  // needs no reset because scan_en low forces it to 0, so every load starts
  // with group 0. In functional mode it never toggles.
  always_ff @(posedge clk) begin
    if (scan_en) begin
      phase <= phase + 2'd1;
    end else begin
      phase <= 2'd0;
    end
  end

  // PHASE DECODE
  always_comb begin
    shift_phase = 4'b0000;
    if (scan_en) begin
      shift_phase[phase] = 1'b1;
    end
  end

  assign scan_phase = phase;

  // REGISTER DOMAIN CLOCK
  vpr_clock_mux u_clock_mux (
    .clk0    (clk_reg),
    .clk1    (clk),
    .select  (scan_mode),
    .clk_out (clk_reg_mux)
  );

endmodule
