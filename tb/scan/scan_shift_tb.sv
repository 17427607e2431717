module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 2.5;    // 400 MHz test clock

  // CLOCKS AND MODE PINS
  logic clk = 1'b0;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [1:0] scan_phase;

  always #(PERIOD_NS / 2.0) clk = !clk;

  // DESIGN
  // Functional inputs stay idle, because shift selects the scan inputs of
  // every flop and the macro clocks are closed.
  aurillac_vpr dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .clk_reg          (1'b0),
    .rst_reg_n        (1'b1),
    .lane_in_valid    ('0),
    .lane_in_ready    (),
    .lane_in_data     ('0),
    .lane_in_ew       ('0),
    .lane_out_valid   (),
    .lane_out_ready   ('0),
    .lane_out_data    (),
    .lane_out_vreg    (),
    .lane_out_beat    (),
    .lane_out_be      (),
    .lane_out_scalar  (),
    .issue_valid      (1'b0),
    .issue_ready      (),
    .issue_op         ('0),
    .issue_sew        ('0),
    .issue_lmul       ('0),
    .issue_vl         ('0),
    .issue_vd         ('0),
    .issue_scalar     ('0),
    .issue_tag        ('0),
    .issue_done_valid (),
    .issue_done_tag   (),
    .reg_req          (1'b0),
    .reg_ack          (),
    .reg_write        (1'b0),
    .reg_addr         ('0),
    .reg_wdata        ('0),
    .reg_rdata        (),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .scan_phase       (scan_phase)
  );

  // CHAINS AND CLOCK NETS OF THIS NETLIST
  // The include gives CHAIN_COUNT, GROUP_COUNT, CHAIN_LENGTH, CHAIN_INVERTS
  // and SHIFT_COUNT, and the clock nets at the scan flops (scan_clocks, with
  // their groups) and at the macros (macro_clocks), each with its name.
  `include "scan_chains.svh"

  localparam int CHAINS_PER_GROUP = CHAIN_COUNT / GROUP_COUNT;

  // CLOCK CHECKS
  // Sampled a quarter period after each edge. In the high phase of test
  // clock cycle n only the nets of group n mod 4 may be high, and in the low
  // phase none. Macro clocks stay low throughout.
  bit shifting = 1'b0;
  int cycle = 0;
  int group_pulses [GROUP_COUNT];
  int clock_errors = 0;

  always @(posedge clk) begin
    bit complete [GROUP_COUNT];
    if (shifting) begin
      #(PERIOD_NS / 4.0);
      complete = '{default: 1'b1};
      for (int index = 0; index < SCAN_CLOCK_COUNT; index++) begin
        if (SCAN_CLOCK_GROUP[index] == cycle % GROUP_COUNT) begin
          if (scan_clocks[index] !== 1'b1) begin
            complete[SCAN_CLOCK_GROUP[index]] = 1'b0;
            clock_error($sformatf("%s (group %0d) missed its edge in test clock cycle %0d",
                                  SCAN_CLOCK_NAME[index], SCAN_CLOCK_GROUP[index], cycle));
          end
        end else if (scan_clocks[index] !== 1'b0) begin
          clock_error($sformatf("%s (group %0d) is %b in test clock cycle %0d, which belongs to group %0d",
                                SCAN_CLOCK_NAME[index], SCAN_CLOCK_GROUP[index], scan_clocks[index], cycle,
                                cycle % GROUP_COUNT));
        end
      end
      if (complete[cycle % GROUP_COUNT]) begin
        group_pulses[cycle % GROUP_COUNT]++;
      end
      check_macro_clocks("high");
    end
  end

  always @(negedge clk) begin
    if (shifting) begin
      #(PERIOD_NS / 4.0);
      for (int index = 0; index < SCAN_CLOCK_COUNT; index++) begin
        if (scan_clocks[index] !== 1'b0) begin
          clock_error($sformatf("%s (group %0d) is %b in the low phase of test clock cycle %0d",
                                SCAN_CLOCK_NAME[index], SCAN_CLOCK_GROUP[index], scan_clocks[index], cycle));
        end
      end
      check_macro_clocks("low");
    end
  end

  function automatic void check_macro_clocks(string phase);
    for (int index = 0; index < MACRO_CLOCK_COUNT; index++) begin
      if (macro_clocks[index] !== 1'b0) begin
        clock_error($sformatf("macro clock %s is %b in the %s phase of test clock cycle %0d",
                              MACRO_CLOCK_NAME[index], macro_clocks[index], phase, cycle));
      end
    end
  endfunction

  function automatic void clock_error(string message);
    clock_errors++;
    if (clock_errors <= 10) begin
      $display("SCAN clock: %s", message);
    end
  endfunction

  // PATTERN
  // Each chain gets its own 16-bit LFSR sequence, and the bits sent are kept
  // so that the scan output can be compared one chain length later.
  bit sent [CHAIN_COUNT][SHIFT_COUNT];
  logic [15:0] lfsr [CHAIN_COUNT];
  int data_errors [CHAIN_COUNT];
  int compared [CHAIN_COUNT];
  int phase_errors = 0;

  function automatic logic [15:0] lfsr_step(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  // SHIFT
  initial begin
    int group;
    int shift;
    bit failed;
    logic expected;

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      lfsr[chain] = 16'hace1 ^ (16'(chain) * 16'h1f35);
    end

    // The phase counter has no reset. Two edges with scan_en low clear it.
    repeat (3) @(negedge clk);
    scan_en = 1'b1;
    shifting = 1'b1;

    for (cycle = 0; cycle < SHIFT_COUNT * GROUP_COUNT; cycle++) begin
      group = cycle % GROUP_COUNT;
      shift = cycle / GROUP_COUNT;
      if (scan_phase !== 2'(group)) begin
        phase_errors++;
        if (phase_errors <= 10) begin
          $display("SCAN phase: scan_phase %b before test clock cycle %0d, expected %0d", scan_phase, cycle, group);
        end
      end

      for (int chain = group * CHAINS_PER_GROUP; chain < (group + 1) * CHAINS_PER_GROUP; chain++) begin
        if (shift >= CHAIN_LENGTH[chain]) begin
          expected = sent[chain][shift - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            data_errors[chain]++;
            if (data_errors[chain] <= 3) begin
              $display("SCAN chain %0d: shift %0d read %b, expected %b", chain, shift, scan_out[chain], expected);
            end
          end
        end
        sent[chain][shift] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = lfsr_step(lfsr[chain]);
      end

      @(negedge clk);
    end

    // Every load starts with group 0, so the phase returns to 0 one edge
    // after scan_en falls.
    shifting = 1'b0;
    scan_en = 1'b0;
    @(negedge clk);
    if (scan_phase !== 2'd0) begin
      phase_errors++;
      $display("SCAN phase: scan_phase %b one edge after scan_en fell, expected 0", scan_phase);
    end

    // RESULTS
    failed = clock_errors > 0 || phase_errors > 0;
    for (int index = 0; index < GROUP_COUNT; index++) begin
      $display("SCAN group %0d: %0d clock pulses, expected %0d", index, group_pulses[index], SHIFT_COUNT);
      if (group_pulses[index] != SHIFT_COUNT) begin
        failed = 1'b1;
      end
    end
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("SCAN chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, CHAIN_LENGTH[chain],
               compared[chain], data_errors[chain]);
      if (data_errors[chain] > 0 || compared[chain] < CHAIN_LENGTH[chain]) begin
        failed = 1'b1;
      end
    end
    $display("SCAN clock errors %0d, phase errors %0d", clock_errors, phase_errors);
    if (failed) begin
      $display("SCAN SIMULATION FAIL");
    end else begin
      $display("SCAN SIMULATION PASS");
    end
    $finish;
  end

endmodule
