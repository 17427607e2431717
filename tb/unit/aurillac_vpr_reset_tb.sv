`timescale 1ns/1ps
module aurillac_vpr_reset_tb #(
  parameter int REDUCE_LANES = 4
);

  import vpr_tb_pkg::*;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n = 1'b1;
  logic rst_reg_n = 1'b1;

  always #0.5 clk = !clk;
  always #2.0 clk_reg = !clk_reg;

  // DESIGN PORTS
  logic [7:0]   lane_in_valid = '0;
  logic [7:0]   lane_in_ready;
  logic [511:0] lane_in_data = '0;
  logic [15:0]  lane_in_ew = '0;
  logic [7:0]   lane_out_valid;
  logic [7:0]   lane_out_ready = 8'hFF;
  logic [511:0] lane_out_data;
  logic [39:0]  lane_out_vreg;
  logic [15:0]  lane_out_beat;
  logic [63:0]  lane_out_be;
  logic [7:0]   lane_out_scalar;
  logic         issue_valid = 1'b0;
  logic         issue_ready;
  logic [3:0]   issue_op = '0;
  logic [1:0]   issue_sew = '0;
  logic [1:0]   issue_lmul = '0;
  logic [11:0]  issue_vl = '0;
  logic [4:0]   issue_vd = '0;
  logic [63:0]  issue_scalar = '0;
  logic [5:0]   issue_tag = '0;
  logic         issue_done_valid;
  logic [5:0]   issue_done_tag;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;
  logic [1:0]   scan_phase;

  aurillac_vpr #(
    .REDUCE_LANES (REDUCE_LANES)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .clk_reg          (clk_reg),
    .rst_reg_n        (rst_reg_n),
    .lane_in_valid    (lane_in_valid),
    .lane_in_ready    (lane_in_ready),
    .lane_in_data     (lane_in_data),
    .lane_in_ew       (lane_in_ew),
    .lane_out_valid   (lane_out_valid),
    .lane_out_ready   (lane_out_ready),
    .lane_out_data    (lane_out_data),
    .lane_out_vreg    (lane_out_vreg),
    .lane_out_beat    (lane_out_beat),
    .lane_out_be      (lane_out_be),
    .lane_out_scalar  (lane_out_scalar),
    .issue_valid      (issue_valid),
    .issue_ready      (issue_ready),
    .issue_op         (issue_op),
    .issue_sew        (issue_sew),
    .issue_lmul       (issue_lmul),
    .issue_vl         (issue_vl),
    .issue_vd         (issue_vd),
    .issue_scalar     (issue_scalar),
    .issue_tag        (issue_tag),
    .issue_done_valid (issue_done_valid),
    .issue_done_tag   (issue_done_tag),
    .reg_req          (1'b0),
    .reg_ack          (reg_ack),
    .reg_write        (1'b0),
    .reg_addr         (6'd0),
    .reg_wdata        (32'd0),
    .reg_rdata        (reg_rdata),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (16'd0),
    .scan_out         (scan_out),
    .scan_phase       (scan_phase)
  );

  // BENCH STATE
  int          errors = 0;
  int          cases_run = 0;
  int          next_id = 0;
  int          checked_beats = 0;
  longint      edge_count = 0;

  vpr_op       pending [$];                    // issued or about to be, oldest first
  logic [63:0] lane_words [8][$];
  logic [1:0]  lane_widths [8][$];
  bit          lane_taken [8];
  int          returned [8];                   // beats taken of pending[0]
  int          sources_left = 0;
  longint      final_edge = -1;                // last source beat of the newest operation
  realtime     final_time;
  longint      first_return_edge = -1;
  longint      last_return_edge = -1;
  bit          issue_taken = 0;

  int          low_edges = 0;                  // edges with rst_n low in this reset
  int          release_edges = 0;              // edges with rst_n high since it rose
  bit          in_reset = 0;
  bit          power_on = 1;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at edge %0d: %s", edge_count, message);
  endfunction

  // EDGE MONITOR
  // Outputs come straight from registers, so the values read here are the
  // ones that the edge samples.
  always @(posedge clk) begin
    edge_count++;

    if (!rst_n) begin
      if (pending.size() != 0 || sources_left != 0)
        $display("  edge %0d: core reset drops %0d operations and %0d source beats", edge_count,
                 pending.size(), sources_left);
      pending.delete();
      foreach (lane_words[l]) begin
        lane_words[l].delete();
        lane_widths[l].delete();
      end
      foreach (returned[l])
        returned[l] = 0;
      sources_left = 0;
      in_reset = 1'b1;
      low_edges++;
      release_edges = 0;
    end else begin
      if (in_reset)
        release_edges++;

      // Source beats
      for (int l = 0; l < 8; l++) begin
        if (lane_in_valid[l] && lane_in_ready[l]) begin
          if (lane_words[l].size() == 0) begin
            fail($sformatf("lane %0d source beat taken with none offered", l));
          end else begin
            void'(lane_words[l].pop_front());
            void'(lane_widths[l].pop_front());
            lane_taken[l] = 1'b1;
            sources_left--;
            if (sources_left == 0) begin
              final_edge = edge_count;
              final_time = $realtime;
            end
          end
        end
      end

      if (issue_valid && issue_ready)
        issue_taken = 1'b1;

      // Completion, ahead of this edge's beats
      if (issue_done_valid) begin
        bit complete;
        complete = pending.size() != 0;
        foreach (returned[l])
          if (complete && returned[l] < pending[0].returns.size())
            complete = 1'b0;
        if (!complete) begin
          fail($sformatf("issue_done_valid with tag %0d before any operation has all its beats taken", issue_done_tag));
        end else begin
          if (issue_done_tag !== 6'(pending[0].tag))
            fail($sformatf("issue_done_tag %0d, want %0d", issue_done_tag, pending[0].tag));
          pending[0].done_edge = edge_count;
          void'(pending.pop_front());
          foreach (returned[l])
            returned[l] = 0;
        end
      end

      // Return beats
      if (lane_out_valid != 8'd0 && first_return_edge < 0)
        first_return_edge = edge_count;
      for (int l = 0; l < 8; l++) begin
        if (lane_out_valid[l] && lane_out_ready[l]) begin
          if (pending.size() == 0 || returned[l] >= pending[0].returns.size()) begin
            fail($sformatf("lane %0d offered a return beat that no operation owes (v%0d.%0d)", l,
                           lane_out_vreg[5*l +: 5], lane_out_beat[2*l +: 2]));
          end else begin
            return_beat_t want;
            want = pending[0].returns[returned[l]];
            if (lane_out_data[64*l +: 64] !== want.data[64*l +: 64] || lane_out_be[8*l +: 8] !== want.be[8*l +: 8] ||
                lane_out_vreg[5*l +: 5] !== want.vreg || lane_out_beat[2*l +: 2] !== want.beat ||
                lane_out_scalar[l] !== want.scalar) begin
              fail($sformatf("%s lane %0d beat %0d: got %h be %h v%0d.%0d s%0d, want %h be %h v%0d.%0d s%0d",
                             op_name(pending[0].op), l, returned[l], lane_out_data[64*l +: 64], lane_out_be[8*l +: 8],
                             lane_out_vreg[5*l +: 5], lane_out_beat[2*l +: 2], lane_out_scalar[l],
                             want.data[64*l +: 64], want.be[8*l +: 8], want.vreg, want.beat, want.scalar));
            end
            returned[l]++;
            checked_beats++;
            last_return_edge = edge_count;
          end
        end
      end
    end
  end

  // RESET RULES
  // From the first edge with rst_n low to the second edge after it rises the
  // four flow-control outputs stay low, and issue_ready is high after the third.
  // The power-on reset is not checked, since outputs start unknown.
  always @(negedge clk) begin
    if (in_reset && low_edges > 0) begin
      if (!power_on && release_edges <= 2 &&
          (lane_in_ready !== 8'd0 || issue_ready !== 1'b0 || lane_out_valid !== 8'd0 || issue_done_valid !== 1'b0))
        fail($sformatf("in reset: lane_in_ready %b issue_ready %b lane_out_valid %b issue_done_valid %b, all must be low",
                       lane_in_ready, issue_ready, lane_out_valid, issue_done_valid));
      if (release_edges == 3) begin
        if (issue_ready !== 1'b1)
          fail($sformatf("issue_ready %b after the third edge past rst_n rising, must be high", issue_ready));
        in_reset = 1'b0;
        low_edges = 0;
        power_on = 1'b0;
      end
    end
  end

  // LANE SOURCE DRIVERS
  always @(negedge clk) begin
    for (int l = 0; l < 8; l++) begin
      if (!lane_in_valid[l] || lane_taken[l]) begin
        lane_in_valid[l] = lane_words[l].size() != 0;
        if (lane_in_valid[l]) begin
          lane_in_data[64*l +: 64] = lane_words[l][0];
          lane_in_ew[2*l +: 2] = lane_widths[l][0];
        end
      end
      lane_taken[l] = 1'b0;
    end
  end

  // OPERATIONS
  // Every lane sends its beats one a cycle from the issue cycle, so the last
  // lane's final source beat is taken on one known edge.
  function automatic vpr_op shape(int kind, int id, logic [63:0] offset);
    case (kind)
      0: return make_op(id, OP_SLIDEUP, 0, 2, 38, offset);
      1: return make_op(id, OP_SLIDEDN, 2, 0, 64, offset);
      default: return make_op(id, OP_SUM, 3, 1, 64, random_word());
    endcase
  endfunction

  function automatic logic [63:0] reset_offset(int kind);
    case (kind)
      0: return 64'd1024;
      1: return 64'd3;
      default: return 64'd0;
    endcase
  endfunction

  task automatic issue(vpr_op o);
    @(negedge clk);
    pending.push_back(o);
    foreach (o.sources[s]) begin
      for (int l = 0; l < 8; l++) begin
        lane_words[l].push_back(o.sources[s].data[64*l +: 64]);
        lane_widths[l].push_back(o.sources[s].ew);
      end
    end
    sources_left += 8 * o.sources.size();
    final_edge = -1;
    issue_valid = 1'b1;
    issue_op = 4'(o.op);
    issue_sew = 2'(o.sew);
    issue_lmul = 2'(o.lmul);
    issue_vl = 12'(o.vl);
    issue_vd = 5'(o.vd);
    issue_scalar = o.scalar;
    issue_tag = 6'(o.tag);
    issue_taken = 1'b0;
    while (!issue_taken)
      @(negedge clk);
    issue_valid = 1'b0;
  endtask

  task automatic wait_final_beat();
    while (final_edge < 0)
      @(negedge clk);
  endtask

  task automatic drain(int limit);
    int waited = 0;
    while (pending.size() != 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (pending.size() != 0)
      fail($sformatf("%s not done %0d cycles after its last source beat", pending[0].describe(), limit));
    pending.delete();
  endtask

  // The latency bounds hold on an idle unit with every return port ready
  function automatic int latency_bound(vpr_op o);
    if (!o.is_reduction())
      return 12;
    return ((REDUCE_LANES == 8) ? 4 : 8) * o.registers() + 18;
  endfunction

  // ONE CASE
  // rst_n falls between edges fall and fall + 1 counted from the edge that
  // takes the final source beat, and is low at the next low edges. The next
  // operation is taken twelve edges after rst_n rises.
  task automatic reset_case(int kind, int fall, int low);
    vpr_op dropped;
    vpr_op probe [$];
    string  name;

    dropped = shape(kind, next_id++, reset_offset(kind));
    name = $sformatf("%s, rst_n falling %0d edges after the final beat, low for %0d", op_name(dropped.op), fall, low);
    issue(dropped);
    wait_final_beat();
    $display("case %0d: %s (final source beat at edge %0d, %0.1f ns)", cases_run, name, final_edge, final_time);

    repeat (fall) @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    repeat (low) @(posedge clk);
    #0.3;
    rst_n = 1'b1;

    repeat (11) @(posedge clk);

    // The slide-up by VLMAX writes no byte, so a slide-up by five follows it
    probe.push_back(shape(kind, next_id++, reset_offset(kind)));
    if (kind == 0)
      probe.push_back(shape(kind, next_id++, 64'd5));
    foreach (probe[p]) begin
      int limit = latency_bound(probe[p]);
      first_return_edge = -1;
      issue(probe[p]);
      wait_final_beat();
      drain(200);
      if (first_return_edge < 0)
        fail($sformatf("%s: %s returned nothing", name, probe[p].describe()));
      else if (first_return_edge - final_edge > limit)
        fail($sformatf("%s: %s first return %0d edges after its final source beat, limit %0d", name,
                       probe[p].describe(), first_return_edge - final_edge, limit));
      else
        $display("  %s issued after the reset: first return %0d edges after its final source beat (limit %0d)",
                 probe[p].describe(), first_return_edge - final_edge, limit);
      if (probe[p].done_edge < 0)
        fail($sformatf("%s: no issue_done for %s", name, probe[p].describe()));
      else if (probe[p].done_edge != last_return_edge + 1)
        fail($sformatf("%s: issue_done at edge %0d, last return beat taken at edge %0d", name, probe[p].done_edge,
                       last_return_edge));
    end
    repeat (4) @(posedge clk);
    cases_run++;
  endtask

  // VERDICT
  task automatic finish_run();
    $display("%0d cases, %0d return beats checked", cases_run, checked_beats);
    if (errors == 0 && cases_run > 0)
      $display("PASS aurillac_vpr_reset_tb REDUCE_LANES=%0d", REDUCE_LANES);
    else
      $error("FAIL aurillac_vpr_reset_tb REDUCE_LANES=%0d with %0d errors", REDUCE_LANES, errors);
    $finish;
  endtask

  // SEQUENCE
  // +kind=, +fall= and +low= each narrow the sweep to one value.
  initial begin
    int kinds [2];
    int falls [2];
    int lows [2];
    kinds = '{0, 2};
    falls = '{0, 3};
    lows = '{2, 4};
    if ($value$plusargs("kind=%d", kinds[0]))
      kinds[1] = kinds[0];
    if ($value$plusargs("fall=%d", falls[0]))
      falls[1] = falls[0];
    if ($value$plusargs("low=%d", lows[0]))
      lows[1] = lows[0];

    #0.1;
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (4) @(posedge clk);
    #0.3;
    rst_reg_n = 1'b1;
    rst_n = 1'b1;
    repeat (6) @(posedge clk);

    for (int kind = kinds[0]; kind <= kinds[1]; kind++)
      for (int low = lows[0]; low <= lows[1]; low++)
        for (int fall = falls[0]; fall <= falls[1]; fall++)
          reset_case(kind, fall, low);
    finish_run();
  end

  initial begin
    #200000;
    fail("time limit");
    finish_run();
  end

endmodule
