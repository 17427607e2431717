`timescale 1ns/1ps
module aurillac_vpr_smoke_tb #(
  parameter int REDUCE_LANES = 8
);

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n = 1'b0;
  logic rst_reg_n = 1'b0;

  always #0.5 clk = !clk;
  always #2.0 clk_reg = !clk_reg;

  // DESIGN PORTS
  logic [7:0]   lane_in_valid = '0;
  logic [7:0]   lane_in_ready;
  logic [511:0] lane_in_data = '0;
  logic [15:0]  lane_in_ew = '0;
  logic [7:0]   lane_out_valid;
  logic [7:0]   lane_out_ready = '0;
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

  // TRAFFIC RECORDS
  typedef struct packed {
    logic [63:0] data;
    logic [1:0]  ew;
  } source_t;

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  be;
    logic [4:0]  vreg;
    logic [1:0]  beat;
    logic        scalar;
  } result_t;

  typedef struct {
    int               op;
    int               sew;
    int               lmul;
    int               vl;
    int               vd;
    longint unsigned  scalar;
    int               tag;
    bit               spread;           // gather indices of a row in eight banks
  } operation_t;

  source_t    source_queue [8][$];
  result_t    expect_queue [8][$];
  int         tag_queue [$];
  int         errors = 0;
  int         checked_beats = 0;
  int         finished_ops = 0;
  longint     cycle = 0;
  int         source_gap_percent = 0;
  int         ready_low_percent = 0;
  longint     first_return [$];
  longint     last_source_cycle;
  longint     first_out_cycle;
  bit         watch_first = 0;
  bit         first_beat_conflict = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // REFERENCE MODEL
  function automatic longint unsigned element(input byte unsigned group[], input int index, input int width);
    longint unsigned value = 0;
    for (int k = 0; k < width; k++) begin
      value |= longint'(group[index * width + k]) << (8 * k);
    end
    return value;
  endfunction

  function automatic longint unsigned sign_extend(input longint unsigned value, input int width);
    if (width == 8) return value;
    if (value[8 * width - 1]) return value | (~64'd0 << (8 * width));
    return value;
  endfunction

  function automatic longint unsigned combine(input int func, input longint unsigned a, input longint unsigned b, input int width);
    longint unsigned mask = (width == 8) ? ~64'd0 : ((64'd1 << (8 * width)) - 1);
    longint signed sa = longint'(sign_extend(a, width));
    longint signed sb = longint'(sign_extend(b, width));
    case (func)
      0: return (a + b) & mask;
      1: return (sa > sb) ? a : b;
      2: return (a > b) ? a : b;
      3: return (sa < sb) ? a : b;
      4: return (a < b) ? a : b;
      5: return a & b;
      6: return a | b;
      default: return a ^ b;
    endcase
  endfunction

  task automatic add_operation(input operation_t o);
    int width = 1 << o.sew;
    int regs = 1 << o.lmul;
    int bytes = regs * 256;
    int vlmax = bytes / width;
    byte unsigned source [];
    byte unsigned result [];
    bit enable [];
    longint unsigned offset;

    source = new[bytes];
    result = new[bytes];
    enable = new[bytes];
    foreach (source[b]) source[b] = $urandom;
    foreach (result[b]) result[b] = 0;
    foreach (enable[b]) enable[b] = 0;

    // Index or mask registers go first
    if (o.op >= 4 && o.op <= 6) begin
      int index_width = (o.op == 5) ? 2 : width;
      int index_regs;
      bit split = (o.op == 4) && (o.sew == 0) && (o.lmul == 3);
      int half = split ? int'(o.scalar[10]) : 0;
      int first_element = half * 1024;
      int elements = split ? 1024 : vlmax;
      byte unsigned index_group [];
      int packed_count = 0;
      case (o.op)
        4: index_regs = split ? 4 : regs;
        5: index_regs = (regs * 2 / width < 1) ? 1 : regs * 2 / width;
        default: index_regs = 1;
      endcase
      index_group = new[index_regs * 256];
      foreach (index_group[b]) index_group[b] = $urandom;
      // Indices mostly inside the group, some past it, some with upper bits set
      if (o.op != 6 && o.spread) begin
        for (int row = 0; row < index_regs * 256 / index_width / 8; row++) begin
          int banks [8] = '{0, 1, 2, 3, 4, 5, 6, 7};
          banks.shuffle();
          for (int j = 0; j < 8; j++) begin
            longint unsigned word = 8 * $urandom_range(bytes / 64 - 1) + banks[j];
            longint unsigned value = word * 8 / width + $urandom_range(8 / width - 1);
            for (int k = 0; k < index_width; k++) index_group[(8*row + j)*index_width + k] = value[8*k +: 8];
          end
        end
      end else if (o.op != 6) begin
        for (int e = 0; e < index_regs * 256 / index_width; e++) begin
          longint unsigned value;
          case ($urandom_range(9))
            0: value = vlmax + $urandom_range(300);
            1: value = {$urandom, $urandom};
            default: value = $urandom_range(vlmax - 1);
          endcase
          for (int k = 0; k < index_width; k++) index_group[e*index_width + k] = value[8*k +: 8];
        end
      end
      // Bank conflicts in the rows of the first return beat. A bank is one
      // lane's staging memory, and two elements on one of its words share a read.
      first_beat_conflict = 0;
      if (o.op != 6) begin
        for (int row = 0; row < 8 / width; row++) begin
          for (int a = 0; a < 8; a++) begin
            for (int b = a + 1; b < 8; b++) begin
              longint unsigned index_a = element(index_group, 8 * row + a, index_width);
              longint unsigned index_b = element(index_group, 8 * row + b, index_width);
              longint unsigned word_a = index_a * width / 8;
              longint unsigned word_b = index_b * width / 8;
              if (index_a < vlmax && index_b < vlmax && word_a % 8 == word_b % 8 && word_a != word_b)
                first_beat_conflict = 1;
            end
          end
        end
      end

      for (int r = 0; r < index_regs; r++) begin
        for (int beat = 0; beat < 4; beat++) begin
          for (int l = 0; l < 8; l++) begin
            source_t s;
            for (int k = 0; k < 8; k++) s.data[8*k +: 8] = index_group[r*256 + beat*64 + l*8 + k];
            s.ew = 2'((o.op == 5) ? 1 : o.sew);
            source_queue[l].push_back(s);
          end
        end
      end
      if (o.op == 6) begin
        for (int i = 0; i < o.vl; i++) begin
          if (index_group[i / 8][i % 8]) begin
            longint unsigned value = element(source, i, width);
            for (int k = 0; k < width; k++) begin
              result[packed_count*width + k] = value[8*k +: 8];
              enable[packed_count*width + k] = 1;
            end
            packed_count++;
          end
        end
      end else begin
        for (int i = first_element; i < first_element + elements && i < o.vl; i++) begin
          longint unsigned index = element(index_group, i - first_element, index_width);
          longint unsigned value = 0;
          if (index_width >= 4 && (index >> 16) != 0) index = 64'hFFFF;
          if (index < vlmax) value = element(source, int'(index), width);
          for (int k = 0; k < width; k++) begin
            result[i*width + k] = value[8*k +: 8];
            enable[i*width + k] = 1;
          end
        end
      end
    end

    for (int r = 0; r < regs; r++) begin
      for (int beat = 0; beat < 4; beat++) begin
        for (int l = 0; l < 8; l++) begin
          source_t s;
          for (int k = 0; k < 8; k++) s.data[8*k +: 8] = source[r*256 + beat*64 + l*8 + k];
          s.ew = 2'(o.sew);
          source_queue[l].push_back(s);
        end
      end
    end

    if (o.op >= 4 && o.op <= 6) begin
      bit split = (o.op == 4) && (o.sew == 0) && (o.lmul == 3);
      int first_reg = split ? 4 * int'(o.scalar[10]) : 0;
      int count_regs = split ? 4 : regs;
      for (int r = first_reg; r < first_reg + count_regs; r++) begin
        for (int beat = 0; beat < 4; beat++) begin
          for (int l = 0; l < 8; l++) begin
            result_t e;
            for (int k = 0; k < 8; k++) begin
              e.data[8*k +: 8] = result[r*256 + beat*64 + l*8 + k];
              e.be[k] = enable[r*256 + beat*64 + l*8 + k];
            end
            e.vreg = 5'(o.vd + r);
            e.beat = 2'(beat);
            e.scalar = 1'b0;
            expect_queue[l].push_back(e);
          end
        end
      end
    end else if (o.op < 4) begin
      offset = (o.op < 2) ? o.scalar : 1;
      for (int i = 0; i < o.vl; i++) begin
        longint unsigned value;
        bit take = 1;
        bit inside_group = 1;
        longint source_index;
        case (o.op)
          0: begin
            take = i >= offset;
            source_index = i - offset;
          end
          1: begin
            inside_group = (offset < vlmax) && (i + offset < vlmax);
            source_index = i + offset;
          end
          2: begin
            inside_group = i != 0;
            source_index = i - 1;
          end
          default: begin
            inside_group = i != o.vl - 1;
            source_index = i + 1;
          end
        endcase
        if (take) begin
          if (inside_group) begin
            value = element(source, int'(source_index), width);
          end else if (o.op >= 2) begin
            value = o.scalar;
          end else begin
            value = 0;
          end
          for (int k = 0; k < width; k++) begin
            result[i*width + k] = value[8*k +: 8];
            enable[i*width + k] = 1;
          end
        end
      end
      for (int r = 0; r < regs; r++) begin
        for (int beat = 0; beat < 4; beat++) begin
          for (int l = 0; l < 8; l++) begin
            result_t e;
            for (int k = 0; k < 8; k++) begin
              e.data[8*k +: 8] = result[r*256 + beat*64 + l*8 + k];
              e.be[k] = enable[r*256 + beat*64 + l*8 + k];
            end
            e.vreg = 5'(o.vd + r);
            e.beat = 2'(beat);
            e.scalar = 1'b0;
            expect_queue[l].push_back(e);
          end
        end
      end
    end else begin
      longint unsigned mask = (width == 8) ? ~64'd0 : ((64'd1 << (8 * width)) - 1);
      longint unsigned total = o.scalar & mask;
      for (int i = 0; i < o.vl; i++) begin
        total = combine(o.op - 8, total, element(source, i, width), width);
      end
      for (int l = 0; l < 8; l++) begin
        result_t e;
        e.data = total;
        e.be = (l == 0 && o.vl > 0) ? 8'((16'd1 << width) - 1) : 8'd0;
        e.vreg = 5'(o.vd);
        e.beat = 2'd0;
        e.scalar = 1'b1;
        expect_queue[l].push_back(e);
      end
    end
    tag_queue.push_back(o.tag);
  endtask

  // ISSUE DRIVER
  task automatic issue(input operation_t o);
    @(negedge clk);
    issue_valid = 1'b1;
    issue_op = 4'(o.op);
    issue_sew = 2'(o.sew);
    issue_lmul = 2'(o.lmul);
    issue_vl = 12'(o.vl);
    issue_vd = 5'(o.vd);
    issue_scalar = o.scalar;
    issue_tag = 6'(o.tag);
    @(posedge clk);
    while (!issue_ready) @(posedge clk);
    @(negedge clk);
    issue_valid = 1'b0;
  endtask

  // LANE SOURCE DRIVERS
  for (genvar l = 0; l < 8; l++) begin : g_source
    always @(posedge clk) begin
      if (lane_in_valid[l] && lane_in_ready[l]) begin
        void'(source_queue[l].pop_front());
        if (record_lane0) source_taken[l].push_back(cycle);
        last_source_cycle <= cycle;
      end
    end

    always @(negedge clk) begin
      if (!lane_in_valid[l] || lane_in_ready[l]) begin
        if (source_queue[l].size() > (lane_in_valid[l] ? 0 : 0) && ($urandom_range(99) >= source_gap_percent)) begin
          lane_in_valid[l] = 1'b1;
          lane_in_data[64*l +: 64] = source_queue[l][0].data;
          lane_in_ew[2*l +: 2] = source_queue[l][0].ew;
        end else begin
          lane_in_valid[l] = 1'b0;
        end
      end
    end
  end

  // RETURN MONITORS
  for (genvar l = 0; l < 8; l++) begin : g_return
    always @(posedge clk) begin
      if (rst_n && lane_out_valid[l] && lane_out_ready[l]) begin
        result_t got;
        result_t want;
        got.data = lane_out_data[64*l +: 64];
        got.be = lane_out_be[8*l +: 8];
        got.vreg = lane_out_vreg[5*l +: 5];
        got.beat = lane_out_beat[2*l +: 2];
        got.scalar = lane_out_scalar[l];
        if (expect_queue[l].size() == 0) begin
          fail($sformatf("lane %0d returned an unexpected beat", l));
        end else begin
          want = expect_queue[l].pop_front();
          if (got !== want) begin
            fail($sformatf("lane %0d beat: got %h be %h v%0d.%0d s%0d, want %h be %h v%0d.%0d s%0d", l,
              got.data, got.be, got.vreg, got.beat, got.scalar, want.data, want.be, want.vreg, want.beat, want.scalar));
          end
          checked_beats++;
        end
      end
    end

    always @(negedge clk) begin
      lane_out_ready[l] = $urandom_range(99) >= ready_low_percent;
    end
  end

  always @(posedge clk) begin
    if (rst_n && lane_out_valid[0] && watch_first) begin
      first_return.push_back(cycle);
      watch_first <= 0;
    end
  end

  always @(posedge clk) begin
    if (rst_n && issue_done_valid) begin
      if (tag_queue.size() == 0) begin
        fail("issue_done without an operation");
      end else if (issue_done_tag != 6'(tag_queue[0])) begin
        fail($sformatf("issue_done tag %0d, want %0d", issue_done_tag, tag_queue[0]));
        void'(tag_queue.pop_front());
      end else begin
        void'(tag_queue.pop_front());
      end
      finished_ops++;
    end
  end

  task automatic drain(input int limit);
    int waited = 0;
    while ((tag_queue.size() != 0) && (waited < limit)) begin
      @(posedge clk);
      waited++;
    end
    if (tag_queue.size() != 0) begin
      fail($sformatf("%0d operations still open after %0d cycles", tag_queue.size(), limit));
    end
    for (int l = 0; l < 8; l++) begin
      if (expect_queue[l].size() != 0) fail($sformatf("lane %0d has %0d beats missing", l, expect_queue[l].size()));
      if (source_queue[l].size() != 0) fail($sformatf("lane %0d has %0d sources left", l, source_queue[l].size()));
    end
  endtask

  function automatic operation_t make(input int op, input int sew, input int lmul, input int vl,
                                      input int vd, input longint unsigned scalar, input int tag);
    operation_t o;
    o.op = op;
    o.sew = sew;
    o.lmul = lmul;
    o.vl = vl;
    o.vd = vd;
    o.scalar = scalar;
    o.tag = tag;
    o.spread = 0;
    return o;
  endfunction

  task automatic run(input operation_t o);
    add_operation(o);
    issue(o);
  endtask

  // LATENCY OF ONE OPERATION ON AN IDLE UNIT
  // The gather bound holds only without bank conflicts, so a gather whose
  // first beat has one is measured but not checked.
  task automatic latency(input operation_t o, input int limit, input string name);
    longint start;
    bit     bounded;
    add_operation(o);
    bounded = !(o.op == 4 || o.op == 5) || !first_beat_conflict;
    issue(o);
    watch_first = 1;
    wait (first_return.size() != 0);
    start = last_source_cycle;
    if (!bounded) begin
      $display("%s: first return %0d edges after the final source beat (bank conflicts, not checked)", name, first_return[0] - start);
    end else if (first_return[0] - start > limit) begin
      fail($sformatf("%s: first return %0d edges after the final source beat, limit %0d", name, first_return[0] - start, limit));
    end else begin
      $display("%s: first return %0d edges after the final source beat (limit %0d)", name, first_return[0] - start, limit);
    end
    first_return.delete();
    drain(2000);
  endtask

  // STREAM OF BACK-TO-BACK OPERATIONS
  longint lane0_beats [$];
  longint source_taken [8][$];
  bit     record_lane0 = 0;

  always @(posedge clk) begin
    if (record_lane0 && lane_out_valid[0] && lane_out_ready[0]) begin
      lane0_beats.push_back(cycle);
    end
  end

  task automatic stream(input int op, input int count, input int lmul, input longint unsigned offset);
    int per_op = (op >= 8) ? 1 : (4 << lmul);
    int spacing;
    longint first_of [$];
    lane0_beats.delete();
    record_lane0 = 1;
    for (int i = 0; i < count; i++) begin
      operation_t o = make(op, 2, lmul, (256 << lmul) / 4, 8 * (i % 4), offset, i);
      add_operation(o);
    end
    for (int i = 0; i < count; i++) begin
      issue(make(op, 2, lmul, (256 << lmul) / 4, 8 * (i % 4), offset, i));
    end
    drain(4000);
    record_lane0 = 0;
    for (int i = 0; i < count; i++) first_of.push_back(lane0_beats[i * per_op]);
    spacing = int'((first_of[count-1] - first_of[1] + count - 3) / (count - 2));
    $display("op %0d, %0d registers: first returns %0d cycles apart", op, 1 << lmul, spacing);
    if (spacing > ((op >= 8) ? (4 << lmul) * (8 / REDUCE_LANES) : (4 << lmul))) fail($sformatf("op %0d spacing %0d above %0d", op, spacing, 4 << lmul));
  endtask

  // SLIDE TRAINS
  // Every slide holds the read port and the result bus for exactly 4n
  // cycles, so a slide's first return follows the elder's by exactly the
  // elder's 4n, unless its own sources were late. Then it follows its final
  // source beat by the idle latency: 12 edges, or 11 for a slideup by a beat
  // or more, whose first slot already emits. The first pair is not checked.
  // A train with exact set must have every pair bound by the elder, unless
  // the younger's sources came at the lanes' own rate of one beat a cycle
  // after the elder's, so that only the lanes, never the unit, held them.
  int pair_checked [2][2];                      // elder and younger direction
  int pair_min [2][2];                          // spacing of eight-register pairs
  int pair_max [2][2];

  function automatic int idle_latency(input operation_t o);
    int vlmax = (256 << o.lmul) >> o.sew;
    longint unsigned offset = (o.scalar > vlmax) ? vlmax : o.scalar;
    return (o.op == 0 && (offset << o.sew) >= 64) ? 11 : 12;
  endfunction

  task automatic slide_train(input operation_t train [$], input string name, input bit exact);
    longint first_of [$];
    longint final_source [$];
    int     beat_index = 0;
    int     wrong = 0;
    int     late = 0;
    lane0_beats.delete();
    foreach (source_taken[l]) source_taken[l].delete();
    record_lane0 = 1;
    foreach (train[i]) add_operation(train[i]);
    foreach (train[i]) issue(train[i]);
    drain(8000);
    record_lane0 = 0;
    foreach (train[i]) begin
      longint final_beat = 0;
      beat_index += 4 << train[i].lmul;
      if (beat_index <= lane0_beats.size()) first_of.push_back(lane0_beats[beat_index - (4 << train[i].lmul)]);
      foreach (source_taken[l]) begin
        if (beat_index <= source_taken[l].size() && source_taken[l][beat_index - 1] > final_beat) begin
          final_beat = source_taken[l][beat_index - 1];
        end
      end
      final_source.push_back(final_beat);
    end
    if (first_of.size() != train.size()) begin
      fail($sformatf("%s: %0d first returns seen for %0d slides", name, first_of.size(), train.size()));
      return;
    end
    for (int i = 1; i + 1 < train.size(); i++) begin
      int elder = train[i].op % 2;
      int younger = train[i+1].op % 2;
      int spacing = int'(first_of[i+1] - first_of[i]);
      int group = 4 << train[i].lmul;
      int source_bound = int'(final_source[i+1] + idle_latency(train[i+1]) - first_of[i]);
      int want = (source_bound > group) ? source_bound : group;
      bit lane_rate = (final_source[i+1] - final_source[i]) <= (4 << train[i+1].lmul);
      if (want != group) late++;
      if (spacing != want || (exact && want != group && !lane_rate)) begin
        wrong++;
        fail($sformatf("%s: slides %0d and %0d (ops %0d, %0d) first returns %0d cycles apart, want %0d (4n is %0d)",
                       name, i, i + 1, train[i].op, train[i+1].op, spacing, want, group));
      end
      pair_checked[elder][younger]++;
      if (train[i].lmul == 3 && train[i+1].lmul == 3 && want == group) begin
        if (pair_min[elder][younger] == 0 || spacing < pair_min[elder][younger]) pair_min[elder][younger] = spacing;
        if (spacing > pair_max[elder][younger]) pair_max[elder][younger] = spacing;
      end
    end
    $display("%s: %0d slides, %0d pairs checked, %0d with late sources, %0d wrong", name, train.size(),
             train.size() - 2, late, wrong);
  endtask

  function automatic operation_t train_slide(input int op, input int sew, input int lmul,
                                             input longint unsigned offset, input int index);
    operation_t o = make(op, sew, lmul, (256 << lmul) >> sew, 8 * (index % 4), offset, index % 64);
    o.scalar = (op >= 2) ? {$urandom, $urandom} : offset;
    return o;
  endfunction

  task automatic slide_trains();
    operation_t train [$];
    string      direction [2] = '{"up", "down"};

    // Alternating directions, eight registers, offset under one beat
    for (int i = 0; i < 10; i++) train.push_back(train_slide(i % 2, 2, 3, 5, i));
    slide_train(train, "alternating slides", 1);

    // Up, up, down, down, so every direction pair meets. Some slide-ups move
    // by a beat or more and start with an emit instead of a prime read.
    train.delete();
    for (int i = 0; i < 16; i++) begin
      int op = (i / 2) % 2;
      longint unsigned offset = (op == 0 && (i % 4) == 1) ? 64'd37 : 64'd5;
      train.push_back(train_slide(op, 2, 3, offset, i));
    end
    slide_train(train, "paired slides", 1);

    // Random kinds, widths, sizes and offsets after two eight-register slides
    train.delete();
    for (int i = 0; i < 60; i++) begin
      int op = $urandom_range(3);
      int sew = $urandom_range(3);
      int lmul = (i < 2) ? 3 : $urandom_range(3);
      int vlmax = (256 << lmul) >> sew;
      longint unsigned offset;
      case ($urandom_range(4))
        0: offset = 0;
        1: offset = $urandom_range(7);
        2: offset = $urandom_range(vlmax);
        3: offset = vlmax + $urandom_range(100);
        default: offset = (64 >> sew) * $urandom_range(4 << lmul);
      endcase
      train.push_back(train_slide(op, sew, lmul, offset, i));
    end
    slide_train(train, "random slides", 0);

    for (int elder = 0; elder < 2; elder++) begin
      for (int younger = 0; younger < 2; younger++) begin
        string pair = {direction[elder], " then ", direction[younger]};
        if (pair_checked[elder][younger] == 0) fail($sformatf("no %s pair checked", pair));
        $display("%s: %0d pairs, eight-register spacing %0d to %0d cycles", pair,
                 pair_checked[elder][younger], pair_min[elder][younger], pair_max[elder][younger]);
      end
    end
  endtask

  // FAR SLIDE-UPS
  // Slide-ups by 17 to 31 beats read only their lowest registers, late in
  // their turn, among near slide-ups and slide-downs. The train is drawn
  // from the index alone, so it does not move with the design's timing.
  // It runs alone under +far_train.
  task automatic far_slide_train();
    operation_t train [$];
    for (int i = 0; i < 24; i++) begin
      int sew = (3 * i + i / 4) % 4;
      int per_beat = 64 >> sew;
      int kind = (7 * i + 3) % 10;
      longint unsigned far_offset = per_beat * (17 + (11 * i) % 15) + (13 * i) % per_beat;
      longint unsigned near_offset = per_beat * ((5 * i) % 17) + (3 * i) % per_beat;
      if (kind < 4) begin
        train.push_back(train_slide(0, sew, 3, far_offset, i));
      end else if (kind < 6) begin
        train.push_back(train_slide((kind == 4) ? 0 : 2, sew, 3, near_offset, i));
      end else begin
        train.push_back(train_slide((kind == 9) ? 3 : 1, sew, 3, (37 * i) % (per_beat * 33), i));
      end
    end
    slide_train(train, "far slide-ups", 1);
  endtask

  // RANDOM MIX
  task automatic random_mix(input int count);
    for (int i = 0; i < count; i++) begin
      int kind = $urandom_range(6);
      int sew = $urandom_range(3);
      int lmul = $urandom_range(3);
      int vlmax = (256 << lmul) >> sew;
      int vl = $urandom_range(vlmax);
      int op;
      operation_t o;
      longint unsigned scalar = {$urandom, $urandom};
      if (kind == 5 && $urandom_range(1)) begin
        op = 4 + $urandom_range(2);
        if (op == 4 && sew == 0 && lmul == 3) scalar[10] = $urandom_range(1);
        if (op == 5 && sew == 0 && lmul == 3) lmul = 2;
        vlmax = (256 << lmul) >> sew;
        vl = $urandom_range(vlmax);
      end else if (kind < 4) begin
        op = kind;
        if (op < 2) begin
          case ($urandom_range(3))
            0: scalar = $urandom_range(vlmax);
            1: scalar = $urandom_range(vlmax + 40);
            2: scalar = $urandom_range(7);
            default: scalar = scalar;
          endcase
        end
      end else begin
        op = 8 + $urandom_range(7);
      end
      o = make(op, sew, lmul, vl, $urandom_range(3) << 3, scalar, i % 64);
      run(o);
    end
  endtask

  // VERDICT
  task automatic finish_run();
    $display("%0d beats checked, %0d operations finished", checked_beats, finished_ops);
    if (errors == 0) begin
      $display("PASS aurillac_vpr_smoke_tb");
    end else begin
      $error("FAIL aurillac_vpr_smoke_tb with %0d errors", errors);
    end
    $finish;
  endtask

  // SEQUENCE
  initial begin
    repeat (4) @(posedge clk);
    rst_reg_n = 1'b1;
    @(negedge clk);
    if (lane_in_ready != 8'd0 || issue_ready) fail("ready high in reset");
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #0.1;
    if (!issue_ready) fail("issue_ready low after the third edge out of reset");

    // The far train finishes the run on its own. The default sequence is not
    // put in an else branch, because the simulator then builds it as one
    // function too large to compile.
    if ($test$plusargs("far_train")) begin
      far_slide_train();
      finish_run();
    end

    // One slideup, one slidedown and one reduction
    latency(make(0, 2, 1, 120, 8, 5, 1), 12, "slideup");
    latency(make(0, 2, 1, 120, 8, 37, 1), 12, "slideup by two beats");
    latency(make(1, 1, 0, 128, 2, 70, 2), 12, "slidedn");
    latency(make(8, 2, 0, 50, 4, 64'h1234, 3), 4 * (8 / REDUCE_LANES) + 18, "reduce sum");
    latency(make(9, 0, 3, 2000, 0, 64'h80, 4), 32 * (8 / REDUCE_LANES) + 18, "reduce max");
    $display("basic operations: %0d beats checked", checked_beats);

    // slide1, offsets at and past VLMAX, never-read registers
    run(make(2, 0, 0, 256, 1, 64'hA5, 5));
    run(make(3, 3, 1, 31, 3, 64'h0123456789ABCDEF, 6));
    run(make(1, 3, 3, 256, 8, 224, 7));
    run(make(0, 3, 3, 256, 16, 230, 8));
    run(make(1, 2, 2, 256, 0, 2000, 9));
    run(make(0, 0, 0, 256, 0, 256, 10));
    run(make(12, 1, 2, 0, 5, 64'h7, 11));
    drain(3000);
    $display("edge cases: %0d beats checked", checked_beats);

    // Gathers and compress
    for (int sew = 0; sew < 4; sew++) begin
      // Assigned, not initialized, because an initializer in this static
      // block runs once at time zero and would issue every gather at SEW 8.
      string      width;
      operation_t spread;
      width = $sformatf("SEW %0d", 8 << sew);
      spread = make(4, sew, 0, (256 >> sew), 0, 0, 40 + sew);
      spread.spread = 1;
      latency(spread, 11 + 64 / (8 << sew), {"gather without conflicts, ", width});
      latency(make(4, sew, 0, (256 >> sew), 0, 0, 30 + sew), 11 + 64 / (8 << sew), {"gather, ", width});
    end
    run(make(5, 0, 2, 1000, 4, 0, 34));
    run(make(5, 3, 1, 60, 8, 0, 35));
    run(make(6, 2, 2, 250, 12, 0, 36));
    run(make(4, 0, 3, 2048, 0, 0, 37));
    run(make(4, 0, 3, 2048, 0, 1024, 38));
    run(make(6, 0, 3, 2000, 8, 0, 39));
    drain(20000);
    $display("gathers and compress: %0d beats checked", checked_beats);

    // Throughput of back-to-back eight-register slides
    stream(0, 6, 3, 3);
    stream(1, 6, 3, 5);
    stream(1, 6, 0, 2);
    stream(8, 6, 0, 0);
    slide_trains();

    // A reduction then a slide, with random return ready
    ready_low_percent = 40;
    run(make(8, 3, 0, 32, 0, 64'd5, 20));
    run(make(0, 2, 3, 512, 8, 3, 21));
    run(make(10, 0, 2, 1000, 0, 64'd0, 22));
    run(make(1, 0, 2, 1024, 4, 9, 23));
    drain(6000);

    // Random mix with gaps on both sides
    source_gap_percent = 30;
    ready_low_percent = 50;
    random_mix(60);
    drain(40000);
    ready_low_percent = 0;
    source_gap_percent = 0;
    random_mix(40);
    drain(40000);

    finish_run();
  end

  initial begin
    #2000000;
    $error("FAIL aurillac_vpr_smoke_tb: time limit");
    $finish;
  end

endmodule
