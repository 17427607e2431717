// Leaf clock gate with its scan group.
module vpr_clock_gate #(parameter int GROUP = 0) (
  input  logic        clk,
  input  logic        enable,
  input  logic        scan_en,
  input  logic [3:0]  shift_phase,
  output logic        gclk
);

  logic gate_enable;

  assign gate_enable = scan_en ? shift_phase[GROUP] : enable;

  // ICG CELL
  // The test pin stays low because the cell latches ENA | SE, and a high SE
  // would pass every test clock edge to all four groups.
  if (GROUP == 0) begin : group0
    ICGx1_ASAP7_75t_R u_icg (
      .GCLK (gclk),
      .ENA  (gate_enable),
      .SE   (1'b0),
      .CLK  (clk)
    );
  end else if (GROUP == 1) begin : group1
    ICGx1_ASAP7_75t_R u_icg (
      .GCLK (gclk),
      .ENA  (gate_enable),
      .SE   (1'b0),
      .CLK  (clk)
    );
  end else if (GROUP == 2) begin : group2
    ICGx1_ASAP7_75t_R u_icg (
      .GCLK (gclk),
      .ENA  (gate_enable),
      .SE   (1'b0),
      .CLK  (clk)
    );
  end else begin : group3
    ICGx1_ASAP7_75t_R u_icg (
      .GCLK (gclk),
      .ENA  (gate_enable),
      .SE   (1'b0),
      .CLK  (clk)
    );
  end

endmodule
