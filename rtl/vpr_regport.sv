// Register port handshake in the register clock domain.
module vpr_regport (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [3:0]  shift_phase,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        req_q,
  output logic        write_q,
  output logic [5:0]  addr_q,
  output logic [31:0] wdata_q,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  logic ctrl_clk;
  logic capture_clk;
  logic rdata_clk;
  logic ack_sync;
  logic ack_armed;   // acknowledge seen low since the last access
  logic ack_rise;

  // CLOCK GATES
  vpr_clock_gate #(.GROUP(3)) u_ctrl_gate (
    .clk         (clk),
    .enable      (1'b1),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (ctrl_clk)
  );

  vpr_clock_gate #(.GROUP(3)) u_capture_gate (
    .clk         (clk),
    .enable      (!req_q),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (capture_clk)
  );

  vpr_clock_gate #(.GROUP(3)) u_rdata_gate (
    .clk         (clk),
    .enable      (ack_rise),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (rdata_clk)
  );

  // REQUEST
  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  // Command fields load while req_q is low, including the edge where it rises,
  // so they are stable for the whole time the core can see the request.
  always_ff @(posedge capture_clk) begin
    write_q <= reg_write;
    addr_q <= reg_addr;
    wdata_q <= reg_wdata;
  end

  // ACKNOWLEDGE
  vpr_sync #(.GROUP(3)) u_ack_sync (
    .clk         (clk),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .d           (core_ack),
    .q           (ack_sync)
  );

  // After a reset of this domain the core can still hold the acknowledge of
  // the dropped request. It must be seen low before a new one counts.
  assign ack_rise = req_q && ack_sync && ack_armed && !reg_ack;

  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      ack_armed <= 1'b0;
      reg_ack <= 1'b0;
    end else if (ack_rise) begin
      ack_armed <= 1'b0;
      reg_ack <= 1'b1;
    end else if (!ack_sync) begin
      ack_armed <= 1'b1;
      reg_ack <= 1'b0;
    end
  end

  // READ DATA
  // core_rdata is held by the core while its acknowledge is high.
  always_ff @(posedge rdata_clk) begin
    reg_rdata <= core_rdata;
  end

endmodule
