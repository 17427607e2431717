`timescale 1ns/1ps
module vpr_regs_tb;

  logic        clk;
  logic        clk_reg;
  logic        rst_n;
  logic        rst_reg_n;
  logic        rst;
  logic        rst_reg;
  logic        reg_req;
  logic        reg_write;
  logic [5:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        req_q;
  logic        write_q;
  logic [5:0]  addr_q;
  logic [31:0] wdata_q;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        busy;
  logic [4:0]  queue_count;
  logic        op_done;
  logic        beat_done;
  logic        issue_hold;
  logic        serial;
  logic        bist_pending;
  logic        bist_start;
  logic        bist_running;
  logic        bist_done;
  logic [9:0]  bist_fail;
  int          accesses;
  int          starts;
  int          errors;

  localparam logic [31:0] IdValue = 32'h5650_5231;

  // DESIGN
  vpr_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (1'b0),
    .rst       (rst)
  );

  vpr_reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_n_in  (rst_reg_n),
    .scan_mode (1'b0),
    .rst       (rst_reg)
  );

  vpr_regport u_regport (
    .clk         (clk_reg),
    .rst         (rst_reg),
    .scan_en     (1'b0),
    .shift_phase (4'b0000),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .req_q       (req_q),
    .write_q     (write_q),
    .addr_q      (addr_q),
    .wdata_q     (wdata_q),
    .core_ack    (core_ack),
    .core_rdata  (core_rdata)
  );

  vpr_regs u_regs (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .shift_phase  (4'b0000),
    .req_q        (req_q),
    .write_q      (write_q),
    .addr_q       (addr_q),
    .wdata_q      (wdata_q),
    .core_ack     (core_ack),
    .core_rdata   (core_rdata),
    .busy         (busy),
    .queue_count  (queue_count),
    .op_done      (op_done),
    .beat_done    (beat_done),
    .issue_hold   (issue_hold),
    .serial       (serial),
    .bist_pending (bist_pending),
    .bist_start   (bist_start),
    .bist_running (bist_running),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  // CLOCKS
  real core_half_period = 0.5;

  initial begin
    clk = 1'b0;
    forever #(core_half_period) clk = !clk;
  end

  initial begin
    clk_reg = 1'b0;
    #0.3;
    forever #2.0 clk_reg = !clk_reg;
  end

  // Every rising core_ack is one performed access.
  always @(posedge core_ack) begin
    accesses++;
  end

  // The start must wait until bist_pending has been visible for a cycle.
  int pending_edges;
  bit monitor_on;

  always @(posedge clk) begin
    if (monitor_on && bist_start) begin
      starts++;
      if (pending_edges < 1) begin
        errors++;
        $display("ERROR at %0t: memory test started in the first cycle of bist_pending", $time);
      end
    end
    pending_edges = bist_pending ? pending_edges + 1 : 0;
  end

  initial begin
    #200000;
    $error("FAIL vpr_regs_tb: watchdog");
    $finish;
  end

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  task automatic wait_ack(input logic level);
    int cycles;
    cycles = 0;
    while (reg_ack !== level && cycles < 200) begin
      @(negedge clk_reg);
      cycles++;
    end
    check(reg_ack === level, $sformatf("reg_ack did not reach %0d", level));
  endtask

  task automatic start_request(input logic write, input logic [5:0] address, input logic [31:0] data);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
  endtask

  task automatic finish_request();
    reg_req = 1'b0;
    reg_write = $urandom;
    reg_addr = $urandom;
    reg_wdata = $urandom;
    wait_ack(1'b0);
  endtask

  task automatic write_reg(input logic [5:0] address, input logic [31:0] data);
    @(negedge clk_reg);
    start_request(1'b1, address, data);
    wait_ack(1'b1);
    finish_request();
  endtask

  task automatic read_reg(input logic [5:0] address, output logic [31:0] data);
    @(negedge clk_reg);
    start_request(1'b0, address, 32'd0);
    wait_ack(1'b1);
    data = reg_rdata;
    finish_request();
  endtask

  task automatic expect_reg(input logic [5:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    int          count_before;
    count_before = accesses;
    read_reg(address, data);
    check(data === value, $sformatf("%s read %h, expected %h", name, data, value));
    check(accesses == count_before + 1, $sformatf("%s read performed %0d times", name, accesses - count_before));
  endtask

  task automatic pulse(ref logic signal, input int count);
    repeat (count) begin
      @(negedge clk);
      signal = 1'b1;
      @(negedge clk);
      signal = 1'b0;
    end
  endtask

  task automatic wait_core_ack();
    int cycles;
    cycles = 0;
    while (core_ack !== 1'b1 && cycles < 100) begin
      @(negedge clk);
      cycles++;
    end
    check(core_ack === 1'b1, "core did not acknowledge");
  endtask

  // STIMULUS
  initial begin
    logic [31:0] data;
    int          count_before;
    errors = 0;
    accesses = 0;
    starts = 0;
    pending_edges = 0;
    monitor_on = 1'b0;
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    busy = 1'b0;
    queue_count = 5'd0;
    op_done = 1'b0;
    beat_done = 1'b0;
    bist_running = 1'b0;
    bist_done = 1'b0;
    bist_fail = 10'd0;
    repeat (4) @(negedge clk_reg);
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (4) @(negedge clk_reg);
    accesses = 0;
    monitor_on = 1'b1;
    check(reg_ack === 1'b0 && core_ack === 1'b0, "acknowledge not low after reset");
    check(issue_hold === 1'b0 && serial === 1'b0 && bist_pending === 1'b0 && bist_start === 1'b0, "control outputs not cleared by reset");

    // Register map
    expect_reg(6'h00, IdValue, "ID");
    expect_reg(6'h01, 32'd0, "MODE");
    write_reg(6'h01, 32'hffff_ffff);
    check(issue_hold === 1'b1, "MODE write did not set issue_hold");
    check(serial === 1'b1, "MODE write did not set serial");
    expect_reg(6'h01, 32'd3, "MODE");
    write_reg(6'h00, 32'd0);
    check(issue_hold === 1'b1 && serial === 1'b1, "write to ID changed MODE");
    expect_reg(6'h00, IdValue, "ID after a write");
    write_reg(6'h3f, 32'hffff_fffc);
    check(issue_hold === 1'b1 && serial === 1'b1, "write to an unlisted address changed MODE");
    expect_reg(6'h3f, 32'd0, "unlisted address");
    expect_reg(6'h05, 32'd0, "unlisted address");
    expect_reg(6'h01, 32'd3, "MODE after writes elsewhere");

    // Serial mode bit, apart from issue_hold
    write_reg(6'h01, 32'hffff_fffe);
    check(issue_hold === 1'b0 && serial === 1'b1, "clearing issue_hold changed serial");
    expect_reg(6'h01, 32'd2, "MODE with serial alone");
    write_reg(6'h01, 32'd0);
    check(issue_hold === 1'b0 && serial === 1'b0, "serial not cleared with issue_hold low");
    expect_reg(6'h01, 32'd0, "MODE after a write of 0");
    write_reg(6'h01, 32'd2);
    check(issue_hold === 1'b0 && serial === 1'b1, "serial not set with issue_hold low");
    write_reg(6'h01, 32'd3);
    check(issue_hold === 1'b1 && serial === 1'b1, "setting issue_hold changed serial");
    write_reg(6'h01, 32'd1);
    check(issue_hold === 1'b1 && serial === 1'b0, "serial not cleared with issue_hold high");
    expect_reg(6'h01, 32'd1, "MODE with issue_hold alone");
    write_reg(6'h01, 32'd3);
    check(issue_hold === 1'b1 && serial === 1'b1, "serial not set with issue_hold high");

    busy = 1'b1;
    queue_count = 5'd13;
    expect_reg(6'h02, 32'h0000_0d01, "STATUS");
    busy = 1'b0;
    queue_count = 5'd0;

    pulse(op_done, 5);
    pulse(beat_done, 9);
    expect_reg(6'h03, 32'd5, "OPS");
    expect_reg(6'h04, 32'd9, "BEATS");

    // Memory test request waits for idle, then starts once
    busy = 1'b1;
    write_reg(6'h08, 32'd1);
    check(bist_pending === 1'b1, "BIST_CTRL write did not set pending");
    expect_reg(6'h08, 32'd1, "BIST_CTRL while pending");
    expect_reg(6'h02, 32'h0000_0003, "STATUS while pending");
    check(starts == 0, "memory test started while busy");
    @(negedge clk);
    busy = 1'b0;
    repeat (3) @(negedge clk);
    check(starts == 1, $sformatf("memory test started %0d times", starts));
    check(bist_pending === 1'b0, "pending not cleared at start");
    bist_running = 1'b1;
    write_reg(6'h08, 32'd1);
    check(bist_pending === 1'b0, "request during a test was not ignored");
    expect_reg(6'h08, 32'd1, "BIST_CTRL while running");
    expect_reg(6'h09, 32'd0, "BIST_STATUS while running");
    @(negedge clk);
    bist_fail = 10'b10_0000_0100;
    bist_done = 1'b1;
    @(negedge clk);
    bist_done = 1'b0;
    bist_running = 1'b0;
    expect_reg(6'h09, 32'h0204_0001, "BIST_STATUS after a failing test");
    expect_reg(6'h08, 32'd0, "BIST_CTRL after the test");

    write_reg(6'h08, 32'd1);
    repeat (3) @(negedge clk);
    check(starts == 2, "second memory test did not start");
    bist_running = 1'b1;
    bist_fail = 10'd0;
    expect_reg(6'h09, 32'd0, "BIST_STATUS not cleared at start");
    repeat (5) @(negedge clk);
    bist_done = 1'b1;
    @(negedge clk);
    bist_done = 1'b0;
    bist_running = 1'b0;
    expect_reg(6'h09, 32'h0000_0003, "BIST_STATUS after a passing test");
    check(serial === 1'b1, "serial did not keep its value through memory tests");

    // Core reset during an acknowledged read: not repeated, data held
    pulse(op_done, 3);
    expect_reg(6'h03, 32'd8, "OPS");
    count_before = accesses;
    @(negedge clk_reg);
    start_request(1'b0, 6'h03, 32'd0);
    wait_core_ack();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    wait_ack(1'b1);
    check(reg_rdata === 32'd8, $sformatf("read across a core reset returned %h", reg_rdata));
    finish_request();
    check(accesses == count_before + 1, $sformatf("acknowledged read performed %0d times", accesses - count_before));
    check(issue_hold === 1'b0, "core reset did not clear MODE");
    check(serial === 1'b0, "core reset did not clear serial");
    expect_reg(6'h01, 32'd0, "MODE after a core reset");
    expect_reg(6'h03, 32'd0, "OPS after a core reset");

    // Request held through a core reset is performed once when it ends
    count_before = accesses;
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk_reg);
    start_request(1'b1, 6'h01, 32'd1);
    repeat (10) @(negedge clk_reg);
    check(reg_ack === 1'b0 && accesses == count_before, "access performed while the core was in reset");
    @(negedge clk);
    rst_n = 1'b1;
    wait_ack(1'b1);
    check(issue_hold === 1'b1, "write after a core reset lost");
    finish_request();
    check(accesses == count_before + 1, $sformatf("write after a core reset performed %0d times", accesses - count_before));

    // Access offered in the first cycle after a core reset ends
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    count_before = accesses;
    @(negedge clk_reg);
    start_request(1'b0, 6'h00, 32'd0);
    wait_ack(1'b1);
    check(reg_rdata === IdValue, "read in the first cycle after a core reset");
    finish_request();
    check(accesses == count_before + 1, "first access after a core reset not performed once");

    // Register reset after the core acknowledged a write
    count_before = accesses;
    @(negedge clk_reg);
    start_request(1'b1, 6'h01, 32'd0);
    wait_core_ack();
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    @(negedge clk_reg);
    check(reg_ack === 1'b0, "reg_ack not low at the first edge of a register reset");
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    start_request(1'b0, 6'h01, 32'd0);
    wait_ack(1'b1);
    check(reg_rdata === 32'd0, "read after a register reset saw the wrong MODE");
    finish_request();
    check(accesses == count_before + 2, $sformatf("write and read across a register reset gave %0d accesses", accesses - count_before));

    // Register reset before the core saw the request
    count_before = accesses;
    @(negedge clk_reg);
    start_request(1'b1, 6'h01, 32'd1);
    rst_reg_n = 1'b0;
    @(negedge clk_reg);
    reg_req = 1'b0;
    repeat (2) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    repeat (20) @(negedge clk_reg);
    check(accesses == count_before, "request dropped by a register reset was performed");
    check(core_ack === 1'b0, "core left its acknowledge high");
    expect_reg(6'h01, 32'd0, "MODE after a dropped write");

    // Register reset during a read, then a new read in the first cycle
    count_before = accesses;
    @(negedge clk_reg);
    start_request(1'b0, 6'h00, 32'd0);
    wait_ack(1'b1);
    rst_reg_n = 1'b0;
    @(negedge clk_reg);
    check(reg_ack === 1'b0, "reg_ack not dropped by a register reset");
    rst_reg_n = 1'b1;
    start_request(1'b0, 6'h03, 32'd0);
    wait_ack(1'b1);
    check(reg_rdata === 32'd0, "read after a register reset returned stale data");
    finish_request();
    check(accesses == count_before + 2, $sformatf("two reads across a register reset gave %0d accesses", accesses - count_before));

    // Register reset with both clocks at one rate, as in capture. The core's
    // acknowledge of the dropped read is still in the synchronizer when the
    // next request arrives, and must not answer it.
    core_half_period = 2.0;
    expect_reg(6'h01, 32'd0, "MODE at equal clock rates");
    write_reg(6'h01, 32'd3);
    count_before = accesses;
    @(negedge clk_reg);
    start_request(1'b0, 6'h00, 32'd0);
    wait_ack(1'b1);
    rst_reg_n = 1'b0;
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    start_request(1'b0, 6'h01, 32'd0);
    wait_ack(1'b1);
    check(reg_rdata === 32'd3, $sformatf("read after a register reset returned %h from the dropped read", reg_rdata));
    finish_request();
    check(accesses == count_before + 2, $sformatf("reads across a register reset at equal rates gave %0d accesses", accesses - count_before));
    core_half_period = 0.5;

    if (errors == 0) begin
      $display("PASS vpr_regs_tb");
    end else begin
      $error("FAIL vpr_regs_tb with %0d errors", errors);
    end
    $finish;
  end

endmodule
