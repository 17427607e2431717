module xprop_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD_NS = 1.0;
  localparam real REG_PERIOD_NS = 4.0;
  localparam int SETTLE_EDGES = 4;      // edges of the slower clock for the resets to act
  localparam int RESET_CYCLES = 8;      // further core cycles in reset, checked
  localparam int IDLE_CYCLES = 400;     // core cycles after release

  // CLOCKS AND RESETS
  // Every register and macro word starts unknown. The resets start unknown
  // too and fall at time 0, so their synchronizers see an edge.
  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n;
  logic rst_reg_n;

  always #(CLK_PERIOD_NS / 2.0) clk = !clk;
  always #(REG_PERIOD_NS / 2.0) clk_reg = !clk_reg;

  // CONTROL OUTPUTS
  logic [7:0] lane_in_ready;
  logic [7:0] lane_out_valid;
  logic [7:0] lane_out_scalar;
  logic issue_ready;
  logic issue_done_valid;
  logic reg_ack;
  logic [1:0] scan_phase;

  // DESIGN
  // Every input is idle: no valid, no request, every return port ready and
  // functional mode.
  aurillac_vpr dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .clk_reg          (clk_reg),
    .rst_reg_n        (rst_reg_n),
    .lane_in_valid    ('0),
    .lane_in_ready    (lane_in_ready),
    .lane_in_data     ('0),
    .lane_in_ew       ('0),
    .lane_out_valid   (lane_out_valid),
    .lane_out_ready   ('1),
    .lane_out_data    (),
    .lane_out_vreg    (),
    .lane_out_beat    (),
    .lane_out_be      (),
    .lane_out_scalar  (lane_out_scalar),
    .issue_valid      (1'b0),
    .issue_ready      (issue_ready),
    .issue_op         ('0),
    .issue_sew        ('0),
    .issue_lmul       ('0),
    .issue_vl         ('0),
    .issue_vd         ('0),
    .issue_scalar     ('0),
    .issue_tag        ('0),
    .issue_done_valid (issue_done_valid),
    .issue_done_tag   (),
    .reg_req          (1'b0),
    .reg_ack          (reg_ack),
    .reg_write        (1'b0),
    .reg_addr         ('0),
    .reg_wdata        ('0),
    .reg_rdata        (),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          ('0),
    .scan_out         (),
    .scan_phase       (scan_phase)
  );

  // CHECK
  // Sampled at every falling core clock edge once the resets have acted,
  // through the rest of the reset and the idle run after it. lane_out_scalar
  // is a field of the return beat, like its data, so it is checked only in
  // the lanes whose lane_out_valid is high. Its unknown samples in idle lanes
  // are counted and shown, not failed.
  bit checking = 1'b0;
  int samples = 0;
  int unknown = 0;
  int idle_scalar_unknown = 0;

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      check_output("lane_in_ready", lane_in_ready);
      check_output("lane_out_valid", lane_out_valid);
      check_output("lane_out_scalar", lane_out_scalar & lane_out_valid);
      if ($isunknown(lane_out_scalar & ~lane_out_valid)) begin
        idle_scalar_unknown++;
      end
      check_output("issue_ready", 8'(issue_ready));
      check_output("issue_done_valid", 8'(issue_done_valid));
      check_output("reg_ack", 8'(reg_ack));
      check_output("scan_phase", 8'(scan_phase));
    end
  end

  function automatic void check_output(string name, logic [7:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20) begin
        $display("XPROP %s is %b at %.1f ns", name, value, $realtime);
      end
    end
  endfunction

  // SEQUENCE
  initial begin
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (SETTLE_EDGES) @(posedge clk_reg);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD_NS / 4.0);
    rst_reg_n = 1'b1;
    rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);
    #(CLK_PERIOD_NS / 4.0);

    $display("XPROP %0d samples of the control outputs, %0d unknown", samples, unknown);
    $display("XPROP lane_out_scalar unknown in idle lanes in %0d samples (not checked)", idle_scalar_unknown);
    $display("XPROP idle state after reset: lane_in_ready %b lane_out_valid %b issue_ready %b issue_done_valid %b reg_ack %b scan_phase %b",
             lane_in_ready, lane_out_valid, issue_ready, issue_done_valid, reg_ack, scan_phase);
    if (unknown > 0 || samples == 0) begin
      $display("XPROP FAIL");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
