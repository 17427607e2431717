`timescale 1ns/1ps
module vpr_ingress_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [63:0]  in_data = '0;
  logic [1:0]   in_ew = '0;
  logic [4:0]   fetch_ptr;
  logic         fetch_valid;
  logic [3:0]   fetch_index_regs;
  logic [1:0]   fetch_lmul;
  logic [7:0]   fetch_base;
  logic         fetch_mask;
  logic [7:0]   release_count = 8'd0;
  logic         ix_owner_valid = 1'b0;
  logic [3:0]   ix_owner_ptr = 4'd0;
  logic         wr_en;
  logic [5:0]   wr_addr;
  logic [63:0]  wr_data;
  logic         done_valid;
  logic [3:0]   done_slot;
  logic         ix_valid;
  logic [127:0] ix_word;
  logic         ix_mask;
  logic [1:0]   ix_ew;
  logic [4:0]   ix_pos;
  logic         ix_take = 1'b0;
  logic         src_last;
  logic         src_idle;
  int           errors = 0;

  always #0.5 clk = !clk;

  vpr_ingress #(.LANE(2)) dut (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .shift_phase      (4'b0000),
    .hold             (1'b0),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_data          (in_data),
    .in_ew            (in_ew),
    .fetch_ptr        (fetch_ptr),
    .fetch_valid      (fetch_valid),
    .fetch_index_regs (fetch_index_regs),
    .fetch_lmul       (fetch_lmul),
    .fetch_base       (fetch_base),
    .fetch_mask       (fetch_mask),
    .release_count    (release_count),
    .ix_owner_valid   (ix_owner_valid),
    .ix_owner_ptr     (ix_owner_ptr),
    .wr_en            (wr_en),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data),
    .done_valid       (done_valid),
    .done_slot        (done_slot),
    .ix_valid         (ix_valid),
    .ix_word          (ix_word),
    .ix_mask          (ix_mask),
    .ix_ew            (ix_ew),
    .ix_pos           (ix_pos),
    .ix_take          (ix_take),
    .src_last         (src_last),
    .src_idle         (src_idle)
  );

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  // ISSUE QUEUE MODEL
  // The scheduler answers a fetch pointer with the entry one edge later.
  typedef struct packed {
    logic [3:0] index_regs;
    logic [1:0] lmul;
    logic [7:0] base;
    logic       mask;
  } entry_t;

  entry_t entries [16];
  int     issued = 0;

  always @(posedge clk) begin
    fetch_valid <= !rst && (fetch_ptr != 5'(issued));
    fetch_index_regs <= entries[fetch_ptr[3:0]].index_regs;
    fetch_lmul <= entries[fetch_ptr[3:0]].lmul;
    fetch_base <= entries[fetch_ptr[3:0]].base;
    fetch_mask <= entries[fetch_ptr[3:0]].mask;
  end

  task automatic issue(input int index_regs, input int lmul, input int base, input bit mask);
    entries[issued % 16] = '{4'(index_regs), 2'(lmul), 8'(base), mask};
    issued++;
  endtask

  // STAGING WRITES
  logic [63:0] written [64];
  int          writes = 0;
  int          completions [$];

  always @(posedge clk) begin
    if (wr_en) begin
      written[wr_addr] = wr_data;
      writes++;
    end
    if (done_valid) completions.push_back(done_slot);
  end

  // Offer one beat and wait for it to be taken, failing if it is taken before
  // the given edge count.
  task automatic send(input logic [63:0] data, input int ew,
                      input int hold_cycles, input string what);
    int waited = 0;
    @(negedge clk);
    in_valid = 1'b1;
    in_data = data;
    in_ew = 2'(ew);
    @(posedge clk);
    while (!in_ready) begin
      waited++;
      @(posedge clk);
    end
    if (waited < hold_cycles) fail($sformatf("%s: taken after %0d cycles, expected at least %0d", what, waited, hold_cycles));
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  initial begin
    repeat (3) @(posedge clk);
    rst = 1'b0;

    // A beat waits with ready low until its operation is issued
    fork
      send(64'h11, 2, 20, "beat before issue");
      begin
        repeat (20) @(posedge clk);
        if (!src_idle) fail("src_idle low with no operation");
        issue(0, 0, 0, 0);
      end
    join
    for (int b = 1; b < 4; b++) send(64'h11 + b, 2, 0, "later beat");
    repeat (3) @(posedge clk);
    if (written[3] !== 64'h14 || written[0] !== 64'h11) fail("slot 0 not written at 4 * slot + beat");
    if (completions.size() != 1 || completions[0] != 0) fail("slot 0 not reported complete once");

    // A register whose slot is still held by the previous owner waits
    issue(0, 0, 17, 0);
    fork
      send(64'h21, 2, 15, "beat of a held slot");
      begin
        repeat (15) @(posedge clk);
        release_count = 8'd2;
      end
    join
    for (int b = 1; b < 4; b++) send(64'h21 + b, 2, 0, "later beat");
    repeat (3) @(posedge clk);
    if (written[4 * 1 + 2] !== 64'h23) fail("slot 1 beat 2 not written");
    if (completions.size() != 2 || completions[1] != 1) fail("slot 1 not reported complete");

    // Index beats wait for the index memory and are narrowed
    release_count = 8'd3;
    issue(1, 0, 18, 0);
    fork
      send(64'h0001_0005_0000_0007, 2, 10, "index beat before the memory is owned");
      begin
        repeat (10) @(posedge clk);
        ix_owner_ptr = 4'd2;
        ix_owner_valid = 1'b1;
      end
    join
    @(negedge clk);
    if (!ix_valid || ix_pos != 5'd0 || ix_ew != 2'd2) fail("index beat not presented");
    if (ix_word[31:0] !== 32'hFFFF_0007) fail($sformatf("32-bit indices narrowed to %h", ix_word[31:0]));
    ix_take = 1'b1;
    @(negedge clk);
    ix_take = 1'b0;
    send(64'hFFFF_FFFF_0000_0001, 2, 0, "second index beat");
    @(negedge clk);
    if (ix_word[31:0] !== 32'hFFFF_0001) fail($sformatf("large index narrowed to %h", ix_word[31:0]));
    fork
      begin
        send(64'h7, 2, 0, "third index beat");
        send(64'h7, 2, 0, "fourth index beat");
      end
      begin
        repeat (4) begin
          @(negedge clk);
          ix_take = ix_valid;
          @(negedge clk);
          ix_take = 1'b0;
        end
      end
    join
    for (int b = 0; b < 4; b++) send(64'h31 + b, 2, 0, "data beat after indices");
    repeat (3) @(posedge clk);
    if (written[4 * 2 + 3] !== 64'h34) fail("slot 2 not written after the index beats");
    if (writes != 12) fail($sformatf("%0d staging writes, expected 12", writes));

    if (errors == 0) begin
      $display("PASS vpr_ingress_tb");
    end else begin
      $error("FAIL vpr_ingress_tb with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5000;
    $error("FAIL vpr_ingress_tb: time limit");
    $finish;
  end

endmodule
