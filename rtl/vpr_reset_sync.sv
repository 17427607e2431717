// Reset synchronizer with scan bypass.
module vpr_reset_sync (
  input  logic        clk,
  input  logic        rst_n_in,
  input  logic        scan_mode,
  output logic        rst
);

  logic stage1;
  logic stage2;

  // SYNCHRONIZER
  // Both flops sit on the ungated clock and stay out of the chains, since the
  // kit has no scan flop with an asynchronous reset.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // SCAN BYPASS
  assign rst = scan_mode ? !rst_n_in : !stage2;

endmodule
