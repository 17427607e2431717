`timescale 1ns/1ps
module vpr_reset_sync_tb;

  logic clk;
  logic rst_n_in;
  logic scan_mode;
  logic rst;
  int   errors;

  vpr_reset_sync u_dut (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .scan_mode (scan_mode),
    .rst       (rst)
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
    scan_mode = 1'b0;
    rst_n_in = 1'b0;
    #0.2;
    check(rst == 1'b1, "reset not asserted without a clock");
    repeat (2) @(negedge clk);

    // Release on the second edge after the pin rises
    rst_n_in = 1'b1;
    @(negedge clk);
    check(rst == 1'b1, "released after one edge");
    @(negedge clk);
    check(rst == 1'b0, "not released after two edges");

    // Assertion between edges
    #0.3;
    rst_n_in = 1'b0;
    #0.1;
    check(rst == 1'b1, "assertion waited for a clock edge");
    @(negedge clk);
    rst_n_in = 1'b1;
    repeat (2) @(negedge clk);
    check(rst == 1'b0, "second release failed");

    // Scan bypass follows the pin directly
    scan_mode = 1'b1;
    #0.1;
    check(rst == 1'b0, "bypass asserted with the pin high");
    rst_n_in = 1'b0;
    #0.1;
    check(rst == 1'b1, "bypass did not follow the pin low");
    rst_n_in = 1'b1;
    #0.1;
    check(rst == 1'b0, "bypass did not follow the pin high");

    if (errors == 0) begin
      $display("PASS vpr_reset_sync_tb");
    end else begin
      $error("FAIL vpr_reset_sync_tb with %0d errors", errors);
    end
    $finish;
  end

endmodule
