// Lane return buffer and return port.
module vpr_egress #(
  parameter int LANE = 0
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic [3:0]    shift_phase,
  input  logic          adv,

  // RESULT BEAT
  input  logic          res_valid,
  input  logic [63:0]   res_data,
  input  logic [7:0]    res_be,
  input  logic [4:0]    res_vreg,
  input  logic [1:0]    res_beat,
  input  logic          res_scalar,
  input  logic          res_last,

  // LANE PORT
  output logic          out_valid,
  input  logic          out_ready,
  output logic [63:0]   out_data,
  output logic [4:0]    out_vreg,
  output logic [1:0]    out_beat,
  output logic [7:0]    out_be,
  output logic          out_scalar,

  // STATUS
  output logic          near_full,
  output logic          last_taken
);

  localparam int GROUP = LANE / 2;
  localparam int WIDTH = 81;

  // Three entries, entry 0 drives the port. The pipeline stops two edges
  // after entry 1 fills, so at most one more beat arrives after that.
  logic             valid0;
  logic             valid1;
  logic             valid2;
  logic [WIDTH-1:0] entry0;
  logic [WIDTH-1:0] entry1;
  logic [WIDTH-1:0] entry2;
  logic [WIDTH-1:0] incoming;
  logic             push;
  logic             pop;
  logic             shift0;
  logic             shift1;
  logic             keep0;
  logic             keep1;
  logic             keep2;
  logic             put0;
  logic             put1;
  logic             put2;

  assign incoming = {res_last, res_scalar, res_beat, res_vreg, res_be, res_data};
  assign push = adv && res_valid;
  assign pop = valid0 && out_ready;

  // SLOT SELECTION
  assign keep0 = pop ? valid1 : valid0;
  assign keep1 = pop ? valid2 : valid1;
  assign keep2 = pop ? 1'b0 : valid2;
  assign put0 = push && !keep0;
  assign put1 = push && keep0 && !keep1;
  assign put2 = push && keep1;
  assign shift0 = pop && valid1;
  assign shift1 = pop && valid2;

  // VALID BITS
  logic ctrl_gclk;

  vpr_clock_gate #(.GROUP(GROUP)) u_ctrl_gate (
    .clk         (clk),
    .enable      (push || pop || rst),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (ctrl_gclk)
  );

  always_ff @(posedge ctrl_gclk) begin
    if (rst) begin
      valid0 <= 1'b0;
      valid1 <= 1'b0;
      valid2 <= 1'b0;
    end else begin
      valid0 <= keep0 || put0;
      valid1 <= keep1 || put1;
      valid2 <= keep2 || put2;
    end
  end

  // ENTRIES
  logic gclk0;
  logic gclk1;
  logic gclk2;

  // Entry 0 drives the port, so it is cleared in reset to keep the port's
  // data known while valid is low.
  vpr_clock_gate #(.GROUP(GROUP)) u_gate0 (
    .clk         (clk),
    .enable      (shift0 || put0 || rst),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (gclk0)
  );

  always_ff @(posedge gclk0) begin
    if (rst) begin
      entry0 <= '0;
    end else begin
      entry0 <= shift0 ? entry1 : incoming;
    end
  end

  vpr_clock_gate #(.GROUP(GROUP)) u_gate1 (
    .clk         (clk),
    .enable      (shift1 || put1),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (gclk1)
  );

  always_ff @(posedge gclk1) begin
    entry1 <= shift1 ? entry2 : incoming;
  end

  vpr_clock_gate #(.GROUP(GROUP)) u_gate2 (
    .clk         (clk),
    .enable      (put2),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (gclk2)
  );

  always_ff @(posedge gclk2) begin
    entry2 <= incoming;
  end

  // PORT
  assign out_valid = valid0;
  assign out_data = entry0[63:0];
  assign out_be = entry0[71:64];
  assign out_vreg = entry0[76:72];
  assign out_beat = entry0[78:77];
  assign out_scalar = entry0[79];
  assign near_full = valid1;
  assign last_taken = pop && entry0[80];

  // ASSERTIONS
  a_no_loss: assert property (@(posedge clk) disable iff (rst)
    push |-> !(valid2 && !pop));

  a_contiguous: assert property (@(posedge clk) disable iff (rst)
    (!valid1 || valid0) && (!valid2 || valid1));

endmodule
