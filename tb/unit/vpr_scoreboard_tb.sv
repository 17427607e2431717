`timescale 1ns/1ps
module vpr_scoreboard_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [7:0]  done_valid = '0;
  logic [31:0] done_slot = '0;
  logic        rel_valid = 1'b0;
  logic [3:0]  rel_count = '0;
  logic [7:0]  release_count;
  logic [15:0] slot_done;
  int          errors = 0;

  always #0.5 clk = !clk;

  vpr_scoreboard dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .shift_phase   (4'b0000),
    .done_valid    (done_valid),
    .done_slot     (done_slot),
    .rel_valid     (rel_valid),
    .rel_count     (rel_count),
    .release_count (release_count),
    .slot_done     (slot_done)
  );

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  // Complete one slot in a set of lanes.
  task automatic complete(input int slot, input logic [7:0] lanes);
    @(negedge clk);
    done_valid = lanes;
    for (int l = 0; l < 8; l++) done_slot[4*l +: 4] = 4'(slot);
    @(negedge clk);
    done_valid = '0;
  endtask

  task automatic release_slots(input int count);
    @(negedge clk);
    rel_valid = 1'b1;
    rel_count = 4'(count);
    @(negedge clk);
    rel_valid = 1'b0;
  endtask

  initial begin
    repeat (2) @(posedge clk);
    rst = 1'b0;

    // A slot is done only when all eight lanes have completed it
    complete(3, 8'h7F);
    if (slot_done[3]) fail("slot 3 done with lane 7 missing");
    complete(3, 8'h80);
    if (slot_done !== 16'h0008) fail($sformatf("slot_done %h, expected slot 3", slot_done));

    // Lanes complete different slots in one cycle
    @(negedge clk);
    done_valid = 8'hFF;
    for (int l = 0; l < 8; l++) done_slot[4*l +: 4] = 4'(l % 2);
    @(negedge clk);
    done_valid = 8'h00;
    complete(0, 8'hAA);
    complete(1, 8'h55);
    if (slot_done !== 16'h000B) fail($sformatf("slot_done %h, expected slots 0, 1 and 3", slot_done));

    // Releases advance the counter and clear the slots in ring order
    release_slots(2);
    if (release_count !== 8'd2) fail("release counter did not advance by 2");
    if (slot_done !== 16'h0008) fail($sformatf("slot_done %h after releasing slots 0 and 1", slot_done));
    release_slots(1);
    release_slots(1);
    if (slot_done !== 16'h0000) fail("slot 3 still done after its release");

    // The ring wraps from slot 15 to slot 0
    complete(15, 8'hFF);
    complete(0, 8'hFF);
    complete(1, 8'hFF);
    release_slots(8);
    release_slots(3);
    if (release_count !== 8'd15) fail($sformatf("release counter %0d, expected 15", release_count));
    if (slot_done !== 16'h8003) fail($sformatf("slot_done %h before the wrap", slot_done));
    release_slots(3);
    if (slot_done !== 16'h0000) fail($sformatf("slot_done %h after releasing across the wrap", slot_done));
    if (release_count !== 8'd18) fail("release counter did not pass slot 15");

    if (errors == 0) begin
      $display("PASS vpr_scoreboard_tb");
    end else begin
      $error("FAIL vpr_scoreboard_tb with %0d errors", errors);
    end
    $finish;
  end

endmodule
