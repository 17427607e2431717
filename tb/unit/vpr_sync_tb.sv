`timescale 1ns/1ps
module vpr_sync_tb;

  logic       clk;
  logic       scan_en;
  logic [3:0] shift_phase;
  logic       d;
  logic       q;
  int         errors;

  vpr_sync #(.GROUP(2)) u_dut (
    .clk         (clk),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .d           (d),
    .q           (q)
  );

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

  initial begin
    errors = 0;
    scan_en = 1'b0;
    shift_phase = 4'b0000;
    d = 1'b0;
    repeat (3) @(negedge clk);
    check(q == 1'b0, "output not settled");

    // Two edges from d to q
    d = 1'b1;
    @(negedge clk);
    check(q == 1'b0, "output changed after one edge");
    @(negedge clk);
    check(q == 1'b1, "output missed the second edge");
    d = 1'b0;
    repeat (2) @(negedge clk);
    check(q == 1'b0, "output did not follow a falling input");

    // In shift only its own phase clocks it
    scan_en = 1'b1;
    shift_phase = 4'b0001;
    d = 1'b1;
    repeat (4) @(negedge clk);
    check(q == 1'b0, "clocked in another group's phase");
    shift_phase = 4'b0100;
    repeat (2) @(negedge clk);
    check(q == 1'b1, "missed its own phase");

    if (errors == 0) begin
      $display("PASS vpr_sync_tb");
    end else begin
      $error("FAIL vpr_sync_tb with %0d errors", errors);
    end
    $finish;
  end

endmodule
