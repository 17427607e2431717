`timescale 1ns/1ps
module vpr_mbist_tb;

  // A run with the faulty model copy names the failing macro in STUCK: 0 to 7
  // for the staging macros, 8 and 9 for the index macros.
`ifdef STUCK
  localparam int StuckMacro = `STUCK;
`else
  localparam int StuckMacro = -1;
`endif

  logic        clk;
  logic        rst;
  logic        start;
  logic        running;
  logic        done;
  logic        bist_active;
  logic        bist_rd_en_s;
  logic        bist_wr_en_s;
  logic        bist_rd_en_l;
  logic        bist_wr_en_l;
  logic [6:0]  bist_addr;
  logic        bist_wdata;
  logic        bist_cmp_s;
  logic        bist_cmp_l;
  logic        bist_expect;
  logic        bist_clear;
  logic [9:0]  bist_fail;
  logic [63:0] rd_data [10];
  int          errors;

  // DESIGN
  vpr_mbist u_dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .shift_phase  (4'b0000),
    .start        (start),
    .running      (running),
    .done         (done),
    .bist_active  (bist_active),
    .bist_rd_en_s (bist_rd_en_s),
    .bist_wr_en_s (bist_wr_en_s),
    .bist_rd_en_l (bist_rd_en_l),
    .bist_wr_en_l (bist_wr_en_l),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_cmp_s   (bist_cmp_s),
    .bist_cmp_l   (bist_cmp_l),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear)
  );

  for (genvar lane = 0; lane < 8; lane++) begin : lane_ram
    vpr_sram_64x64 #(.GROUP(lane / 2)) u_sram (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (1'b0),
      .shift_phase (4'b0000),
      .rd_en       (1'b0),
      .rd_addr     (6'd0),
      .rd_data     (rd_data[lane]),
      .wr_en       (1'b0),
      .wr_addr     (6'd0),
      .wr_data     (64'd0),
      .bist_active (bist_active),
      .bist_rd_en  (bist_rd_en_s),
      .bist_wr_en  (bist_wr_en_s),
      .bist_addr   (bist_addr[5:0]),
      .bist_wdata  (bist_wdata),
      .bist_cmp    (bist_cmp_s),
      .bist_expect (bist_expect),
      .bist_clear  (bist_clear),
      .bist_fail   (bist_fail[lane])
    );
  end

  for (genvar index = 0; index < 2; index++) begin : index_ram
    vpr_sram_128x64 #(.GROUP(index * 2 + 1)) u_sram (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (1'b0),
      .shift_phase (4'b0000),
      .rd_en       (1'b0),
      .rd_addr     (7'd0),
      .rd_data     (rd_data[8 + index]),
      .wr_en       (1'b0),
      .wr_addr     (7'd0),
      .wr_data     (64'd0),
      .bist_active (bist_active),
      .bist_rd_en  (bist_rd_en_l),
      .bist_wr_en  (bist_wr_en_l),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata),
      .bist_cmp    (bist_cmp_l),
      .bist_expect (bist_expect),
      .bist_clear  (bist_clear),
      .bist_fail   (bist_fail[8 + index])
    );
  end

  initial begin
    clk = 1'b0;
    forever #0.5 clk = !clk;
  end

  initial begin
    #20000;
    $error("FAIL vpr_mbist_tb: watchdog");
    $finish;
  end

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // OPERATION MONITOR
  int cycles;
  int small_reads;
  int small_writes;
  int large_reads;
  int large_writes;
  int clears;
  int dones;
  int high_small_access;

  // Reference March C- sequence, one entry per read or write:
  // {is_write, data, address}
  logic [8:0] march [$];
  int         clock_count;
  int         last_read_cycle;

  task automatic build_march();
    march.delete();
    for (int address = 0; address < 128; address++) begin
      march.push_back({1'b1, 1'b0, 7'(address)});
    end
    for (int address = 0; address < 128; address++) begin
      march.push_back({1'b0, 1'b0, 7'(address)});
      march.push_back({1'b1, 1'b1, 7'(address)});
    end
    for (int address = 0; address < 128; address++) begin
      march.push_back({1'b0, 1'b1, 7'(address)});
      march.push_back({1'b1, 1'b0, 7'(address)});
    end
    for (int address = 127; address >= 0; address--) begin
      march.push_back({1'b0, 1'b0, 7'(address)});
      march.push_back({1'b1, 1'b1, 7'(address)});
    end
    for (int address = 127; address >= 0; address--) begin
      march.push_back({1'b0, 1'b1, 7'(address)});
      march.push_back({1'b1, 1'b0, 7'(address)});
    end
    for (int address = 0; address < 128; address++) begin
      march.push_back({1'b0, 1'b0, 7'(address)});
    end
  endtask

  logic [8:0] expected_op;
  logic       pending_read;
  logic       pending_data;
  bit         monitor_on;

  always @(posedge clk) begin
    if (monitor_on) begin
      clock_count++;
      if (running) begin
        cycles++;
      end

      // Operation order and data against the reference
      if (bist_rd_en_l || bist_wr_en_l) begin
        if (march.size() == 0) begin
          errors++;
          $display("ERROR at %0t: operation beyond the end of the test", $time);
        end else begin
          expected_op = march.pop_front();
          if (bist_rd_en_l == expected_op[8] || bist_addr != expected_op[6:0] || (bist_wr_en_l && bist_wdata != expected_op[7])) begin
            errors++;
            $display("ERROR at %0t: operation %s %0d data %0d, expected %s %0d data %0d", $time,
              bist_rd_en_l ? "read" : "write", bist_addr, bist_wdata,
              expected_op[8] ? "write" : "read", expected_op[6:0], expected_op[7]);
          end
        end
      end

      // Compare strobes one cycle behind each read, with its expected value
      if (bist_cmp_l != pending_read || (pending_read && bist_expect != pending_data)) begin
        errors++;
        $display("ERROR at %0t: compare strobe or expected value out of step", $time);
      end
      if (bist_rd_en_l) begin
        last_read_cycle = clock_count;
      end
      if (done && clock_count - last_read_cycle < 2) begin
        errors++;
        $display("ERROR at %0t: done before the last compare reached the fail flags", $time);
      end
      if (done && !running) begin
        errors++;
        $display("ERROR at %0t: done outside running", $time);
      end

      small_reads += int'(bist_rd_en_s);
      small_writes += int'(bist_wr_en_s);
      large_reads += int'(bist_rd_en_l);
      large_writes += int'(bist_wr_en_l);
      clears += int'(bist_clear);
      dones += int'(done);
      if ((bist_rd_en_s || bist_wr_en_s) && bist_addr[6]) begin
        high_small_access++;
      end
    end
    pending_read = bist_rd_en_l && !rst;
    pending_data = expected_op[7];
  end

  task automatic clear_counts();
    cycles = 0;
    small_reads = 0;
    small_writes = 0;
    large_reads = 0;
    large_writes = 0;
    clears = 0;
    dones = 0;
    high_small_access = 0;
  endtask

  task automatic run_test(input string name);
    int waited;
    clear_counts();
    build_march();
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    check(running && bist_active, $sformatf("%s: not running after start", name));
    check(bist_clear, $sformatf("%s: no clear in the first cycle", name));
    waited = 0;
    while (!done && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    check(done === 1'b1, $sformatf("%s: no done", name));
    @(negedge clk);
    check(!running && !bist_active, $sformatf("%s: still running after done", name));
    $display("%s: %0d cycles, fail flags %b", name, cycles, bist_fail);
    check(cycles >= 1280 && cycles <= 1300, $sformatf("%s: took %0d cycles", name, cycles));
    check(large_reads == 640 && large_writes == 640, $sformatf("%s: index macros got %0d reads and %0d writes", name, large_reads, large_writes));
    check(small_reads == 320 && small_writes == 320, $sformatf("%s: staging macros got %0d reads and %0d writes", name, small_reads, small_writes));
    check(high_small_access == 0, $sformatf("%s: staging macros accessed above address 63", name));
    check(clears == 1 && dones == 1, $sformatf("%s: %0d clears and %0d done pulses", name, clears, dones));
    check(march.size() == 0, $sformatf("%s: %0d operations missing", name, march.size()));
  endtask

  initial begin
    errors = 0;
    monitor_on = 1'b0;
    clock_count = 0;
    last_read_cycle = 0;
    pending_read = 1'b0;
    pending_data = 1'b0;
    rst = 1'b1;
    start = 1'b0;
    clear_counts();
    repeat (3) @(negedge clk);
    rst = 1'b0;
    monitor_on = 1'b1;
    check(!running && !done && !bist_active && bist_fail == 10'd0, "outputs not idle after reset");

    // Start is ignored while a test runs, so only one test passes here
    run_test("first");
    if (StuckMacro < 0) begin
      check(bist_fail == 10'd0, "fail flag on a healthy macro");
    end else begin
      check(bist_fail == 10'd1 << StuckMacro, $sformatf("expected only macro %0d to fail", StuckMacro));
    end

    // A second run clears the flags and gives the same verdict
    clear_counts();
    build_march();
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    repeat (5) @(negedge clk);
    start = 1'b0;
    while (!done) begin
      @(negedge clk);
    end
    @(negedge clk);
    check(dones == 1, "start during a test restarted it");
    if (StuckMacro < 0) begin
      check(bist_fail == 10'd0, "fail flag on a healthy macro in the second run");
    end else begin
      check(bist_fail == 10'd1 << StuckMacro, "second run changed the verdict");
    end

    // Reset in the middle of a test
    build_march();
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (300) @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    check(!running && !bist_active && bist_fail == 10'd0, "reset did not stop the test");
    repeat (3) @(negedge clk);
    check(!running && !bist_rd_en_l && !bist_wr_en_l && !bist_rd_en_s && !bist_wr_en_s, "operations after reset");

    if (errors == 0) begin
      $display("PASS vpr_mbist_tb");
    end else begin
      $error("FAIL vpr_mbist_tb with %0d errors", errors);
    end
    $finish;
  end

endmodule
