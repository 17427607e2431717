`include "vpr_tb_pkg.svh"

module aurillac_vpr_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import vpr_tb_pkg::*;

  // CLOCKS AND RESETS
  real period_ns = 1.0;
  real reg_period_ns = 4.0;
  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n = 1'b1;
  logic rst_reg_n = 1'b1;

  // DESIGN PORTS
  logic [7:0] lane_in_valid = '0;
  logic [7:0] lane_in_ready;
  logic [511:0] lane_in_data = '0;
  logic [15:0] lane_in_ew = '0;
  logic [7:0] lane_out_valid;
  logic [7:0] lane_out_ready = '0;
  logic [511:0] lane_out_data;
  logic [39:0] lane_out_vreg;
  logic [15:0] lane_out_beat;
  logic [63:0] lane_out_be;
  logic [7:0] lane_out_scalar;
  logic issue_valid = 1'b0;
  logic issue_ready;
  logic [3:0] issue_op = '0;
  logic [1:0] issue_sew = '0;
  logic [1:0] issue_lmul = '0;
  logic [11:0] issue_vl = '0;
  logic [4:0] issue_vd = '0;
  logic [63:0] issue_scalar = '0;
  logic [5:0] issue_tag = '0;
  logic issue_done_valid;
  logic [5:0] issue_done_tag;
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_write = 1'b0;
  logic [5:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_out;
  logic [1:0] scan_phase;

  aurillac_vpr dut (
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
    .reg_req          (reg_req),
    .reg_ack          (reg_ack),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (16'h0000),
    .scan_out         (scan_out),
    .scan_phase       (scan_phase)
  );

  // RUN CONTROL
  string test_name = "workload";
  int seed = 1;
  bit verbose = 1'b0;
  int error_count = 0;
  longint edge_count = 0;
  longint reg_edge_count = 0;

  // Stimulus knobs, changed by the tests
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LAZY = 2;
  int ready_mode = READY_ALWAYS;
  int ready_rate[8] = '{default: 100};
  bit ready_hold[8] = '{default: 1'b0};
  int source_rate[8] = '{default: 100};
  bit lane_hold[8] = '{default: 1'b0};
  int source_stop[8] = '{default: -1};   // a lane offers nothing from this source position on
  bit sources_after_issue = 1'b0;
  int issue_rate = 100;
  bit junk_payload = 1'b0;
  bit check_ready_rise = 1'b1;
  int stall_limit = 3000;
  bit scan_window = 1'b0;              // shift and the reset after it, when the ports are not checked

  function automatic void fail(string message);
    error_count++;
    $display("ERROR at %0.2f ns (clk edge %0d): %s", $realtime, edge_count, message);
    if (error_count >= 8)
      finish_run();
  endfunction

  function automatic void finish_run();
    $display("FIGURE cycles %0d", edge_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL (%0d errors)", error_count);
      $error("test %s failed", test_name);
    end
    $finish;
  endfunction

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    if (period_ns <= 0.0)
      period_ns = 1.0;
  end

  // The register clock has a fractional phase offset, so its edges never
  // line up with clk edges.
  initial begin
    #0.01;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // A test stops clk_reg in the test modes, which do not use it. It always
  // stops low, so the register-domain clock mux sees no extra edge.
  bit reg_clock_run = 1'b1;

  initial begin
    #1.37;
    forever begin
      #(reg_period_ns / 2.0);
      if (reg_clock_run || clk_reg)
        clk_reg = ~clk_reg;
    end
  end

  // The register port is timed on clk in both test modes.
  wire reg_port_clk = scan_mode ? clk : clk_reg;

  // OPERATION AND BEAT BOOKKEEPING
  vpr_op all_ops[$];                 // pushed since the last core reset, in issue order
  int issue_position = 0;            // next operation to offer
  int done_position = 0;             // next operation owed an issue_done pulse
  int next_id = 0;
  int finished_total = 0;            // operations done since the last core reset
  int beats_total = 0;               // return beats taken on all lanes since the last core reset

  source_beat_t source_list[$];
  int source_owner[$];
  bit source_last[$];
  int lane_source_position[8];

  return_beat_t expect_list[$];
  int expect_owner[$];
  bit expect_last[$];
  int lane_return_position[8];
  int lanes_finished[$];             // per operation, lanes that took its last beat
  longint last_beat_edge[$];
  int source_lanes[$];

  // Sampled outputs, taken half a cycle before each clk edge
  logic [7:0] s_in_ready;
  logic s_issue_ready;
  logic [7:0] s_out_valid;
  logic [511:0] s_out_data;
  logic [39:0] s_out_vreg;
  logic [15:0] s_out_beat;
  logic [63:0] s_out_be;
  logic [7:0] s_out_scalar;
  logic s_done_valid;
  logic [5:0] s_done_tag;
  logic [15:0] s_scan_out;
  logic [1:0] s_scan_phase;

  // Return port protocol
  bit out_held[8] = '{default: 1'b0};
  logic [148:0] held_payload[8];

  // Reset state as seen at the clk edges
  bit reset_active = 1'b0;
  int reset_edges = 0;
  int release_edges = 0;
  bit power_on = 1'b1;
  int idle_edges = 0;
  bit transfer_seen;

  // Memory test window
  bit watch_ready = 1'b0;
  longint issue_high_edge = -1;
  int ready_low_run = 0;
  int ready_low_longest = 0;

  // Serial mode as the bench tracks it
  bit serial_on = 1'b0;
  bit serial_used = 1'b0;
  longint serial_on_edge = -1;
  longint serial_off_edge = -1;        // clearing write acknowledged, or the last core reset
  longint core_reset_edge = -1;
  int serial_checked = 0;
  longint serial_gap = -1;             // smallest, elder's issue_done to the first beat offered
  int overlap_count = 0;               // pairs that overlapped since serial_off_edge

  // Illegal issue as the bench tracks it
  int illegal_position = -1;           // first illegal operation taken since the last core reset
  int checked_beats = 0;               // return beats owed to the operations ahead of it
  int illegal_taken = 0;
  bit flag_model = 1'b0;               // STATUS[3] as the specification gives it
  bit flag_known = 1'b0;               // unknown before the first core reset and after a shift
  longint flag_edge = 0;               // last clk edge at which the model changed
  bit issue_direct = 1'b0;             // a test drives the issue port itself
  string direct_reason = "";
  bit status_read_failed = 1'b0;       // the last STATUS read failed the model
  string status_context = "";          // the case that a test reads STATUS for
  bit asserts_off = 1'b0;
  longint asserts_resume_edge = 0;

  function automatic logic [148:0] lane_payload(int lane);
    return {s_out_data[64*lane +: 64], s_out_vreg[5*lane +: 5], s_out_beat[2*lane +: 2],
            s_out_be[8*lane +: 8], s_out_scalar[lane]};
  endfunction

  function automatic void push_op(vpr_op o);
    int position;
    position = all_ops.size();
    all_ops.push_back(o);
    lanes_finished.push_back(0);
    last_beat_edge.push_back(-1);
    source_lanes.push_back(0);
    foreach (o.sources[k]) begin
      source_list.push_back(o.sources[k]);
      source_owner.push_back(position);
      source_last.push_back(k == o.sources.size() - 1);
    end
  endfunction

  function automatic void flush_state();
    all_ops.delete();
    source_list.delete();
    source_owner.delete();
    source_last.delete();
    expect_list.delete();
    expect_owner.delete();
    expect_last.delete();
    lanes_finished.delete();
    last_beat_edge.delete();
    source_lanes.delete();
    issue_position = 0;
    done_position = 0;
    finished_total = 0;
    beats_total = 0;
    for (int l = 0; l < 8; l++) begin
      lane_source_position[l] = 0;
      lane_return_position[l] = 0;
      out_held[l] = 1'b0;
    end
  endfunction

  function automatic bit work_outstanding();
    if (issue_position < all_ops.size() || done_position < issue_position)
      return 1'b1;
    for (int l = 0; l < 8; l++)
      if (lane_source_position[l] < source_list.size())
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic string beat_text(return_beat_t b, int lane);
    return $sformatf("vreg %0d beat %0d scalar %0b be %h data %h", b.vreg, b.beat, b.scalar,
                     b.be[8*lane +: 8], b.data[64*lane +: 64]);
  endfunction

  // SERIAL MODE
  // The bit is taken to be in effect from the edge at which the bench sees
  // reg_ack for the write that sets it, and only for operations whose
  // sources were complete after that edge, since no earlier wakeup is
  // possible. It is taken to be off from the edge at which the request that
  // clears it is raised. A write whose request met a core reset may or may
  // not have landed, so it is ignored.
  function automatic void mode_requested(logic [31:0] data);
    if (!data[1]) begin
      serial_on = 1'b0;
      serial_off_edge = -1;
    end
  endfunction

  function automatic void mode_acknowledged(logic [31:0] data, longint request_edge);
    if (core_reset_edge >= request_edge)
      return;
    if (data[1]) begin
      if (!serial_on)
        serial_on_edge = edge_count;
      serial_on = 1'b1;
      serial_used = 1'b1;
    end
    else begin
      serial_off_edge = edge_count;
      overlap_count = 0;
    end
  endfunction

  // Judged at the first return beat that an operation offers on any lane
  function automatic void check_order(int position);
    vpr_op younger;
    vpr_op elder;
    bit overlapped;
    if (position == 0)
      return;
    younger = all_ops[position];
    elder = all_ops[position - 1];
    overlapped = elder.done_edge < 0 || elder.done_edge >= edge_count;
    if (serial_on && younger.source_done_edge > serial_on_edge) begin
      serial_checked++;
      if (overlapped)
        fail($sformatf("serial mode: a return beat of %s offered before the cycle after issue_done of %s (%s)",
                       younger.describe(), elder.describe(),
                       (elder.done_edge < 0) ? "not yet done" : $sformatf("done at edge %0d", elder.done_edge)));
      else if (serial_gap < 0 || edge_count - elder.done_edge < serial_gap)
        serial_gap = edge_count - elder.done_edge;
    end
    if (!serial_on && serial_off_edge >= 0 && younger.source_done_edge > serial_off_edge && overlapped)
      overlap_count++;
  endfunction

  function automatic void expect_overlap(string what);
    if (overlap_count == 0)
      fail($sformatf("%s: no operation overlapped its elder after serial mode was cleared", what));
  endfunction

  // The vectors run gives the plain figures, the others add their names.
  function automatic void report_serial();
    string suffix;
    if (!serial_used)
      return;
    suffix = (test_name == "vectors") ? "" : {"_", test_name};
    $display("FIGURE serial_ops%s %0d", suffix, serial_checked);
    $display("FIGURE serial_gap_cycles%s %0d", suffix, serial_gap);
    if (serial_checked == 0)
      fail("serial mode was set, but no operation was checked under its rule");
  endfunction

  // PORT ENGINE
  initial begin : engine
    flush_state();
    forever begin
      @(negedge clk);
      s_in_ready = lane_in_ready;
      s_issue_ready = issue_ready;
      s_out_valid = lane_out_valid;
      s_out_data = lane_out_data;
      s_out_vreg = lane_out_vreg;
      s_out_beat = lane_out_beat;
      s_out_be = lane_out_be;
      s_out_scalar = lane_out_scalar;
      s_done_valid = issue_done_valid;
      s_done_tag = issue_done_tag;
      s_scan_out = scan_out;
      s_scan_phase = scan_phase;

      @(posedge clk);
      edge_count++;
      commit_edge();

      #(period_ns * 0.2);
      drive_inputs();
    end
  end

  task automatic commit_edge();
    bit quiet;
    transfer_seen = 1'b0;
    if (scan_window) begin
      flag_known = 1'b0;
      flag_edge = edge_count;
      return;
    end

    // RESET RULES
    // Power-on gets two edges of grace, since outputs start unknown until the
    // reset has acted.
    quiet = reset_active && reset_edges >= (power_on ? 3 : 1) && release_edges < 3;
    if (quiet) begin
      if (s_in_ready !== 8'h00 || s_issue_ready !== 1'b0 || s_out_valid !== 8'h00 || s_done_valid !== 1'b0)
        fail($sformatf("core reset: lane_in_ready %b issue_ready %b lane_out_valid %b issue_done_valid %b, all must be low",
                       s_in_ready, s_issue_ready, s_out_valid, s_done_valid));
    end
    // Only issue_ready is held to rising at the third edge. A lane may keep
    // lane_in_ready low until the beat's operation has been issued.
    if (reset_active && release_edges == 3 && check_ready_rise) begin
      if (s_issue_ready !== 1'b1)
        fail($sformatf("issue_ready %b after the third clk edge past rst_n rising, must be high", s_issue_ready));
    end
    if (!reset_active && !power_on && illegal_position < 0) begin
      if ($isunknown({s_in_ready, s_issue_ready, s_out_valid, s_done_valid, s_scan_out, s_scan_phase}))
        fail("unknown value on a control output");
      if ($isunknown({s_out_data, s_out_vreg, s_out_beat, s_out_be, s_out_scalar, s_done_tag}))
        fail("unknown value on a data output");
    end

    if (!rst_n) begin
      if (!reset_active || release_edges > 0)
        flush_state();
      serial_on = 1'b0;
      serial_off_edge = edge_count;
      core_reset_edge = edge_count;
      overlap_count = 0;
      illegal_position = -1;
      asserts_resume_edge = edge_count + 12;
      if (flag_model || !flag_known) begin
        flag_model = 1'b0;
        flag_known = 1'b1;
        flag_edge = edge_count;
      end
      reset_active = 1'b1;
      reset_edges++;
      release_edges = 0;
      return;
    end
    if (reset_active) begin
      release_edges++;
      if (release_edges > 3) begin
        reset_active = 1'b0;
        reset_edges = 0;
        power_on = 1'b0;
      end
    end

    // The unit's own assertions are off from an illegal operation until ten
    // edges after the core leaves reset. Some look back six edges, and that
    // history belongs to the unspecified window.
    if (asserts_off && illegal_position < 0 && edge_count >= asserts_resume_edge) begin
      $asserton;
      asserts_off = 1'b0;
    end

    if (watch_ready) begin
      if (s_issue_ready === 1'b1)
        issue_high_edge = edge_count;
      if (s_issue_ready === 1'b0 && s_in_ready === 8'h00)
        ready_low_run++;
      else
        ready_low_run = 0;
      if (ready_low_run > ready_low_longest)
        ready_low_longest = ready_low_run;
    end

    // ISSUE_DONE
    // Checked ahead of this edge's return beats, because the pulse belongs to
    // beats taken at earlier edges.
    if (illegal_position >= 0 && done_position >= illegal_position) begin
      // pulses from the illegal operation on are not specified
    end
    else if (s_done_valid === 1'b1) begin
      if (done_position >= issue_position || lanes_finished[done_position] < 8) begin
        fail($sformatf("issue_done_valid with tag %0d, but no operation has all its beats taken", s_done_tag));
      end
      else begin
        vpr_op o;
        o = all_ops[done_position];
        if (s_done_tag !== 6'(o.tag))
          fail($sformatf("issue_done_tag %0d, expected %0d for %s", s_done_tag, o.tag, o.describe()));
        if (edge_count != last_beat_edge[done_position] + 1)
          fail($sformatf("issue_done for %s at edge %0d, last beat taken at edge %0d", o.describe(),
                         edge_count, last_beat_edge[done_position]));
        o.done_edge = edge_count;
        if (verbose)
          $display("done: %s issued %0d sources in %0d first return %0d done %0d", o.describe(), o.issue_edge,
                   o.source_done_edge, o.first_return_edge, o.done_edge);
        done_position++;
        finished_total++;
        transfer_seen = 1'b1;
      end
    end
    else if (done_position < issue_position && lanes_finished[done_position] == 8 &&
             edge_count == last_beat_edge[done_position] + 1) begin
      fail($sformatf("no issue_done in the cycle after the last beat of %s", all_ops[done_position].describe()));
      done_position++;
    end

    // ISSUE
    if (issue_valid && s_issue_ready === 1'b1 && issue_direct) begin
      fail($sformatf("issue_ready high with %s, and the operation offered was taken", direct_reason));
    end
    else if (issue_valid && s_issue_ready === 1'b1) begin
      vpr_op o;
      o = all_ops[issue_position];
      o.issue_edge = edge_count;
      if (o.is_illegal()) begin
        illegal_taken++;
        if (illegal_position < 0) begin
          illegal_position = issue_position;
          checked_beats = expect_list.size();
          $assertoff;
          asserts_off = 1'b1;
        end
        if (!flag_model || !flag_known) begin
          flag_model = 1'b1;
          flag_known = 1'b1;
          flag_edge = edge_count;
        end
        if (verbose)
          $display("illegal issue: %s taken at edge %0d", o.describe(), edge_count);
      end
      foreach (o.returns[k]) begin
        expect_list.push_back(o.returns[k]);
        expect_owner.push_back(issue_position);
        expect_last.push_back(k == o.returns.size() - 1);
      end
      issue_position++;
      transfer_seen = 1'b1;
    end

    // LANE SOURCES
    for (int l = 0; l < 8; l++) begin
      if (lane_in_valid[l] && s_in_ready[l] === 1'b1) begin
        int position;
        position = lane_source_position[l];
        if (source_owner[position] >= issue_position && !(illegal_position >= 0 && source_owner[position] >= illegal_position))
          fail($sformatf("lane %0d: a source beat of %s was accepted before the operation was issued", l,
                         all_ops[source_owner[position]].describe()));
        if (source_last[position]) begin
          source_lanes[source_owner[position]]++;
          if (source_lanes[source_owner[position]] == 8)
            all_ops[source_owner[position]].source_done_edge = edge_count;
        end
        lane_source_position[l]++;
        transfer_seen = 1'b1;
      end
    end

    // LANE RETURNS
    for (int l = 0; l < 8; l++) begin
      if (illegal_position >= 0 && lane_return_position[l] >= checked_beats) begin
        out_held[l] = 1'b0;
        if (s_out_valid[l] === 1'b1 && lane_out_ready[l])
          transfer_seen = 1'b1;
        continue;
      end
      if (out_held[l]) begin
        if (s_out_valid[l] !== 1'b1)
          fail($sformatf("lane %0d: lane_out_valid fell before the beat was taken", l));
        else if (lane_payload(l) !== held_payload[l])
          fail($sformatf("lane %0d: return payload changed before the beat was taken", l));
      end
      out_held[l] = (s_out_valid[l] === 1'b1) && !lane_out_ready[l];
      held_payload[l] = lane_payload(l);

      // Wake rule: a return beat may be offered only after every lane has
      // had all source beats of its operation accepted, including the
      // registers that a slide-up never reads.
      if (s_out_valid[l] === 1'b1 && lane_return_position[l] < expect_list.size()) begin
        vpr_op owner;
        owner = all_ops[expect_owner[lane_return_position[l]]];
        if ((owner.source_done_edge < 0 || owner.source_done_edge >= edge_count) && !owner.woke_early) begin
          owner.woke_early = 1'b1;
          fail($sformatf("lane %0d offers a return beat of %s with %0d of 8 lanes through its sources", l,
                         owner.describe(), source_lanes[expect_owner[lane_return_position[l]]]));
        end
        if (owner.offer_edge < 0) begin
          owner.offer_edge = edge_count;
          check_order(expect_owner[lane_return_position[l]]);
        end
      end

      if (s_out_valid[l] === 1'b1 && lane_out_ready[l]) begin
        int position;
        return_beat_t want;
        bit bad;
        position = lane_return_position[l];
        transfer_seen = 1'b1;
        if (position >= expect_list.size()) begin
          fail($sformatf("lane %0d: unexpected return beat vreg %0d beat %0d scalar %0b data %h", l,
                         s_out_vreg[5*l +: 5], s_out_beat[2*l +: 2], s_out_scalar[l], s_out_data[64*l +: 64]));
          continue;
        end
        want = expect_list[position];
        bad = s_out_vreg[5*l +: 5] !== want.vreg || s_out_beat[2*l +: 2] !== want.beat ||
              s_out_scalar[l] !== want.scalar || s_out_be[8*l +: 8] !== want.be[8*l +: 8] ||
              s_out_data[64*l +: 64] !== want.data[64*l +: 64];
        if (bad)
          fail($sformatf("lane %0d, return beat %0d of %s:\n  got  vreg %0d beat %0d scalar %0b be %h data %h\n  want %s",
                         l, position, all_ops[expect_owner[position]].describe(), s_out_vreg[5*l +: 5],
                         s_out_beat[2*l +: 2], s_out_scalar[l], s_out_be[8*l +: 8], s_out_data[64*l +: 64],
                         beat_text(want, l)));
        if (all_ops[expect_owner[position]].first_return_edge < 0)
          all_ops[expect_owner[position]].first_return_edge = edge_count;
        if (l == 0)
          beats_total++;
        if (expect_last[position]) begin
          lanes_finished[expect_owner[position]]++;
          last_beat_edge[expect_owner[position]] = edge_count;
        end
        lane_return_position[l]++;
      end
    end

    // PROGRESS WATCHDOG
    if (work_outstanding() && !transfer_seen && illegal_position < 0)
      idle_edges++;
    else
      idle_edges = 0;
    if (idle_edges > stall_limit) begin
      fail($sformatf("no transfer for %0d cycles with work outstanding: issued %0d of %0d, done %0d",
                     idle_edges, issue_position, all_ops.size(), done_position));
      finish_run();
    end
  endtask

  task automatic drive_inputs();
    // RETURN READY
    for (int l = 0; l < 8; l++) begin
      bit ready;
      case (ready_mode)
        READY_RANDOM: ready = $urandom_range(99) < ready_rate[l];
        // A lazy lane raises ready only after it has seen valid, and drops it
        // after each beat it takes.
        READY_LAZY: ready = (s_out_valid[l] === 1'b1) && !lane_out_ready[l] && ($urandom_range(99) < ready_rate[l]);
        default: ready = 1'b1;
      endcase
      lane_out_ready[l] = ready && !ready_hold[l];
    end

    if (!rst_n) begin
      if (!issue_direct)
        issue_valid = 1'b0;
      lane_in_valid = '0;
      return;
    end

    // ISSUE
    if (!issue_direct && !(issue_valid && s_issue_ready !== 1'b1)) begin
      if (issue_position < all_ops.size() && $urandom_range(99) < issue_rate) begin
        vpr_op o;
        o = all_ops[issue_position];
        issue_valid = 1'b1;
        issue_op = 4'(o.op);
        issue_sew = 2'(o.sew);
        issue_lmul = 2'(o.lmul);
        issue_vl = 12'(o.vl);
        issue_vd = 5'(o.vd);
        issue_scalar = o.scalar;
        issue_tag = 6'(o.tag);
      end
      else begin
        issue_valid = 1'b0;
        if (junk_payload) begin
          issue_op = 4'($urandom());
          issue_scalar = random_word();
        end
      end
    end

    // LANE SOURCES
    for (int l = 0; l < 8; l++) begin
      int position;
      if (lane_in_valid[l] && s_in_ready[l] !== 1'b1)
        continue;
      position = lane_source_position[l];
      if (position < source_list.size() && !lane_hold[l] && (source_stop[l] < 0 || position < source_stop[l]) &&
          (!sources_after_issue || source_owner[position] < issue_position) &&
          $urandom_range(99) < source_rate[l]) begin
        lane_in_valid[l] = 1'b1;
        lane_in_data[64*l +: 64] = source_list[position].data[64*l +: 64];
        lane_in_ew[2*l +: 2] = source_list[position].ew;
      end
      else begin
        lane_in_valid[l] = 1'b0;
        if (junk_payload) begin
          lane_in_data[64*l +: 64] = random_word();
        end
      end
    end
  endtask

  // REGISTER PORT
  int reg_reset_edges = 0;
  int reg_release_edges = 99;
  logic s_reg_ack = 1'b0;
  logic s_reg_req = 1'b0;
  logic [31:0] s_reg_rdata = '0;

  initial begin : register_monitor
    forever begin
      @(negedge reg_port_clk);
      if (reg_edge_count > 2 && !scan_window) begin
        if ((reg_reset_edges >= 1 || reg_release_edges < 3) && reg_ack !== 1'b0)
          fail($sformatf("reg_ack %b during or within three clk_reg edges of a register-domain reset", reg_ack));
        if (s_reg_ack === 1'b0 && reg_ack === 1'b1 && s_reg_req !== 1'b1)
          fail("reg_ack rose without a request");
        if (s_reg_ack === 1'b1 && reg_ack === 1'b1 && reg_rdata !== s_reg_rdata && !reg_write)
          fail("reg_rdata changed while reg_ack was high");
        if (reg_release_edges >= 3 && $isunknown(reg_ack))
          fail("unknown value on reg_ack");
      end
      s_reg_ack = reg_ack;
      s_reg_req = reg_req;
      s_reg_rdata = reg_rdata;
      @(posedge reg_port_clk);
      reg_edge_count++;
      if (!rst_reg_n) begin
        reg_reset_edges++;
        reg_release_edges = 0;
      end
      else begin
        reg_reset_edges = 0;
        if (reg_release_edges < 99)
          reg_release_edges++;
      end
    end
  end

  // ILLEGAL ISSUE FLAG
  // A STATUS read is performed at some clk edge after its request rises and
  // before reg_ack rises. Its bit 3 is checked only where the flag cannot
  // have changed in that window, so a read that meets an accepting edge or a
  // core reset is left out.
  longint request_edge_seen = 0;

  always @(posedge reg_req)
    request_edge_seen = edge_count;

  initial begin : status_monitor
    forever begin
      @(negedge reg_port_clk);
      if (!scan_window && flag_known && reg_req === 1'b1 && reg_write === 1'b0 && reg_addr === REG_STATUS &&
          s_reg_ack === 1'b0 && reg_ack === 1'b1) begin
        if ($isunknown(reg_rdata[3])) begin
          status_read_failed = 1'b1;
          fail($sformatf("STATUS reads %h, illegal_issue is unknown%s", reg_rdata, status_context));
        end
        else if (flag_edge <= request_edge_seen && reg_rdata[3] !== flag_model) begin
          status_read_failed = 1'b1;
          fail($sformatf("STATUS reads %h for a request raised after edge %0d, illegal_issue must be %0d (last changed at edge %0d)%s",
                         reg_rdata, request_edge_seen, flag_model, flag_edge, status_context));
        end
      end
    end
  end

  bit reg_abandon = 1'b0;

  function automatic real reg_skew();
    return (scan_mode ? period_ns : reg_period_ns) * 0.2;
  endfunction

  // Four-phase access as the requester sees it. A register-domain reset
  // abandons it.
  task automatic reg_access(input bit write, input logic [5:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit completed, input bit immediate = 1'b0);
    int waited;
    longint request_edge;
    bit mode_write;
    completed = 1'b0;
    read_data = 'x;
    if (!immediate) begin
      @(posedge reg_port_clk);
      #(reg_skew());
    end
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    request_edge = edge_count;
    mode_write = write && address == REG_MODE;
    if (mode_write)
      mode_requested(data);
    waited = 0;
    do begin
      @(negedge reg_port_clk);
      waited++;
      if (reg_abandon || !rst_reg_n) begin
        reg_req = 1'b0;
        return;
      end
      if (waited > 2000) begin
        fail($sformatf("no reg_ack for the access to address %h", address));
        reg_req = 1'b0;
        return;
      end
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    if (mode_write)
      mode_acknowledged(data, request_edge);
    @(posedge reg_port_clk);
    #(reg_skew());
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_port_clk);
      waited++;
      if (waited > 200) begin
        fail("reg_ack stays high after reg_req fell");
        return;
      end
    end while (reg_ack !== 1'b0 && rst_reg_n);
    completed = 1'b1;
  endtask

  // Background access, for requests that a reset interrupts
  bit access_busy = 1'b0;
  logic [31:0] access_value;
  bit access_completed;

  task automatic start_access(input bit write, input logic [5:0] address, input logic [31:0] data,
                              input bit immediate = 1'b0);
    access_busy = 1'b1;
    fork
      begin
        reg_access(write, address, data, access_value, access_completed, immediate);
        access_busy = 1'b0;
      end
    join_none
  endtask

  task automatic reg_read(input logic [5:0] address, output logic [31:0] data);
    bit completed;
    reg_access(1'b0, address, 32'h0, data, completed);
  endtask

  task automatic reg_write_value(input logic [5:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit completed;
    reg_access(1'b1, address, data, unused, completed);
  endtask

  task automatic expect_reg(input logic [5:0] address, input logic [31:0] mask, input logic [31:0] want,
                            input string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (want & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, want, mask));
  endtask

  // TEST HELPERS
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic vpr_op add(int op, int sew, int lmul, int vl, logic [63:0] scalar,
                                index_pattern_t index_pattern = INDEX_RANDOM,
                                mask_pattern_t mask_pattern = MASK_RANDOM, int half = 0);
    vpr_op o;
    o = make_op(next_id, op, sew, lmul, vl, scalar, index_pattern, mask_pattern, half);
    next_id++;
    if (vl > o.vlmax())
      fail($sformatf("bench: %s has vl above VLMAX", o.describe()));
    push_op(o);
    return o;
  endfunction

  // Both halves of the split SEW-8 gather, sharing one data group
  function automatic void add_split_gather(int vl, index_pattern_t pattern);
    vpr_op first;
    vpr_op second;
    first = add(OP_GATHER, 0, 3, vl, 64'h0, pattern, MASK_RANDOM, 0);
    second = make_op(next_id, OP_GATHER, 0, 3, vl, 64'h0, pattern, MASK_RANDOM, 1);
    next_id++;
    second.vd = first.vd;
    second.vs1 = first.vs1;
    second.vs2 = first.vs2;
    second.data_bytes = first.data_bytes;
    second.set_index_shape();
    second.build_sources();
    second.predict();
    push_op(second);
  endfunction

  function automatic int vl_of_class(int vl_class, int vlmax);
    case (vl_class % 4)
      0: return 0;
      1: return 1;
      2: return 2 + $urandom_range(vlmax - 3);
      default: return vlmax;
    endcase
  endfunction

  function automatic logic [63:0] offset_of_class(int offset_class, int sew, int vlmax);
    int per_beat;
    per_beat = 64 >> sew;
    case (offset_class % 7)
      0: return 64'd0;
      1: return 64'($urandom_range(1, 7));
      2: return 64'($urandom_range(1, vlmax - 1) | 1);
      3: return 64'(per_beat * $urandom_range(1, vlmax / per_beat - 1 > 0 ? vlmax / per_beat - 1 : 1));
      4: return 64'(vlmax);
      5: return 64'(vlmax + $urandom_range(1, 300));
      default: return ($urandom_range(1) != 0) ? 64'hffff_ffff_ffff_ffff : {1'b1, 31'($urandom()), 32'($urandom())};
    endcase
  endfunction

  // Slide-up offsets by the number of group registers read, m = n -
  // floor(min(off, VLMAX) * SEW / 2048). Class 0 and 3 give m = 1, class 1
  // and 2 give m = 0, class 4 and 5 give m = n - 1, class 6 gives m = n, and
  // class 7 is a random multiple of the register length.
  function automatic logic [63:0] slideup_offset(int offset_class, int sew, int lmul);
    int per_register;
    int registers;
    per_register = 256 >> sew;
    registers = 1 << lmul;
    case (offset_class % 8)
      0: return 64'(registers * per_register - 1);
      1: return 64'(registers * per_register);
      2: return ($urandom_range(1) != 0) ? {32'($urandom()) | 32'h1, 32'($urandom())} : 64'(4096 + $urandom_range(4095));
      3: return 64'((registers - 1) * per_register);
      4: return 64'(per_register);
      5: return 64'(per_register + $urandom_range(per_register - 1));
      6: return 64'($urandom_range(1, per_register - 1));
      default: return 64'(per_register * $urandom_range(1, registers));
    endcase
  endfunction

  function automatic int registers_read(vpr_op o);
    logic [63:0] offset;
    offset = (o.scalar < 64'(o.vlmax())) ? o.scalar : 64'(o.vlmax());
    return o.registers() - int'(offset * 64'(8 << o.sew) / 64'd2048);
  endfunction

  // Each slide of a train returns one beat a cycle once its sources are in:
  // within 4n cycles of the slide before it, or within the slide latency of
  // its own last source beat, whichever is later.
  function automatic void check_slide_train(int first, int count, string what);
    for (int k = first + 1; k < first + count; k++) begin
      longint due;
      due = all_ops[k - 1].first_return_edge + 4 * all_ops[k - 1].registers();
      if (all_ops[k].source_done_edge + 12 > due)
        due = all_ops[k].source_done_edge + 12;
      if (all_ops[k].first_return_edge > due)
        fail($sformatf("%s: slide %0d (%s) returned at edge %0d, due by %0d", what, k - first,
                       all_ops[k].describe(), all_ops[k].first_return_edge, due));
    end
  endfunction

  function automatic int random_vl(int vlmax);
    case ($urandom_range(5))
      0: return 0;
      1: return vlmax;
      2: return 1;
      default: return $urandom_range(1, vlmax);
    endcase
  endfunction

  // One operation of any kind, within the rules of the issue stage
  function automatic void add_random_op();
    int kind;
    int sew;
    int lmul;
    int op;
    int vlmax;
    kind = $urandom_range(99);
    sew = $urandom_range(3);
    lmul = $urandom_range(3);
    vlmax = (256 << lmul) >> sew;
    if (kind < 40) begin
      op = $urandom_range(OP_SLIDE1DN);
      add(op, sew, lmul, random_vl(vlmax), ($urandom_range(3) == 0) ? random_word() : 64'($urandom_range(vlmax + 8)));
    end
    else if (kind < 55) begin
      if (sew == 0 && lmul == 3)
        add_split_gather(random_vl(vlmax), index_pattern_t'($urandom_range(5)));
      else
        add(OP_GATHER, sew, lmul, random_vl(vlmax), 64'h0, index_pattern_t'($urandom_range(5)));
    end
    else if (kind < 65) begin
      if (sew == 0 && lmul == 3)
        lmul = 2;
      vlmax = (256 << lmul) >> sew;
      add(OP_GATHEREI, sew, lmul, random_vl(vlmax), 64'h0, index_pattern_t'($urandom_range(5)));
    end
    else if (kind < 75) begin
      add(OP_COMPRESS, sew, lmul, random_vl(vlmax), 64'h0, INDEX_RANDOM, mask_pattern_t'($urandom_range(3)));
    end
    else begin
      add($urandom_range(OP_SUM, OP_XOR), sew, lmul, random_vl(vlmax), random_word());
    end
  endfunction

  // Waits for every pushed operation to finish, then a little longer so
  // that a stray beat or pulse is caught.
  task automatic wait_idle();
    while (work_outstanding())
      @(posedge clk);
    cycles(8);
    for (int l = 0; l < 8; l++)
      if (lane_return_position[l] != expect_list.size())
        fail($sformatf("lane %0d took %0d return beats of %0d", l, lane_return_position[l], expect_list.size()));
  endtask

  // First-return spacing of a run of back-to-back operations
  function automatic int spacing(int first, int count);
    longint span;
    span = all_ops[first + count - 1].first_return_edge - all_ops[first + 1].first_return_edge;
    return int'((span + count - 3) / (count - 2));
  endfunction

  task automatic power_on_reset();
    #(period_ns * 0.1);
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    cycles(10);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    cycles(6);
  endtask

  task automatic core_reset(int length);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    cycles(length);
    #(period_ns * 0.1);
    rst_n = 1'b1;
  endtask

  // TESTS
  `include "vpr_tb_tests.svh"

  // WATCHDOG
  initial begin
    #(400000.0 * period_ns);
    fail("watchdog: the run did not finish in 400,000 cycles");
    finish_run();
  end

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "slides": test_slides();
      "gathers": test_gathers();
      "reductions": test_reductions();
      "random": test_random();
      "lazy": test_lazy();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "regs_bist": test_regs_bist();
      "bist_fault": test_bist_fault();
      "vectors": test_vectors();
      "latency": test_latency();
      "illegal_issue": begin
        illegal_issue_wanted = 1'b1;
        wait (!illegal_issue_wanted);
      end
      default: fail($sformatf("unknown test %s", name));
    endcase
    wait_idle();
  endtask

  // Every run sends legal operations only, or ends its illegal ones with a
  // core reset, so the flag must read 0 at the end.
  task automatic check_flag_clear();
    logic [31:0] value;
    reg_read(REG_STATUS, value);
    if (value[3] !== 1'b0)
      fail($sformatf("STATUS reads %h at the end of the run, illegal_issue must be 0", value));
  endtask

  // A run may chain tests with commas (+test=latency,illegal_issue), since
  // the sign-off bench takes at most twelve runs.
  initial begin
    string names[$];
    int start;
    void'($urandom(seed));
    power_on_reset();
    start = 0;
    for (int k = 0; k <= test_name.len(); k++)
      if (k == test_name.len() || test_name[k] == ",") begin
        names.push_back(test_name.substr(start, k - 1));
        start = k + 1;
      end
    foreach (names[k])
      run_test(names[k]);
    report_serial();
    check_flag_clear();
    finish_run();
  end

endmodule
