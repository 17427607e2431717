// Clock mux cell wrapper.
module vpr_clock_mux (
  input  logic        clk0,
  input  logic        clk1,
  input  logic        select,
  output logic        clk_out
);

  logic select_n;

  // MUX CELLS
  // The kit has no clock mux, so an AND-OR cell stands in. The select is static
  // within a mode, so the cell needs no glitch protection.
  INVx1_ASAP7_75t_R u_select_inv (
    .Y (select_n),
    .A (select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .Y  (clk_out),
    .A1 (clk1),
    .A2 (select),
    .B1 (clk0),
    .B2 (select_n)
  );

endmodule
