`timescale 1ns/1ps
module vpr_clock_gate_tb;

  logic       clk;
  logic       scan_en;
  logic [3:0] shift_phase;
  logic [1:0] enable;
  logic [1:0] gclk;
  logic [7:0] count_a;
  logic [7:0] count_b;
  logic [7:0] copy_b;
  logic [7:0] copy_a;
  logic [7:0] count_plain;
  logic [7:0] copy_plain;
  int         errors;

  vpr_clock_gate #(.GROUP(0)) u_gate_a (
    .clk         (clk),
    .enable      (enable[0]),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (gclk[0])
  );

  vpr_clock_gate #(.GROUP(1)) u_gate_b (
    .clk         (clk),
    .enable      (enable[1]),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .gclk        (gclk[1])
  );

  // REGISTERS ON BOTH GATED CLOCKS
  // Each side copies the other's counter, so a race between the two clocks
  // shows as a copy that equals the new value instead of the old one.
  always @(posedge gclk[0]) begin
    count_a <= count_a + 8'd1;
    copy_b <= count_b;
  end

  always @(posedge gclk[1]) begin
    count_b <= count_b + 8'd1;
    copy_a <= count_a;
  end

  always @(posedge clk) begin
    count_plain <= count_plain + 8'd1;
  end

  always @(posedge gclk[0]) begin
    copy_plain <= count_plain;
  end

  // CLOCK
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

  // STIMULUS
  initial begin
    int pulses;
    errors = 0;
    scan_en = 1'b0;
    shift_phase = 4'b0000;
    enable = 2'b00;
    count_a = 8'd10;
    count_b = 8'd100;
    count_plain = 8'd0;
    copy_a = 8'd0;
    copy_b = 8'd0;
    copy_plain = 8'd0;
    repeat (3) @(negedge clk);

    // Same-edge sampling across gates and against the ungated clock
    enable = 2'b11;
    repeat (5) @(negedge clk);
    check(count_a == 8'd15, "group 0 register missed edges");
    check(count_b == 8'd105, "group 1 register missed edges");
    check(copy_a == 8'd14, "group 1 register took the new value of group 0");
    check(copy_b == 8'd104, "group 0 register took the new value of group 1");
    check(copy_plain == count_plain - 8'd1, "gated register took the new value of an ungated one");

    // Enable low stops the clock
    enable = 2'b01;
    repeat (4) @(negedge clk);
    check(count_a == 8'd19, "group 0 register missed edges with its own enable high");
    check(count_b == 8'd105, "group 1 register clocked with its enable low");

    // Shift takes shift_phase and ignores enable
    enable = 2'b11;
    scan_en = 1'b1;
    shift_phase = 4'b0010;
    repeat (3) @(negedge clk);
    check(count_a == 8'd19, "group 0 clocked in another group's phase");
    check(count_b == 8'd108, "group 1 missed its phase");
    enable = 2'b00;
    shift_phase = 4'b0001;
    repeat (2) @(negedge clk);
    check(count_a == 8'd21, "group 0 missed its phase with enable low");
    check(count_b == 8'd108, "group 1 clocked outside its phase");

    // One pulse per enabled cycle, no glitch when enable changes with clk high
    scan_en = 1'b0;
    enable = 2'b00;
    pulses = 0;
    fork
      begin
        repeat (8) @(posedge gclk[1]) pulses++;
      end
      begin
        repeat (6) begin
          @(posedge clk);
          #0.25 enable[1] = !enable[1];
        end
      end
    join_any
    disable fork;
    check(pulses == 3, $sformatf("expected 3 pulses on group 1, saw %0d", pulses));

    if (errors == 0) begin
      $display("PASS vpr_clock_gate_tb");
    end else begin
      $error("FAIL vpr_clock_gate_tb with %0d errors", errors);
    end
    $finish;
  end

endmodule
