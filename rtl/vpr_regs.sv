// Core-side registers, access handshake and memory test control.
module vpr_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [3:0]  shift_phase,
  input  logic        req_q,
  input  logic        write_q,
  input  logic [5:0]  addr_q,
  input  logic [31:0] wdata_q,
  output logic        core_ack,
  output logic [31:0] core_rdata,
  input  logic        busy,
  input  logic [4:0]  queue_count,
  input  logic        op_done,
  input  logic        beat_done,
  output logic        issue_hold,
  output logic        serial,
  output logic        bist_pending,
  output logic        bist_start,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic [9:0]  bist_fail,
  input  logic        issue_accept,
  input  logic [3:0]  issue_op,
  input  logic [1:0]  issue_sew,
  input  logic [1:0]  issue_lmul,
  input  logic [2:0]  issue_vd
);

  localparam logic [5:0]  AddrId = 6'h00;
  localparam logic [5:0]  AddrMode = 6'h01;
  localparam logic [5:0]  AddrStatus = 6'h02;
  localparam logic [5:0]  AddrOps = 6'h03;
  localparam logic [5:0]  AddrBeats = 6'h04;
  localparam logic [5:0]  AddrBistCtrl = 6'h08;
  localparam logic [5:0]  AddrBistStatus = 6'h09;
  localparam logic [31:0] IdValue = 32'h5650_5231;

  logic        ctrl_clk;
  logic        rdata_clk;
  logic        ops_clk;
  logic        beats_clk;
  logic        req_sync;
  logic        rst_q;          // core reset, one edge late
  logic        access;
  logic        write_access;
  logic        read_access;
  logic        pending_seen;   // bist_pending has been visible for a cycle
  logic        bist_done_flag;
  logic        bist_pass_flag;
  logic [31:0] ops_count;
  logic [31:0] beats_count;
  logic [31:0] read_value;
  logic        illegal_op;
  logic        illegal_gather;
  logic        misaligned;
  logic        illegal_issue;

  // CLOCK GATES
  // These registers are kept out of group 3, which already carries the
  // register port. The control flops and the request synchronizer go with
  // the beat counter in group 1.
  vpr_clock_gate #(.GROUP(1)) u_ctrl_gate (
    .clk         (clk),
    .enable      (1'b1),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (ctrl_clk)
  );

  vpr_clock_gate #(.GROUP(2)) u_rdata_gate (
    .clk         (clk),
    .enable      (read_access),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (rdata_clk)
  );

  vpr_clock_gate #(.GROUP(0)) u_ops_gate (
    .clk         (clk),
    .enable      (rst || op_done),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (ops_clk)
  );

  vpr_clock_gate #(.GROUP(1)) u_beats_gate (
    .clk         (clk),
    .enable      (rst || beat_done),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (beats_clk)
  );

  // REQUEST SYNCHRONIZER
  // No reset here, so a request that is still high when the core leaves reset
  // is seen at once and performed.
  vpr_sync #(.GROUP(1)) u_req_sync (
    .clk         (clk),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .d           (req_q),
    .q           (req_sync)
  );

  // ACCESS HANDSHAKE
  // core_ack and core_rdata keep their values through a core reset, so an
  // access that was acknowledged before the reset is neither repeated nor
  // returned with cleared data. The reset asserts without a clk edge, so
  // access takes it from a register. The acknowledge and the read data gate
  // then see the same value at every edge.
  always_ff @(posedge ctrl_clk) begin
    rst_q <= rst;
  end

  assign access = req_sync && !core_ack && !rst_q;
  assign write_access = access && write_q;
  assign read_access = access && !write_q;

  always_ff @(posedge ctrl_clk) begin
    if (access) begin
      core_ack <= 1'b1;
    end else if (!req_sync) begin
      core_ack <= 1'b0;
    end
  end

  // READ MUX
  always_comb begin
    read_value = 32'd0;
    case (addr_q)
      AddrId: read_value = IdValue;
      AddrMode: begin
        read_value[0] = issue_hold;
        read_value[1] = serial;
      end
      AddrStatus: begin
        read_value[0] = busy;
        read_value[1] = bist_pending;
        read_value[2] = bist_running;
        read_value[3] = illegal_issue;
        read_value[12:8] = queue_count;
      end
      AddrOps: read_value = ops_count;
      AddrBeats: read_value = beats_count;
      AddrBistCtrl: read_value[0] = bist_pending || bist_running;
      AddrBistStatus: begin
        read_value[0] = bist_done_flag;
        read_value[1] = bist_pass_flag;
        read_value[25:16] = bist_fail;
      end
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge rdata_clk) begin
    core_rdata <= read_value;
  end

  // MODE
  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      issue_hold <= 1'b0;
      serial <= 1'b0;
    end else if (write_access && addr_q == AddrMode) begin
      issue_hold <= wdata_q[0];
      serial <= wdata_q[1];
    end
  end

  // MEMORY TEST CONTROL
  // The start waits one cycle after bist_pending rises, so the issue port has
  // dropped its ready before busy is judged.
  assign bist_start = bist_pending && pending_seen && !busy;

  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      bist_pending <= 1'b0;
      pending_seen <= 1'b0;
    end else begin
      if (bist_start) begin
        bist_pending <= 1'b0;
      end else if (write_access && addr_q == AddrBistCtrl && wdata_q[0] && !bist_running) begin
        bist_pending <= 1'b1;
      end
      pending_seen <= bist_pending && !bist_start;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (rst || bist_start) begin
      bist_done_flag <= 1'b0;
      bist_pass_flag <= 1'b0;
    end else if (bist_done) begin
      bist_done_flag <= 1'b1;
      bist_pass_flag <= bist_fail == 10'd0;
    end
  end

  // ILLEGAL ISSUE FLAG
  // A reduction may name any destination register, so only the other
  // operations are held to the alignment of their group.
  assign illegal_op = issue_op == 4'd7;
  assign illegal_gather = issue_op == 4'd5 && issue_sew == 2'd0 && issue_lmul == 2'd3;

  always_comb begin
    case (issue_lmul)
      2'd0: misaligned = 1'b0;
      2'd1: misaligned = issue_vd[0];
      2'd2: misaligned = issue_vd[1:0] != 2'd0;
      default: misaligned = issue_vd[2:0] != 3'd0;
    endcase
  end

  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      illegal_issue <= 1'b0;
    end else if (issue_accept && (illegal_op || illegal_gather || (misaligned && !issue_op[3]))) begin
      illegal_issue <= 1'b1;
    end
  end

  // COUNTERS
  always_ff @(posedge ops_clk) begin
    if (rst) begin
      ops_count <= 32'd0;
    end else begin
      ops_count <= ops_count + 32'd1;
    end
  end

  always_ff @(posedge beats_clk) begin
    if (rst) begin
      beats_count <= 32'd0;
    end else begin
      beats_count <= beats_count + 32'd1;
    end
  end

endmodule
