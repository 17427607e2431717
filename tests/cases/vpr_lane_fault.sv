// The unit behind a faulty lane 7 source port or issue port, for showing that the bench's checks fail.
module vpr_lane_fault (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,
  input  logic [7:0]   lane_in_valid,
  output logic [7:0]   lane_in_ready,
  input  logic [511:0] lane_in_data,
  input  logic [15:0]  lane_in_ew,
  output logic [7:0]   lane_out_valid,
  input  logic [7:0]   lane_out_ready,
  output logic [511:0] lane_out_data,
  output logic [39:0]  lane_out_vreg,
  output logic [15:0]  lane_out_beat,
  output logic [63:0]  lane_out_be,
  output logic [7:0]   lane_out_scalar,
  input  logic         issue_valid,
  output logic         issue_ready,
  input  logic [3:0]   issue_op,
  input  logic [1:0]   issue_sew,
  input  logic [1:0]   issue_lmul,
  input  logic [11:0]  issue_vl,
  input  logic [4:0]   issue_vd,
  input  logic [63:0]  issue_scalar,
  input  logic [5:0]   issue_tag,
  output logic         issue_done_valid,
  output logic [5:0]   issue_done_tag,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  output logic [1:0]   scan_phase
);

  // FAULT SELECTION
  // +fault=late_accept: lane 7 reports each accepted beat 24 cycles after the
  // unit has taken it.
  // +fault=early_accept: lane 7 takes each beat into a buffer at once, ahead
  // of the unit and of the operation's issue.
  // +fault=slow_issue: the issue port stays closed for eight cycles after
  // each core reset of three cycles.
  localparam int LAG = 24;
  string fault = "none";
  bit late_accept;
  bit early_accept;
  bit slow_issue;

  initial begin
    void'($value$plusargs("fault=%s", fault));
    late_accept = fault == "late_accept";
    early_accept = fault == "early_accept";
    slow_issue = fault == "slow_issue";
  end

  logic [7:0] unit_in_valid;
  logic [7:0] unit_in_ready;
  logic [511:0] unit_in_data;
  logic [15:0] unit_in_ew;
  logic unit_issue_valid;
  logic unit_issue_ready;

  // CYCLES SINCE RESET
  int since_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      since_reset <= 0;
    else if (since_reset < 16)
      since_reset <= since_reset + 1;
  end

  // LATE ACCEPT
  logic pending;
  int pending_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_cycles <= 0;
    end
    else if (!pending && lane_in_valid[7] && unit_in_valid[7] && unit_in_ready[7]) begin
      pending <= 1'b1;
      pending_cycles <= 0;
    end
    else if (pending && pending_cycles == LAG) begin
      pending <= 1'b0;
    end
    else if (pending) begin
      pending_cycles <= pending_cycles + 1;
    end
  end

  // EARLY ACCEPT
  logic buffered;
  logic [63:0] buffered_data;
  logic [1:0] buffered_ew;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffered <= 1'b0;
    end
    else if (buffered && unit_in_ready[7]) begin
      buffered <= 1'b0;
    end
    else if (!buffered && lane_in_valid[7] && since_reset >= 4) begin
      buffered <= 1'b1;
      buffered_data <= lane_in_data[511:448];
      buffered_ew <= lane_in_ew[15:14];
    end
  end

  // LANE 7 SOURCE PORT
  always_comb begin
    unit_in_valid = lane_in_valid;
    unit_in_data = lane_in_data;
    unit_in_ew = lane_in_ew;
    lane_in_ready = unit_in_ready;
    if (late_accept) begin
      unit_in_valid[7] = lane_in_valid[7] && !pending;
      lane_in_ready[7] = pending && pending_cycles == LAG;
    end
    if (early_accept) begin
      unit_in_valid[7] = buffered;
      unit_in_data[511:448] = buffered_data;
      unit_in_ew[15:14] = buffered_ew;
      lane_in_ready[7] = !buffered && since_reset >= 4;
    end
  end

  // ISSUE PORT
  int reset_length;
  int last_reset_length;
  logic issue_closed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_length <= reset_length + 1;
    end
    else if (reset_length != 0) begin
      last_reset_length <= reset_length;
      reset_length <= 0;
    end
  end

  assign issue_closed = slow_issue && last_reset_length == 3 && since_reset < 8;
  assign unit_issue_valid = issue_valid && !issue_closed;
  assign issue_ready = unit_issue_ready && !issue_closed;

  aurillac_vpr unit (
    .clk              (clk),
    .rst_n            (rst_n),
    .clk_reg          (clk_reg),
    .rst_reg_n        (rst_reg_n),
    .lane_in_valid    (unit_in_valid),
    .lane_in_ready    (unit_in_ready),
    .lane_in_data     (unit_in_data),
    .lane_in_ew       (unit_in_ew),
    .lane_out_valid   (lane_out_valid),
    .lane_out_ready   (lane_out_ready),
    .lane_out_data    (lane_out_data),
    .lane_out_vreg    (lane_out_vreg),
    .lane_out_beat    (lane_out_beat),
    .lane_out_be      (lane_out_be),
    .lane_out_scalar  (lane_out_scalar),
    .issue_valid      (unit_issue_valid),
    .issue_ready      (unit_issue_ready),
    .issue_op         (issue_op),
    .issue_sew        (issue_sew),
    .issue_lmul       (issue_lmul),
    .issue_vl         (issue_vl),
    .issue_vd         (issue_vd),
    .issue_scalar     (issue_scalar),
    .issue_tag        (issue_tag),
    .issue_done_valid (issue_done_valid),
    .issue_done_tag   (issue_done_tag),
    .reg_req          (reg_req),
    .reg_ack          (reg_ack),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .scan_phase       (scan_phase)
  );

endmodule
