// Two-flop synchronizer.
module vpr_sync #(parameter int GROUP = 0) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [3:0]  shift_phase,
  input  logic        d,
  output logic        q
);

  logic gclk;
  logic stage1;
  logic stage2;

  vpr_clock_gate #(.GROUP(GROUP)) u_gate (
    .clk         (clk),
    .enable      (1'b1),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (gclk)
  );

  // SYNCHRONIZER
  always_ff @(posedge gclk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
