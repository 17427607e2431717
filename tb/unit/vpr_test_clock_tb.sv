`timescale 1ns/1ps
module vpr_test_clock_tb;

  logic       clk;
  logic       clk_reg;
  logic       scan_mode;
  logic       scan_en;
  logic [3:0] shift_phase;
  logic [1:0] scan_phase;
  logic       clk_reg_mux;
  logic [3:0] gclk;
  int         pulses [4];
  int         reg_edges;
  int         errors;

  vpr_test_clock u_dut (
    .clk         (clk),
    .clk_reg     (clk_reg),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .shift_phase (shift_phase),
    .scan_phase  (scan_phase),
    .clk_reg_mux (clk_reg_mux)
  );

  // One gate per group, all enabled in functional mode
  for (genvar group = 0; group < 4; group++) begin : gates
    vpr_clock_gate #(.GROUP(group)) u_gate (
      .clk         (clk),
      .enable      (1'b1),
      .scan_en     (scan_en),
      .shift_phase (shift_phase),
      .gclk        (gclk[group])
    );

    always @(posedge gclk[group]) begin
      pulses[group]++;
    end
  end

  always @(posedge clk_reg_mux) begin
    reg_edges++;
  end

  // CLOCKS
  // clk is the 400 MHz test clock here, clk_reg runs at 250 MHz.
  initial begin
    clk = 1'b0;
    forever #1.25 clk = !clk;
  end

  initial begin
    clk_reg = 1'b0;
    forever #2.0 clk_reg = !clk_reg;
  end

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  task automatic clear_counts();
    for (int group = 0; group < 4; group++) begin
      pulses[group] = 0;
    end
    reg_edges = 0;
  endtask

  initial begin
    int earlier [4];
    errors = 0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    clear_counts();
    repeat (2) @(negedge clk);

    // Functional mode: every group on every edge, phase held at 0
    clear_counts();
    repeat (8) @(negedge clk);
    for (int group = 0; group < 4; group++) begin
      check(pulses[group] == 8, $sformatf("group %0d took %0d of 8 edges", group, pulses[group]));
    end
    check(scan_phase == 2'd0 && shift_phase == 4'b0000, "phase moved in functional mode");
    check(reg_edges >= 4 && reg_edges <= 6, $sformatf("register clock gave %0d edges in 20 ns", reg_edges));

    // Shift: exactly one group per edge, starting with group 0
    scan_mode = 1'b1;
    scan_en = 1'b1;
    #0.1;
    check(shift_phase == 4'b0001 && scan_phase == 2'd0, "shift did not start at group 0");
    for (int edge_count = 0; edge_count < 13; edge_count++) begin
      for (int group = 0; group < 4; group++) begin
        earlier[group] = pulses[group];
      end
      @(negedge clk);
      for (int group = 0; group < 4; group++) begin
        check(pulses[group] - earlier[group] == ((group == edge_count % 4) ? 1 : 0),
          $sformatf("edge %0d: group %0d took %0d pulses", edge_count, group, pulses[group] - earlier[group]));
      end
      check(scan_phase == 2'((edge_count + 1) % 4), "scan_phase does not name the next group");
      check(shift_phase == 4'b0001 << ((edge_count + 1) % 4), "shift_phase is not one-hot on the next group");
    end

    // Capture: all groups on one edge, register domain on clk
    scan_en = 1'b0;
    @(negedge clk);
    check(scan_phase == 2'd0, "phase not forced to 0 by scan_en low");
    clear_counts();
    repeat (4) @(negedge clk);
    for (int group = 0; group < 4; group++) begin
      check(pulses[group] == 4, $sformatf("capture: group %0d took %0d of 4 edges", group, pulses[group]));
    end
    check(reg_edges == 4, $sformatf("register clock not on clk in test mode (%0d edges)", reg_edges));

    // A new load starts with group 0 again
    scan_en = 1'b1;
    clear_counts();
    @(negedge clk);
    check(pulses[0] == 1 && pulses[1] == 0 && pulses[2] == 0 && pulses[3] == 0, "second load did not start with group 0");

    if (errors == 0) begin
      $display("PASS vpr_test_clock_tb");
    end else begin
      $error("FAIL vpr_test_clock_tb with %0d errors", errors);
    end
    $finish;
  end

endmodule
