`timescale 1ns/1ps
module vpr_sram_tb;

  logic        clk;
  logic        rst;
  logic        scan_en;
  logic [3:0]  shift_phase;
  logic        rd_en;
  logic [6:0]  rd_addr;
  logic        wr_en;
  logic [6:0]  wr_addr;
  logic [63:0] wr_data;
  logic        bist_active;
  logic        bist_rd_en;
  logic        bist_wr_en;
  logic [6:0]  bist_addr;
  logic        bist_wdata;
  logic        bist_cmp;
  logic        bist_expect;
  logic        bist_clear;
  logic [63:0] rd_data_s;
  logic [63:0] rd_data_l;
  logic        bist_fail_s;
  logic        bist_fail_l;
  logic [63:0] model_s [0:63];
  logic [63:0] model_l [0:127];
  int          errors;

  vpr_sram_64x64 #(.GROUP(2)) u_small (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr[5:0]),
    .rd_data     (rd_data_s),
    .wr_en       (wr_en),
    .wr_addr     (wr_addr[5:0]),
    .wr_data     (wr_data),
    .bist_active (bist_active),
    .bist_rd_en  (bist_rd_en),
    .bist_wr_en  (bist_wr_en),
    .bist_addr   (bist_addr[5:0]),
    .bist_wdata  (bist_wdata),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail_s)
  );

  vpr_sram_128x64 #(.GROUP(3)) u_large (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .rd_data     (rd_data_l),
    .wr_en       (wr_en),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .bist_active (bist_active),
    .bist_rd_en  (bist_rd_en),
    .bist_wr_en  (bist_wr_en),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail_l)
  );

  // One run uses the faulty model copy with a stuck cell in both macros and
  // sets STUCK to the number of faulty macros.
`ifdef STUCK
  localparam int StuckMacros = `STUCK;
`else
  localparam int StuckMacros = 0;
`endif

  initial begin
    clk = 1'b0;
    forever #0.5 clk = !clk;
  end

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  task automatic idle();
    rd_en = 1'b0;
    wr_en = 1'b0;
    bist_rd_en = 1'b0;
    bist_wr_en = 1'b0;
    bist_cmp = 1'b0;
    bist_clear = 1'b0;
  endtask

  task automatic write_word(input logic [6:0] address, input logic [63:0] data);
    idle();
    wr_en = 1'b1;
    wr_addr = address;
    wr_data = data;
    model_l[address] = data;
    model_s[address[5:0]] = data;
    @(negedge clk);
    idle();
  endtask

  // A run with a stuck cell judges only the memory test.
  task automatic read_check(input logic [6:0] address);
    idle();
    rd_en = 1'b1;
    rd_addr = address;
    @(negedge clk);
    idle();
    if (StuckMacros > 0) begin
      return;
    end
    check(rd_data_l == model_l[address], $sformatf("index wrapper read %0d", address));
    check(rd_data_s == model_s[address[5:0]], $sformatf("staging wrapper read %0d", address[5:0]));
  endtask

  // Background write at every address and a compare after each read.
  task automatic bist_pass(input logic value, input logic expect_value, input int words);
    for (int address = 0; address < words; address++) begin
      idle();
      bist_wr_en = 1'b1;
      bist_addr = 7'(address);
      bist_wdata = value;
      @(negedge clk);
    end
    for (int address = 0; address < words; address++) begin
      idle();
      bist_rd_en = 1'b1;
      bist_addr = 7'(address);
      @(negedge clk);
      idle();
      bist_cmp = 1'b1;
      bist_expect = expect_value;
      @(negedge clk);
    end
    idle();
  endtask

  initial begin
    logic [63:0] held_l;
    logic [63:0] held_s;
    errors = 0;
    rst = 1'b1;
    scan_en = 1'b0;
    shift_phase = 4'b0000;
    bist_active = 1'b0;
    bist_addr = '0;
    bist_wdata = 1'b0;
    bist_expect = 1'b0;
    rd_addr = '0;
    wr_addr = '0;
    wr_data = '0;
    idle();
    repeat (2) @(negedge clk);
    rst = 1'b0;
    check(!bist_fail_s && !bist_fail_l, "fail flag not cleared by reset");

    // Functional writes and reads
    for (int address = 0; address < 128; address++) begin
      write_word(7'(address), {$urandom, $urandom});
    end
    for (int address = 127; address >= 0; address--) begin
      read_check(7'(address));
    end

    // Read data hold while idle and while writing elsewhere
    read_check(7'd9);
    held_l = rd_data_l;
    held_s = rd_data_s;
    write_word(7'd10, 64'h0123_4567_89ab_cdef);
    repeat (3) @(negedge clk);
    check(rd_data_l == held_l && rd_data_s == held_s, "read data not held");

    // Read and write of one address at the same edge return the old word
    idle();
    rd_en = 1'b1;
    rd_addr = 7'd3;
    wr_en = 1'b1;
    wr_addr = 7'd3;
    wr_data = 64'hfeed_f00d_dead_beef;
    @(negedge clk);
    idle();
    check(StuckMacros > 0 || (rd_data_l == model_l[3] && rd_data_s == model_s[3]), "read beside a write did not return the old word");
    model_l[3] = 64'hfeed_f00d_dead_beef;
    model_s[3] = 64'hfeed_f00d_dead_beef;
    read_check(7'd3);

    // The macro clock stays off in shift
    held_l = rd_data_l;
    scan_en = 1'b1;
    shift_phase = 4'b1111;
    rd_en = 1'b1;
    rd_addr = 7'd100;
    wr_en = 1'b1;
    wr_addr = 7'd100;
    wr_data = '0;
    repeat (2) @(negedge clk);
    idle();
    scan_en = 1'b0;
    shift_phase = 4'b0000;
    check(rd_data_l == held_l, "macro read in shift");
    read_check(7'd100);

    // BIST select ignores the functional inputs
    bist_active = 1'b1;
    bist_clear = 1'b1;
    @(negedge clk);
    bist_pass(1'b0, 1'b0, 128);
    if (StuckMacros > 0) begin
      check(bist_fail_s && bist_fail_l, "stuck bit not caught by the zero background");
    end else begin
      check(!bist_fail_s && !bist_fail_l, "fail flag set on a healthy macro");
    end
    bist_clear = 1'b1;
    @(negedge clk);
    idle();
    check(!bist_fail_s && !bist_fail_l, "fail flag not cleared by bist_clear");

    // A wrong expectation must fail, and the flag must stick
    idle();
    bist_rd_en = 1'b1;
    bist_addr = 7'd20;
    @(negedge clk);
    idle();
    bist_cmp = 1'b1;
    bist_expect = 1'b1;
    @(negedge clk);
    idle();
    check(bist_fail_s && bist_fail_l, "compare missed a mismatch");
    bist_pass(1'b1, 1'b1, 4);
    check(bist_fail_s && bist_fail_l, "fail flag did not stick");
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    check(!bist_fail_s && !bist_fail_l, "fail flag not cleared by reset");

    // Functional path after the test
    bist_active = 1'b0;
    write_word(7'd70, 64'h5555_aaaa_5555_aaaa);
    write_word(7'd6, 64'h1111_2222_3333_4444);
    read_check(7'd70);
    read_check(7'd6);

    if (errors == 0) begin
      $display("PASS vpr_sram_tb");
    end else begin
      $error("FAIL vpr_sram_tb with %0d errors", errors);
    end
    $finish;
  end

endmodule
