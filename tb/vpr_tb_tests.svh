// WORKLOAD
// Back-to-back eight-register slides with every return port ready. The
// sources run ahead of issue, so the staging ring stays full.
// Offsets are fixed, so the figure does not depend on the simulator's random
// numbers.
task automatic test_workload();
  int first;
  int count;
  int group_cycles;
  int offsets[16];
  offsets = '{7, 3, 130, 1, 9, 5, 200, 2, 4, 8, 61, 6, 1, 3, 90, 7};
  count = 16;
  first = all_ops.size();
  for (int k = 0; k < count; k++)
    add((k % 2 == 0) ? OP_SLIDEUP : OP_SLIDEDN, k % 4, 3, 2048 >> (k % 4), 64'(offsets[k]));
  wait_idle();
  group_cycles = spacing(first, count);
  $display("FIGURE slide_group_cycles %0d", group_cycles);
  if (group_cycles > 32)
    fail($sformatf("slide_group_cycles %0d is above 32", group_cycles));
endtask

// SLIDES
task automatic test_slides();
  int vlmax;
  int first;
  int group_cycles;

  // every kind, SEW, group size and offset class
  for (int op = OP_SLIDEUP; op <= OP_SLIDEDN; op++)
    for (int sew = 0; sew < 4; sew++)
      for (int lmul = 0; lmul < 4; lmul++)
        for (int offset_class = 0; offset_class < 7; offset_class++) begin
          vlmax = (256 << lmul) >> sew;
          add(op, sew, lmul, vl_of_class(offset_class + sew + lmul, vlmax), offset_of_class(offset_class, sew, vlmax));
        end
  for (int op = OP_SLIDE1UP; op <= OP_SLIDE1DN; op++)
    for (int sew = 0; sew < 4; sew++)
      for (int lmul = 0; lmul < 4; lmul++)
        for (int vl_class = 0; vl_class < 4; vl_class++) begin
          vlmax = (256 << lmul) >> sew;
          add(op, sew, lmul, vl_of_class(vl_class, vlmax), random_word());
        end
  wait_idle();

  // A slide-down by seven registers never reads six of its slots, which are
  // released at grant. The operation behind it must still wake.
  add(OP_SLIDEDN, 3, 3, 256, 64'd224);
  add(OP_SLIDEUP, 0, 0, 256, 64'd3);
  wait_idle();

  // Slide-ups by more than seven registers alternating with slide-downs by
  // one. The spacing is the figure slide_group_cycles_far, and slides of
  // every offset must sustain 32 cycles a group.
  first = all_ops.size();
  for (int k = 0; k < 10; k++)
    add((k % 2 == 0) ? OP_SLIDEUP : OP_SLIDEDN, 2, 3, 512, (k % 2 == 0) ? 64'd494 : 64'd1);
  wait_idle();
  group_cycles = spacing(first, 10);
  $display("FIGURE slide_group_cycles_far %0d", group_cycles);
  if (group_cycles > 32)
    fail($sformatf("slide_group_cycles_far %0d is above 32", group_cycles));
  check_slide_train(first, 10, "far slide-up train");

  // back-to-back rate at one, two and four registers
  for (int lmul = 0; lmul < 3; lmul++) begin
    first = all_ops.size();
    for (int k = 0; k < 12; k++)
      add((k % 2 == 0) ? OP_SLIDEDN : OP_SLIDEUP, k % 4, lmul, (256 << lmul) >> (k % 4), 64'($urandom_range(0, 20)));
    wait_idle();
    group_cycles = spacing(first, 12);
    $display("FIGURE slide_group_cycles_%0d %0d", 1 << lmul, group_cycles);
    if (group_cycles > 4 << lmul)
      fail($sformatf("back-to-back %0d-register slides return a group every %0d cycles, above %0d",
                     1 << lmul, group_cycles, 4 << lmul));
  end

  test_far_trains();
  test_lanes_apart();
  test_held_ring();
endtask

// FAR AND NEAR SLIDES BACK TO BACK
// Slide-ups of every offset class alternate with slide-downs, near
// slide-ups, slide1up and slide1dn, at every group size. A far slide-up
// stages only the registers that it reads, so these trains cover m = 0, 1,
// n - 1 and n staged registers.
task automatic test_far_trains();
  int first;
  int count;
  int group_cycles;
  bit [8:0] staged_counts;
  vpr_op o;

  count = 16;
  for (int lmul = 0; lmul < 4; lmul++) begin
    first = all_ops.size();
    staged_counts = '0;
    for (int k = 0; k < count; k++) begin
      int sew;
      int vlmax;
      int per_register;
      int vl;
      sew = (k + lmul) % 4;
      vlmax = (256 << lmul) >> sew;
      per_register = 256 >> sew;
      vl = (k % 5 == 4) ? $urandom_range(1, vlmax) : vlmax;
      if (k % 2 == 0) begin
        o = add(OP_SLIDEUP, sew, lmul, vl, slideup_offset(k / 2, sew, lmul));
        staged_counts[registers_read(o)] = 1'b1;
      end
      else begin
        case ((k / 2) % 4)
          0: add(OP_SLIDEDN, sew, lmul, vl, 64'($urandom_range(0, vlmax + 2)));
          1: add(OP_SLIDEUP, sew, lmul, vl, 64'($urandom_range(0, per_register - 1)));
          2: add(OP_SLIDE1UP, sew, lmul, vl, random_word());
          default: add(OP_SLIDE1DN, sew, lmul, vl, random_word());
        endcase
      end
    end
    if (!staged_counts[0] || !staged_counts[1] || !staged_counts[(1 << lmul) - 1] || !staged_counts[1 << lmul])
      fail($sformatf("bench: the %0d-register train stages %b registers, it must cover 0, 1, n - 1 and n",
                     1 << lmul, staged_counts));
    wait_idle();
    group_cycles = spacing(first, count);
    $display("FIGURE slide_group_cycles_mixed_%0d %0d", 1 << lmul, group_cycles);
    if (group_cycles > 4 << lmul)
      fail($sformatf("far and near %0d-register slides return a group every %0d cycles, above %0d",
                     1 << lmul, group_cycles, 4 << lmul));
    check_slide_train(first, count, $sformatf("%0d-register train", 1 << lmul));
  end
endtask

// LANES FAR APART
// One lane runs ahead across a far slide-up while another is held, first
// lane 0 ahead of lane 7, then lane 7 ahead of lane 0. Nothing may return
// before the late lane has sent its sources.
task automatic test_lanes_apart();
  int lead;
  int late;
  int last;
  int gap;

  for (int pass = 0; pass < 2; pass++) begin
    lead = (pass == 0) ? 0 : 7;
    late = 7 - lead;
    lane_hold[late] = 1'b1;
    add(OP_SLIDEUP, 2, 3, 512, 64'd511);
    add(OP_SLIDEDN, 1, 3, 1024, 64'd3);
    add(OP_SLIDEUP, 0, 2, 1024, 64'd1000);
    add(OP_SLIDE1UP, 3, 1, 64, random_word());
    add(OP_SLIDEUP, 3, 3, 256, 64'd256);
    add(OP_SLIDEUP, 1, 0, 128, 64'd2);
    do begin
      last = lane_source_position[lead];
      cycles(12);
    end while (lane_source_position[lead] != last);
    gap = lane_source_position[lead] - lane_source_position[late];
    if (gap < 32)
      fail($sformatf("bench: lane %0d ran only %0d beats ahead of lane %0d", lead, gap, late));
    if (verbose)
      $display("lanes apart: lane %0d is %0d beats ahead of lane %0d", lead, gap, late);
    lane_hold[late] = 1'b0;
    wait_idle();
  end
endtask

// SLIDE-UP BEHIND A HELD RING
// Operation B keeps eight slots because one lane holds back its sources. The
// other lanes send B, then registers of C that fill the rest of the ring,
// then a slide-up S that stores m registers, then D. S takes 8 - m fewer
// slots than its group, so those lanes must take every beat of S and stop
// exactly at D's first beat, whose slot is still B's. S takes every issue
// position modulo 16 with m = 0, then stores 1, 4 and 7 registers.
task automatic test_held_ring();
  int extra_stored[3];
  extra_stored = '{1, 4, 7};

  for (int pass = 0; pass < 19; pass++) begin
    int stored;
    int entry;
    int late;
    int sew;
    int per_register;
    int fill_sizes[$];
    int remaining;
    int padding;
    int hold_position;
    int stop_position;
    int last[8];
    bit moved;
    logic [63:0] offset;
    vpr_op slide;

    stored = (pass < 16) ? 0 : extra_stored[pass - 16];
    late = (pass + 7) % 8;
    sew = pass % 4;
    per_register = 256 >> sew;

    // C as slides of 8, 4, 2 and 1 registers making 8 - m
    remaining = 8 - stored;
    for (int size = 8; size >= 1; size /= 2)
      if (remaining >= size) begin
        fill_sizes.push_back(size);
        remaining -= size;
      end

    // single-register slides until S falls in the wanted queue entry, which
    // steps by five to cover all sixteen
    entry = (pass < 16) ? (3 + 5 * pass) % 16 : (all_ops.size() + 1 + fill_sizes.size()) % 16;
    padding = (entry - (all_ops.size() + 1 + fill_sizes.size())) % 16;
    if (padding < 0)
      padding += 16;
    for (int k = 0; k < padding; k++)
      add(OP_SLIDEDN, k % 4, 0, 256 >> (k % 4), 64'(k));
    wait_idle();

    hold_position = source_list.size();
    add(OP_SLIDE1UP, sew, 3, 8 * per_register, random_word());
    foreach (fill_sizes[k])
      add(OP_SLIDEDN, (sew + k + 1) % 4, $clog2(fill_sizes[k]), (256 * fill_sizes[k]) >> ((sew + k + 1) % 4),
          64'($urandom_range(0, 9)));
    if (stored == 0)
      offset = slideup_offset(1 + pass % 2, sew, 3);
    else
      offset = 64'((8 - stored) * per_register + $urandom_range(per_register - 1));
    slide = add(OP_SLIDEUP, sew, 3, 8 * per_register, offset);
    if (registers_read(slide) != stored || all_ops.size() % 16 != (entry + 1) % 16)
      fail($sformatf("bench: %s stores %0d registers in entry %0d, expected %0d in entry %0d", slide.describe(),
                     registers_read(slide), (all_ops.size() - 1) % 16, stored, entry));
    stop_position = source_list.size();
    add(OP_SLIDEDN, (sew + 2) % 4, 0, 256 >> ((sew + 2) % 4), 64'd1);
    source_stop[late] = hold_position;

    wait (issue_position == all_ops.size());
    do begin
      for (int l = 0; l < 8; l++)
        last[l] = lane_source_position[l];
      cycles(16);
      moved = 1'b0;
      for (int l = 0; l < 8; l++)
        moved |= lane_source_position[l] != last[l];
    end while (moved);

    for (int l = 0; l < 8; l++)
      if (l != late && lane_source_position[l] != stop_position)
        fail($sformatf("held ring: lane %0d stopped at source beat %0d, expected %0d (the first beat of the op behind %s) with lane %0d holding back",
                       l, lane_source_position[l] - hold_position, stop_position - hold_position, slide.describe(), late));
    if (verbose)
      $display("held ring: %s in entry %0d, lanes stopped %0d beats ahead of lane %0d", slide.describe(), entry,
               stop_position - hold_position, late);
    source_stop[late] = -1;
    wait_idle();
  end
endtask

// GATHERS AND COMPRESS
task automatic test_gathers();
  int vlmax;
  int lmul;

  // vrgather.vv with each index pattern at every SEW
  for (int sew = 0; sew < 4; sew++)
    for (int pattern = 0; pattern < 6; pattern++) begin
      lmul = (pattern + sew) % 4;
      vlmax = (256 << lmul) >> sew;
      if (sew == 0 && lmul == 3)
        add_split_gather(vl_of_class(pattern + 1, vlmax), index_pattern_t'(pattern));
      else
        add(OP_GATHER, sew, lmul, vl_of_class(pattern + sew + 1, vlmax), 64'h0, index_pattern_t'(pattern));
    end

  // indices with bits above bit 15 at SEW 32 and 64
  for (int sew = 2; sew < 4; sew++)
    for (lmul = 0; lmul < 4; lmul += 3)
      add(OP_GATHER, sew, lmul, (256 << lmul) >> sew, 64'h0, INDEX_WILD);

  // vrgatherei16 at each data SEW
  for (int sew = 0; sew < 4; sew++)
    for (lmul = 0; lmul < ((sew == 0) ? 3 : 4); lmul++) begin
      vlmax = (256 << lmul) >> sew;
      add(OP_GATHEREI, sew, lmul, vl_of_class(lmul + 2 * sew + 3, vlmax), 64'h0, index_pattern_t'((lmul + sew) % 6));
    end

  // the split SEW-8 eight-register gather
  add_split_gather(2048, INDEX_IDENTITY);
  add_split_gather(1500, INDEX_RANDOM);
  add_split_gather(700, INDEX_WILD);
  add_split_gather(2048, INDEX_CONFLICT);

  // back-to-back gathers on the index memory, then a compress behind a gather
  add(OP_GATHER, 1, 3, 1024, 64'h0, INDEX_RANDOM);
  add(OP_GATHER, 1, 3, 1024, 64'h0, INDEX_REVERSE);
  add(OP_GATHEREI, 2, 3, 512, 64'h0, INDEX_CONFLICT);
  add(OP_GATHER, 2, 2, 256, 64'h0, INDEX_BROADCAST);
  add(OP_COMPRESS, 2, 2, 256, 64'h0, INDEX_RANDOM, MASK_RANDOM);
  add(OP_GATHER, 3, 0, 32, 64'h0, INDEX_IDENTITY);
  add(OP_COMPRESS, 3, 0, 32, 64'h0, INDEX_RANDOM, MASK_ALL);

  // compress masks from empty to full
  for (int sew = 0; sew < 4; sew++)
    for (int pattern = 0; pattern < 4; pattern++) begin
      lmul = (pattern + 2 * sew) % 4;
      vlmax = (256 << lmul) >> sew;
      add(OP_COMPRESS, sew, lmul, vl_of_class(pattern + sew + 2, vlmax), 64'h0, INDEX_RANDOM, mask_pattern_t'(pattern));
    end
  wait_idle();

  // Gathers, compress and reductions right behind a far slide-up, first with
  // the sources running ahead of a slow issue, then with each operation's
  // sources sent only after it is issued.
  for (int pass = 0; pass < 2; pass++) begin
    issue_rate = (pass == 0) ? 10 : 100;
    sources_after_issue = pass != 0;
    for (lmul = 0; lmul < 4; lmul++) begin
      int sew;
      sew = (lmul + pass) % 4;
      vlmax = (256 << lmul) >> sew;
      add(OP_SLIDEUP, sew, lmul, vlmax, slideup_offset(lmul + pass, sew, lmul));
      if (sew == 0 && lmul == 3)
        add_split_gather(vlmax, INDEX_RANDOM);
      else
        add(OP_GATHER, sew, lmul, vlmax, 64'h0, INDEX_RANDOM);
      add(OP_SLIDEUP, sew, lmul, vlmax, slideup_offset(lmul + pass + 1, sew, lmul));
      add(OP_COMPRESS, sew, lmul, vlmax, 64'h0, INDEX_RANDOM, MASK_RANDOM);
      add(OP_SLIDEUP, sew, lmul, vlmax, slideup_offset(lmul + pass + 2, sew, lmul));
      add(OP_SUM + 2 * lmul + pass, sew, lmul, $urandom_range(1, vlmax), random_word());
      add(OP_SLIDEUP, (sew + 1) % 4, lmul, vlmax >> 1, slideup_offset(lmul + pass + 3, (sew + 1) % 4, lmul));
      add(OP_GATHEREI, 1, (lmul == 3) ? 2 : lmul, (256 << ((lmul == 3) ? 2 : lmul)) >> 1, 64'h0, INDEX_REVERSE);
    end
    wait_idle();
  end
  issue_rate = 100;
  sources_after_issue = 1'b0;
endtask

// REDUCTIONS
task automatic test_reductions();
  int first;
  int group_cycles;
  int vlmax;
  int lmul;

  for (int op = OP_SUM; op <= OP_XOR; op++)
    for (int sew = 0; sew < 4; sew++) begin
      lmul = (op + sew) % 4;
      vlmax = (256 << lmul) >> sew;
      add(op, sew, lmul, vl_of_class(op + 2 * sew + 3, vlmax), random_word());
    end
  for (int op = OP_SUM; op <= OP_XOR; op++)
    add(op, op % 4, 3 - op % 4, $urandom_range(1, (256 << (3 - op % 4)) >> (op % 4)), random_word());
  wait_idle();

  // back-to-back rate at one, two and eight registers, one beat every two
  // cycles with four reduction lanes
  for (lmul = 0; lmul < 4; lmul++) begin
    if (lmul == 2)
      continue;
    first = all_ops.size();
    for (int k = 0; k < 10; k++)
      add(OP_SUM + k % 8, k % 4, lmul, (256 << lmul) >> (k % 4), random_word());
    wait_idle();
    group_cycles = spacing(first, 10);
    if (lmul == 3)
      $display("FIGURE reduce_group_cycles %0d", group_cycles);
    else
      $display("FIGURE reduce_group_cycles_%0d %0d", 1 << lmul, group_cycles);
    if (group_cycles > 8 << lmul)
      fail($sformatf("back-to-back %0d-register reductions return a result every %0d cycles, above %0d",
                     1 << lmul, group_cycles, 8 << lmul));
  end

  // a slide to the same destination right behind each reduction, with
  // lanes dropping ready at random
  ready_mode = READY_RANDOM;
  for (int l = 0; l < 8; l++)
    ready_rate[l] = $urandom_range(30, 90);
  for (int k = 0; k < 8; k++) begin
    vpr_op reduction;
    vpr_op slide;
    reduction = make_op(next_id, OP_SUM + k, k % 4, k % 4, (256 << (k % 4)) >> (k % 4), random_word());
    next_id++;
    slide = make_op(next_id, (k % 2 == 0) ? OP_SLIDEUP : OP_SLIDEDN, (k + 1) % 4, 3, 2048 >> ((k + 1) % 4), 64'(k + 1));
    next_id++;
    reduction.vd = 8 * (k % 4);
    reduction.predict();
    slide.vd = reduction.vd;
    slide.predict();
    push_op(reduction);
    push_op(slide);
  end
  wait_idle();
  ready_mode = READY_ALWAYS;
endtask

// MIXED RANDOM TRAFFIC
task automatic random_draw();
  ready_mode = READY_RANDOM;
  junk_payload = 1'b1;
  issue_rate = $urandom_range(50, 100);
  for (int l = 0; l < 8; l++) begin
    source_rate[l] = ($urandom_range(3) == 0) ? $urandom_range(25, 50) : $urandom_range(60, 100);
    ready_rate[l] = $urandom_range(30, 100);
  end
  fork
    begin
      // long stalls on single lanes
      for (int k = 0; k < 12; k++) begin
        int lane;
        cycles($urandom_range(50, 250));
        lane = $urandom_range(7);
        ready_hold[lane] = 1'b1;
        cycles($urandom_range(20, 150));
        ready_hold[lane] = 1'b0;
      end
    end
    begin
      for (int k = 0; k < 140; k++) begin
        add_random_op();
        if ($urandom_range(9) == 0)
          cycles($urandom_range(10, 120));
      end
    end
  join
  wait_idle();
endtask

// The run makes a second draw from seed + 1 on the same unit, because the
// sign-off bench takes at most twelve runs.
task automatic test_random();
  random_draw();
  void'($urandom(seed + 1));
  random_draw();
endtask

// LAZY RETURN LANES
task automatic test_lazy();
  ready_mode = READY_LAZY;
  for (int l = 0; l < 8; l++)
    ready_rate[l] = (l % 3 == 0) ? 40 : 100;
  for (int k = 0; k < 60; k++)
    add_random_op();
  wait_idle();
  ready_mode = READY_ALWAYS;
endtask

// CORE RESET ALONE
task automatic test_reset_core();
  logic [31:0] value;
  logic [31:0] unused;
  bit completed;
  longint release_edge;
  vpr_op first;

  // mid-traffic in serial mode, with sources and returns in flight
  reg_write_value(REG_MODE, 32'h2);
  ready_mode = READY_RANDOM;
  for (int l = 0; l < 8; l++) begin
    ready_rate[l] = 70;
    source_rate[l] = $urandom_range(40, 100);
  end
  for (int k = 0; k < 30; k++)
    add_random_op();
  wait (done_position >= 4);
  cycles($urandom_range(1, 6));
  if (!work_outstanding())
    fail("the core reset did not fall in mid-traffic; the run needs other timing");
  core_reset(5);
  release_edge = edge_count;

  // every port offered in the first cycle after the reset ends
  ready_mode = READY_ALWAYS;
  for (int l = 0; l < 8; l++)
    source_rate[l] = 100;
  first = add(OP_SLIDEUP, 1, 1, 256, 64'd5);
  add(OP_MAX, 2, 1, 100, random_word());
  start_access(1'b0, REG_ID, 32'h0, 1'b1);
  wait_idle();
  wait (!access_busy);
  if (access_value !== ID_VALUE)
    fail($sformatf("ID read in the first cycle after a core reset gives %h", access_value));
  if (first.issue_edge != release_edge + 4)
    fail($sformatf("first operation after the core reset was taken at edge %0d, expected %0d",
                   first.issue_edge, release_edge + 4));
  expect_reg(REG_OPS, 32'hffff_ffff, 32'd2, "OPS after a core reset");
  expect_reg(REG_BEATS, 32'hffff_ffff, 32'(beats_total), "BEATS after a core reset");
  expect_reg(REG_MODE, 32'hffff_ffff, 32'h0, "MODE after a core reset in serial mode");
  for (int k = 0; k < 4; k++)
    add(OP_SLIDEDN, k % 4, 1, 512 >> (k % 4), 64'(k + 1));
  wait_idle();
  expect_overlap("after a core reset in serial mode");

  // a request pending through a core reset is performed once afterwards
  check_ready_rise = 1'b0;
  @(posedge clk);
  #(period_ns * 0.3);
  rst_n = 1'b0;
  cycles(2);
  start_access(1'b1, REG_MODE, 32'h1);
  for (int k = 0; k < 40; k++) begin
    @(posedge clk);
    if (reg_ack === 1'b1)
      fail("reg_ack while the core is in reset");
  end
  #(period_ns * 0.1);
  rst_n = 1'b1;
  wait (!access_busy);
  expect_reg(REG_MODE, 32'h1, 32'h1, "MODE written through a core reset");
  first = add(OP_SLIDE1UP, 0, 0, 256, random_word());
  cycles(60);
  if (first.issue_edge >= 0)
    fail("an operation was issued while MODE.issue_hold was set");
  reg_write_value(REG_MODE, 32'h0);
  wait_idle();

  // an access acknowledged just before a core reset keeps its read data
  for (int delay = 0; delay < 14; delay++) begin
    start_access(1'b0, REG_ID, 32'h0);
    wait (reg_req === 1'b1);
    cycles(delay);
    core_reset(2);
    wait (!access_busy);
    if (access_value !== ID_VALUE)
      fail($sformatf("ID read across a core reset %0d cycles into the request gives %h", delay, access_value));
    cycles(4);
  end

  // writes across a core reset land once or not at all
  for (int delay = 0; delay < 14; delay += 3) begin
    start_access(1'b1, REG_MODE, 32'h1);
    wait (reg_req === 1'b1);
    cycles(delay);
    core_reset(2);
    wait (!access_busy);
    reg_read(REG_MODE, value);
    if (value[31:1] !== '0 || $isunknown(value))
      fail($sformatf("MODE reads %h after a write across a core reset", value));
    reg_write_value(REG_MODE, 32'h0);
  end
  check_ready_rise = 1'b1;

  // first use of every staging slot after a core reset, one lane late
  // Each slot is claimed for the first time with one lane holding back its
  // sources, and the late lane moves on each pass, so every lane is the last
  // one on every slot once. The slide must wait for that lane.
  for (int pass = 0; pass < 8; pass++) begin
    core_reset(2);
    for (int slot = 0; slot < 16; slot++) begin
      int late_lane;
      vpr_op slide;
      late_lane = (slot + pass) % 8;
      source_stop[late_lane] = source_list.size();
      slide = add(slot % 4, slot / 4, 0, 256 >> (slot / 4), 64'(slot % 3));
      for (int l = 0; l < 8; l++)
        while (l != late_lane && lane_source_position[l] < source_list.size())
          @(posedge clk);
      cycles(16);
      if (slide.first_return_edge >= 0)
        fail($sformatf("%s returned before lane %0d sent its sources", slide.describe(), late_lane));
      source_stop[late_lane] = -1;
    end
    wait_idle();
  end

  // Core reset in the middle of a train of far slide-ups, with lanes 0 to 3
  // stopped halfway through the sources of the fourth, and a far slide-up
  // offered on every port in the first cycle after the reset ends
  core_reset(2);
  cycles(6);
  for (int k = 0; k < 8; k++) begin
    vpr_op slide;
    slide = add(OP_SLIDEUP, k % 4, 3, 2048 >> (k % 4), slideup_offset(k, k % 4, 3));
    if (k == 3)
      for (int l = 0; l < 4; l++)
        source_stop[l] = source_list.size() - 14;
  end
  for (int l = 0; l < 4; l++)
    while (lane_source_position[l] < source_stop[l])
      @(posedge clk);
  wait (done_position >= 2);
  if (lane_source_position[0] != source_stop[0] || source_owner[source_stop[0] - 1] != 3 ||
      source_owner[source_stop[0]] != 3)
    fail("bench: the core reset did not fall halfway through the sources of the fourth slide-up");
  for (int l = 0; l < 8; l++)
    source_stop[l] = -1;
  core_reset(3);
  release_edge = edge_count;
  first = add(OP_SLIDEUP, 2, 3, 512, 64'd400);
  add(OP_SLIDEUP, 0, 3, 2048, 64'hffff_ffff_ffff_ffff);
  add(OP_SLIDE1UP, 1, 3, 1024, random_word());
  add(OP_SLIDEDN, 3, 3, 256, 64'd5);
  wait_idle();
  if (first.issue_edge != release_edge + 4)
    fail($sformatf("far slide-up offered in the first cycle after a core reset was taken at edge %0d, expected %0d",
                   first.issue_edge, release_edge + 4));

  // normal operation again
  core_reset(3);
  for (int k = 0; k < 20; k++)
    add_random_op();
  wait_idle();
  expect_reg(REG_OPS, 32'hffff_ffff, 32'(finished_total), "OPS");
  expect_reg(REG_BEATS, 32'hffff_ffff, 32'(beats_total), "BEATS");
endtask

// REGISTER-DOMAIN RESET ALONE
task automatic test_reset_reg();
  logic [31:0] value;
  bit completed;
  ready_mode = READY_RANDOM;
  for (int l = 0; l < 8; l++) begin
    ready_rate[l] = 80;
    source_rate[l] = 90;
  end
  for (int k = 0; k < 50; k++)
    add_random_op();

  for (int delay = 0; delay < 8; delay++) begin
    start_access(1'b0, (delay % 2 == 0) ? REG_STATUS : REG_ID, 32'h0);
    wait (reg_req === 1'b1);
    repeat (delay) @(posedge clk_reg);
    #(reg_period_ns * 0.3);
    rst_reg_n = 1'b0;
    wait (!access_busy);
    repeat (3) @(posedge clk_reg);
    #(reg_period_ns * 0.3);
    rst_reg_n = 1'b1;

    // first access in the first clk_reg cycle after the reset
    reg_access(1'b0, REG_ID, 32'h0, value, completed, 1'b1);
    if (value !== ID_VALUE || !completed)
      fail($sformatf("ID read right after a register-domain reset gives %h", value));
  end
  // a write interrupted by the reset, then the register written afresh
  start_access(1'b1, REG_MODE, 32'h0);
  wait (reg_req === 1'b1);
  repeat (2) @(posedge clk_reg);
  #(reg_period_ns * 0.3);
  rst_reg_n = 1'b0;
  wait (!access_busy);
  repeat (2) @(posedge clk_reg);
  #(reg_period_ns * 0.3);
  rst_reg_n = 1'b1;
  expect_reg(REG_MODE, 32'hffff_ffff, 32'h0, "MODE after register-domain resets");

  if (!work_outstanding())
    fail("traffic ended before the register-domain resets were done; the run needs more operations");
  wait_idle();
  expect_reg(REG_OPS, 32'hffff_ffff, 32'(finished_total), "OPS across register-domain resets");
  expect_reg(REG_BEATS, 32'hffff_ffff, 32'(beats_total), "BEATS across register-domain resets");
endtask

// REGISTERS AND MEMORY TEST
task automatic test_regs_bist();
  logic [31:0] value;
  logic [5:0] unlisted[8];
  vpr_op held;
  longint request_edge;
  longint done_edge;
  int polls;
  int checked;

  expect_reg(REG_ID, 32'hffff_ffff, ID_VALUE, "ID");
  reg_write_value(REG_ID, 32'h0);
  expect_reg(REG_ID, 32'hffff_ffff, ID_VALUE, "ID after a write");
  expect_reg(REG_STATUS, 32'h0000_1f07, 32'h0, "STATUS when idle");
  expect_reg(REG_OPS, 32'hffff_ffff, 32'h0, "OPS after reset");
  expect_reg(REG_BEATS, 32'hffff_ffff, 32'h0, "BEATS after reset");
  expect_reg(REG_BIST_CTRL, 32'h1, 32'h0, "BIST_CTRL after reset");
  expect_reg(REG_BIST_STATUS, 32'h1, 32'h0, "BIST_STATUS.done after reset");

  // unlisted addresses
  unlisted = '{6'h05, 6'h06, 6'h07, 6'h0a, 6'h0f, 6'h10, 6'h21, 6'h3f};
  foreach (unlisted[k]) begin
    reg_write_value(unlisted[k], 32'hffff_ffff);
    expect_reg(unlisted[k], 32'hffff_ffff, 32'h0, "unlisted address");
  end

  // MODE.issue_hold
  reg_write_value(REG_MODE, 32'h1);
  expect_reg(REG_MODE, 32'hffff_ffff, 32'h1, "MODE");
  held = add(OP_SLIDEDN, 2, 1, 128, 64'd3);
  cycles(60);
  if (held.issue_edge >= 0)
    fail("an operation was issued while MODE.issue_hold was set");
  reg_write_value(REG_MODE, 32'h0);
  wait_idle();

  // MODE fields apart
  for (int k = 0; k < 4; k++) begin
    reg_write_value(REG_MODE, 32'(k));
    expect_reg(REG_MODE, 32'hffff_ffff, 32'(k), "MODE");
  end
  held = add(OP_SLIDEDN, 1, 2, 512, 64'd9);
  add(OP_SLIDEUP, 0, 1, 512, 64'd40);
  add(OP_SLIDE1DN, 3, 0, 32, random_word());
  add(OP_SUM, 2, 1, 128, random_word());
  add(OP_SLIDEDN, 2, 2, 256, 64'd1);
  cycles(60);
  if (held.issue_edge >= 0)
    fail("an operation was issued with MODE at 3");
  checked = serial_checked;
  reg_write_value(REG_MODE, 32'h2);
  wait_idle();
  if (serial_checked - checked != 5)
    fail($sformatf("bench: %0d of 5 operations checked under the serial rule with MODE at 2", serial_checked - checked));
  reg_write_value(REG_MODE, 32'h0);

  // STATUS with three operations waiting for their sources
  for (int l = 0; l < 8; l++)
    lane_hold[l] = 1'b1;
  for (int k = 0; k < 3; k++)
    add(OP_SLIDEUP, k % 4, 0, 256 >> (k % 4), 64'(k));
  wait (issue_position == all_ops.size());
  cycles(4);
  expect_reg(REG_STATUS, 32'h0000_1f01, 32'h0000_0301, "STATUS with three operations waiting");
  for (int l = 0; l < 8; l++)
    lane_hold[l] = 1'b0;
  wait_idle();

  // counters against the traffic sent
  for (int k = 0; k < 12; k++)
    add_random_op();
  wait_idle();
  expect_reg(REG_OPS, 32'hffff_ffff, 32'(finished_total), "OPS");
  expect_reg(REG_BEATS, 32'hffff_ffff, 32'(beats_total), "BEATS");
  expect_reg(REG_STATUS, 32'h0000_1f07, 32'h0, "STATUS when idle");
  expect_overlap("regs_bist, MODE at 0");

  // memory test requested in serial mode while an operation waits for half
  // its lanes
  reg_write_value(REG_MODE, 32'h2);
  sources_after_issue = 1'b1;
  for (int l = 4; l < 8; l++)
    lane_hold[l] = 1'b1;
  held = add(OP_SLIDEUP, 0, 3, 2048, 64'd17);
  wait (issue_position == all_ops.size());
  cycles(40);
  watch_ready = 1'b1;
  reg_write_value(REG_BIST_CTRL, 32'h1);
  request_edge = edge_count;
  cycles(2);
  issue_high_edge = -1;
  add(OP_SLIDE1DN, 1, 0, 128, random_word());
  expect_reg(REG_STATUS, 32'h0000_0006, 32'h0000_0002, "STATUS with the memory test pending");
  expect_reg(REG_BIST_CTRL, 32'h1, 32'h1, "BIST_CTRL with the memory test pending");
  if (held.first_return_edge >= 0)
    fail("the held operation returned before its sources were complete");
  for (int l = 4; l < 8; l++)
    lane_hold[l] = 1'b0;
  stall_limit = 6000;

  // a second request while the test runs is ignored
  polls = 0;
  do begin
    reg_read(REG_STATUS, value);
    polls++;
  end while (value[2] !== 1'b1 && polls < 200);
  if (value[2] !== 1'b1)
    fail("STATUS.bist_running never rose");
  reg_write_value(REG_BIST_CTRL, 32'h1);
  polls = 0;
  do begin
    reg_read(REG_BIST_STATUS, value);
    polls++;
  end while (value[0] !== 1'b1 && polls < 400);
  done_edge = edge_count;
  watch_ready = 1'b0;
  stall_limit = 3000;
  if (value[0] !== 1'b1)
    fail("BIST_STATUS.done never rose");
  if (value[1] !== 1'b1 || value[25:16] !== 10'h0)
    fail($sformatf("memory test failed: BIST_STATUS %h", value));
  $display("FIGURE bist_cycles %0d", ready_low_longest);
  if (ready_low_longest < 1000)
    fail($sformatf("lane_in_ready and issue_ready were low together for only %0d cycles during the memory test",
                   ready_low_longest));
  if (issue_high_edge > request_edge + 2 && issue_high_edge < done_edge - 80)
    fail($sformatf("issue_ready high at edge %0d while the memory test was pending or running", issue_high_edge));
  expect_reg(REG_BIST_CTRL, 32'h1, 32'h0, "BIST_CTRL after the memory test");
  expect_reg(REG_STATUS, 32'h0000_0006, 32'h0, "STATUS after the memory test");
  expect_reg(REG_MODE, 32'hffff_ffff, 32'h2, "MODE after the memory test");

  // traffic again, still in serial mode
  sources_after_issue = 1'b0;
  wait_idle();
  checked = serial_checked;
  for (int k = 0; k < 16; k++)
    add_random_op();
  wait_idle();
  if (serial_checked - checked < 16)
    fail($sformatf("bench: %0d operations after the memory test checked under the serial rule, expected at least 16",
                   serial_checked - checked));
  expect_reg(REG_OPS, 32'hffff_ffff, 32'(finished_total), "OPS after the memory test");
  reg_write_value(REG_MODE, 32'h0);

  test_modes();
endtask

// TEST MODES
// The register port runs on clk in capture, with clk_reg stopped. Shift
// leaves the state undefined, so both domains are reset before traffic.
task automatic test_modes();
  real normal_period;

  // capture
  reg_clock_run = 1'b0;
  wait (clk_reg === 1'b0);
  @(negedge clk);
  #(period_ns * 0.1);
  scan_mode = 1'b1;
  cycles(4);
  expect_reg(REG_ID, 32'hffff_ffff, ID_VALUE, "ID in capture mode");
  reg_write_value(REG_MODE, 32'h1);
  expect_reg(REG_MODE, 32'hffff_ffff, 32'h1, "MODE written in capture mode");
  reg_write_value(REG_MODE, 32'h0);
  expect_reg(REG_MODE, 32'hffff_ffff, 32'h0, "MODE cleared in capture mode");

  // shift on the 400 MHz test clock
  @(negedge clk);
  #(period_ns * 0.1);
  scan_window = 1'b1;
  normal_period = period_ns;
  period_ns = 2.5;
  scan_en = 1'b1;
  for (int k = 0; k < 14; k++) begin
    if (scan_phase !== 2'(k % 4))
      fail($sformatf("scan_phase %0d ahead of test clock cycle %0d of a shift, expected %0d", scan_phase, k, k % 4));
    @(negedge clk);
  end
  #(period_ns * 0.1);
  scan_en = 1'b0;
  for (int k = 0; k < 3; k++) begin
    @(negedge clk);
    if (scan_phase !== 2'd0)
      fail($sformatf("scan_phase %0d with scan_en low, expected 0", scan_phase));
  end

  // back to functional mode through a reset of both domains
  #(period_ns * 0.1);
  scan_mode = 1'b0;
  period_ns = normal_period;
  reg_clock_run = 1'b1;
  power_on = 1'b1;
  rst_n = 1'b0;
  rst_reg_n = 1'b0;
  cycles(9);
  scan_window = 1'b0;
  cycles(3);
  #(period_ns * 0.3);
  rst_n = 1'b1;
  rst_reg_n = 1'b1;
  cycles(6);

  expect_reg(REG_OPS, 32'hffff_ffff, 32'h0, "OPS after the reset that follows a shift");
  for (int k = 0; k < 12; k++)
    add_random_op();
  wait_idle();
  expect_reg(REG_OPS, 32'hffff_ffff, 32'(finished_total), "OPS after the test modes");
  expect_reg(REG_BEATS, 32'hffff_ffff, 32'(beats_total), "BEATS after the test modes");
endtask

// MEMORY TEST WITH A STUCK READ BIT
// The run holds one read data bit of every macro at 1 (+sram_stuck_bit=N), so
// every macro fails. It sends no lane traffic, because staged data would come
// back with that bit set.
task automatic wait_bist_done(input string what, output logic [31:0] value);
  int polls;
  polls = 0;
  do begin
    reg_read(REG_BIST_STATUS, value);
    polls++;
  end while (value[0] !== 1'b1 && polls < 400);
  if (value[0] !== 1'b1)
    fail($sformatf("%s: BIST_STATUS.done never rose", what));
endtask

task automatic expect_bist_failed(input string what);
  logic [31:0] value;
  wait_bist_done(what, value);
  if (value[1] !== 1'b0)
    fail($sformatf("%s: BIST_STATUS %h reports a pass with a stuck read bit", what, value));
  if (value[25:16] !== 10'h3ff)
    fail($sformatf("%s: BIST_STATUS fail flags %b, every macro must be flagged", what, value[25:16]));
  expect_reg(REG_STATUS, 32'h0000_0006, 32'h0, $sformatf("STATUS after the %s", what));
endtask

task automatic test_bist_fault();
  logic [31:0] value;
  int polls;

  if (!$test$plusargs("sram_stuck_bit="))
    fail("bist_fault needs a stuck read bit in the macro models (+sram_stuck_bit=N)");
  expect_reg(REG_BIST_STATUS, 32'hffff_ffff, 32'h0, "BIST_STATUS after reset");

  // first test
  reg_write_value(REG_BIST_CTRL, 32'h1);
  expect_bist_failed("first memory test");

  // a core reset clears done, pass and the flags
  core_reset(4);
  cycles(4);
  expect_reg(REG_BIST_STATUS, 32'hffff_ffff, 32'h0, "BIST_STATUS after a core reset");
  expect_reg(REG_BIST_CTRL, 32'h1, 32'h0, "BIST_CTRL after a core reset");

  // second test after the reset
  reg_write_value(REG_BIST_CTRL, 32'h1);
  expect_bist_failed("second memory test");

  // A third test starts with the flags set. Its first element only writes, so
  // no compare can set a flag again for 128 cycles after done falls.
  reg_write_value(REG_BIST_CTRL, 32'h1);
  polls = 0;
  do begin
    reg_read(REG_BIST_STATUS, value);
    polls++;
  end while (value[0] !== 1'b0 && polls < 20);
  if (value[0] !== 1'b0)
    fail("BIST_STATUS.done stays high after the third memory test was requested");
  expect_reg(REG_BIST_STATUS, 32'hffff_ffff, 32'h0, "BIST_STATUS at the start of the third memory test");
  expect_bist_failed("third memory test");
endtask

// REFERENCE MODEL VECTORS
logic [63:0] vector_words[0:131071];

task automatic test_vectors();
  int count;
  int position;
  int mismatches;
  string file_name;
  mismatches = 0;
  file_name = "tests/cases/vectors.hex";
  void'($value$plusargs("vectors=%s", file_name));
  $readmemh(file_name, vector_words);
  count = int'(vector_words[0]);
  if (count <= 0 || count > 4096) begin
    fail($sformatf("%s gives %0d operations", file_name, count));
    return;
  end
  position = 1;
  ready_mode = READY_RANDOM;
  for (int l = 0; l < 8; l++) begin
    ready_rate[l] = 85;
    source_rate[l] = 90;
  end
  for (int k = 0; k < count; k++) begin
    vpr_op o;
    logic [63:0] header;
    int source_count;
    int return_count;
    int index_beats;
    source_beat_t file_sources[$];
    return_beat_t file_returns[$];

    header = vector_words[position];
    o = new(next_id);
    next_id++;
    o.op = int'(header[3:0]);
    o.sew = int'(header[5:4]);
    o.lmul = int'(header[7:6]);
    o.vl = int'(header[19:8]);
    o.vd = int'(header[24:20]);
    o.vs1 = int'(header[29:25]);
    o.vs2 = int'(header[34:30]);
    o.tag = int'(header[40:35]);
    source_count = int'(header[47:41]);
    return_count = int'(header[55:48]);
    o.scalar = vector_words[position + 1];
    position += 2;
    o.set_index_shape();

    // sources as the model sends them
    o.data_bytes = new[o.registers() * 256];
    o.index_bytes = new[o.index_regs * 256];
    index_beats = 0;
    for (int s = 0; s < source_count; s++) begin
      source_beat_t beat_value;
      logic [63:0] info;
      int base;
      info = vector_words[position];
      beat_value.vreg = info[4:0];
      beat_value.beat = info[6:5];
      beat_value.ew = info[8:7];
      beat_value.index = info[9];
      for (int l = 0; l < 8; l++)
        beat_value.data[64*l +: 64] = vector_words[position + 1 + l];
      position += 9;
      file_sources.push_back(beat_value);
      if (beat_value.index) begin
        base = (index_beats / 4) * 256 + int'(beat_value.beat) * 64;
        index_beats++;
        if (base + 64 <= o.index_bytes.size())
          for (int j = 0; j < 64; j++)
            o.index_bytes[base + j] = beat_value.data[8*j +: 8];
      end
      else begin
        base = ((int'(beat_value.vreg) - o.vs2) & 31) * 256 + int'(beat_value.beat) * 64;
        if (base + 64 <= o.data_bytes.size())
          for (int j = 0; j < 64; j++)
            o.data_bytes[base + j] = beat_value.data[8*j +: 8];
      end
    end
    for (int r = 0; r < return_count; r++) begin
      return_beat_t beat_value;
      logic [63:0] info;
      info = vector_words[position];
      beat_value.vreg = info[4:0];
      beat_value.beat = info[6:5];
      beat_value.scalar = info[7];
      beat_value.be = vector_words[position + 1];
      for (int l = 0; l < 8; l++)
        beat_value.data[64*l +: 64] = vector_words[position + 2 + l];
      position += 10;
      file_returns.push_back(beat_value);
    end

    // the bench's own sources and predictor against the model
    if (o.op == OP_COMPRESS && file_sources.size() > 0)
      o.mask_ew = int'(file_sources[0].ew);
    o.build_sources();
    o.predict();
    if (o.sources.size() != file_sources.size()) begin
      fail($sformatf("vectors: %s has %0d source beats in the file, the bench sends %0d", o.describe(),
                     file_sources.size(), o.sources.size()));
      mismatches++;
    end
    else begin
      foreach (file_sources[s]) begin
        if (file_sources[s] !== o.sources[s]) begin
          fail($sformatf("vectors: %s source beat %0d: file vreg %0d beat %0d ew %0d index %0b, bench vreg %0d beat %0d ew %0d index %0b",
                         o.describe(), s, file_sources[s].vreg, file_sources[s].beat, file_sources[s].ew,
                         file_sources[s].index, o.sources[s].vreg, o.sources[s].beat, o.sources[s].ew,
                         o.sources[s].index));
          mismatches++;
          break;
        end
      end
    end
    if (o.returns.size() != file_returns.size()) begin
      fail($sformatf("vectors: %s has %0d return beats in the file, the predictor gives %0d", o.describe(),
                     file_returns.size(), o.returns.size()));
      mismatches++;
    end
    else begin
      foreach (file_returns[r]) begin
        if (file_returns[r] !== o.returns[r]) begin
          for (int l = 0; l < 8; l++)
            if (file_returns[r].be[8*l +: 8] !== o.returns[r].be[8*l +: 8] ||
                file_returns[r].data[64*l +: 64] !== o.returns[r].data[64*l +: 64] || l == 7) begin
              fail($sformatf("vectors: %s return beat %0d lane %0d:\n  model     %s\n  predictor %s",
                             o.describe(), r, l, beat_text(file_returns[r], l), beat_text(o.returns[r], l)));
              break;
            end
          mismatches++;
          break;
        end
      end
    end

    // the design is checked against the model's beats
    o.sources = file_sources;
    o.returns = file_returns;
    push_op(o);
  end
  $display("vectors: %0d operations, %0d differ between the model and the predictor", count, mismatches);

  // Serial mode over the second quarter of the train. Both writes are made
  // with operations queued and in flight, which a short file can't give.
  if (count < 16)
    return;
  wait (done_position >= count / 4);
  if (issue_position - done_position < 2)
    fail("bench: serial mode was set with fewer than two operations in the unit");
  reg_write_value(REG_MODE, 32'h2);
  wait (done_position >= count / 2);
  if (issue_position - done_position < 2)
    fail("bench: serial mode was cleared with fewer than two operations in the unit");
  reg_write_value(REG_MODE, 32'h0);
  wait_idle();
  expect_overlap("vectors");
endtask

// LATENCY ON AN IDLE UNIT
task automatic test_latency();
  int latency;
  int bound;
  int worst_slide;
  int worst_gather;
  int worst_compress;
  int worst_reduce;
  vpr_op o;
  sources_after_issue = 1'b1;
  worst_slide = 0;
  worst_gather = 0;
  worst_compress = 0;
  worst_reduce = 0;
  for (int k = 0; k < 26; k++) begin
    int sew;
    int lmul;
    sew = k % 4;
    lmul = (k / 4) % 4;
    if (k < 8)
      o = add((k % 2 == 0) ? OP_SLIDEUP : OP_SLIDEDN, sew, lmul, (256 << lmul) >> sew, 64'(k));
    else if (k < 12)
      o = add(OP_GATHER, sew, lmul, (256 << lmul) >> sew, 64'h0, INDEX_IDENTITY);
    else if (k < 16)
      o = add(OP_GATHEREI, sew, 0, 256 >> sew, 64'h0, INDEX_BROADCAST);
    else if (k < 20)
      o = add(OP_COMPRESS, sew, 3, 1 + 37 * (k - 16), 64'h0, INDEX_RANDOM, MASK_ALL);
    else
      o = add(OP_SUM + (k - 20) % 8, sew, (k - 20) % 4, (256 << ((k - 20) % 4)) >> sew, random_word());
    wait_idle();
    latency = int'(o.first_return_edge - o.source_done_edge);
    case (o.op)
      OP_SLIDEUP, OP_SLIDEDN: bound = 12;
      OP_GATHER, OP_GATHEREI: bound = 11 + 8 / o.sew_bytes();
      OP_COMPRESS: bound = 12 + (o.vl + 7) / 8;
      default: bound = 8 * o.registers() + 18;
    endcase
    $display("latency: %s: %0d cycles, at most %0d", o.describe(), latency, bound);
    if (latency > bound)
      fail($sformatf("%s returned %0d cycles after its last source beat, above %0d", o.describe(), latency, bound));
    case (o.op)
      OP_SLIDEUP, OP_SLIDEDN: worst_slide = (latency > worst_slide) ? latency : worst_slide;
      OP_GATHER, OP_GATHEREI: worst_gather = (latency - 8 / o.sew_bytes() > worst_gather) ? latency - 8 / o.sew_bytes() : worst_gather;
      OP_COMPRESS: worst_compress = (latency - (o.vl + 7) / 8 > worst_compress) ? latency - (o.vl + 7) / 8 : worst_compress;
      default: worst_reduce = (latency - 8 * o.registers() > worst_reduce) ? latency - 8 * o.registers() : worst_reduce;
    endcase
  end
  $display("FIGURE first_return_cycles %0d", worst_slide);
  $display("FIGURE gather_first_return_cycles %0d", worst_gather);
  $display("FIGURE compress_first_return_cycles %0d", worst_compress);
  $display("FIGURE reduce_result_cycles %0d", worst_reduce);
endtask

// ILLEGAL ISSUE
// An operation that the issue stage never sends sets STATUS[3] at the edge
// that accepts it. Nothing behind it is checked until the next core reset,
// since the unit is not specified until then. Every case ends with that
// reset and with legal operations whose results are checked.

// Register accesses of this run go through one process. Verilator copies
// reg_access into every task that calls it, and the run makes many reads.
bit served_wanted = 1'b0;
bit served_write;
logic [5:0] served_address;
logic [31:0] served_data;
bit served_immediate;
logic [31:0] served_value;
bit served_completed;
bit flag_check = 1'b0;
bit flag_want;
string flag_what;

initial begin : register_server
  forever begin
    wait (served_wanted);
    reg_access(served_write, served_address, served_data, served_value, served_completed, served_immediate);
    if (flag_check) begin
      if (!served_completed)
        fail($sformatf("%s: the STATUS read did not complete", flag_what));
      else if (served_value[3] !== flag_want && !status_read_failed)
        fail($sformatf("%s: STATUS reads %h, illegal_issue must be %0d", flag_what, served_value, flag_want));
      flag_check = 1'b0;
      status_context = "";
    end
    served_wanted = 1'b0;
  end
end

// Returns at once. The access has ended when served_wanted falls.
task automatic start_served(input bit write, input logic [5:0] address, input logic [31:0] data,
                            input bit immediate = 1'b0);
  served_write = write;
  served_address = address;
  served_data = data;
  served_immediate = immediate;
  served_wanted = 1'b1;
endtask

task automatic served(input bit write, input logic [5:0] address, input logic [31:0] data,
                      input bit immediate = 1'b0);
  start_served(write, address, data, immediate);
  wait (!served_wanted);
endtask

task automatic expect_served(input logic [5:0] address, input logic [31:0] want, input string what);
  served(1'b0, address, 32'h0);
  if (served_value !== want)
    fail($sformatf("%s: register %h reads %h, expected %h", what, address, served_value, want));
endtask

// With immediate set, the request rises at once instead of after the next
// register clock edge.
task automatic expect_flag(input bit want, input string what, input bit immediate = 1'b0);
  status_read_failed = 1'b0;
  status_context = {"\n  ", what};
  flag_check = 1'b1;
  flag_want = want;
  flag_what = what;
  served(1'b0, REG_STATUS, 32'h0, immediate);
endtask

function automatic logic [63:0] legal_scalar(int op, int vlmax);
  if (op <= OP_SLIDE1DN)
    return ($urandom_range(3) == 0) ? random_word() : 64'($urandom_range(vlmax + 8));
  if (op >= OP_SUM)
    return random_word();
  return 64'h0;
endfunction

// A legal operation at a chosen destination
function automatic vpr_op add_at(int op, int sew, int lmul, int vd);
  vpr_op o;
  int vlmax;
  vlmax = (256 << lmul) >> sew;
  o = make_op(next_id, op, sew, lmul, random_vl(vlmax), legal_scalar(op, vlmax));
  next_id++;
  o.vd = vd;
  o.predict();
  if (o.is_illegal())
    fail($sformatf("bench: %s is illegal", o.describe()));
  push_op(o);
  return o;
endfunction

// The misaligned forms send the sources of their shape, and the reserved
// code sends a data group of its size.
function automatic vpr_op add_illegal(int op, int sew, int lmul, int vd, bit with_sources);
  vpr_op o;
  int vlmax;
  vlmax = (256 << lmul) >> sew;
  if (op == OP_RESERVED) begin
    o = new(next_id);
    o.op = op;
    o.sew = sew;
    o.lmul = lmul;
    o.vl = random_vl(vlmax);
    o.scalar = random_word();
    o.tag = next_id % 64;
    o.vs2 = aligned_register(o.registers());
    o.set_index_shape();
    if (with_sources) begin
      o.fill_data();
      o.build_sources();
    end
  end
  else begin
    o = make_op(next_id, op, sew, lmul, random_vl(vlmax), legal_scalar(op, vlmax));
    if (!with_sources)
      o.sources.delete();
  end
  next_id++;
  o.vd = vd;
  o.returns.delete();
  if (!o.is_illegal())
    fail($sformatf("bench: %s is legal", o.describe()));
  push_op(o);
  return o;
endfunction

// Returns a tenth of a cycle after the accepting edge, so that a request
// raised at once starts in the cycle after that edge.
task automatic wait_taken(vpr_op o);
  for (int k = 0; k < 400 && o.issue_edge < 0; k++) begin
    @(posedge clk);
    #(period_ns * 0.1);
  end
  if (o.issue_edge < 0)
    fail($sformatf("%s was offered for 400 cycles and not taken", o.describe()));
endtask

task automatic wait_all_issued();
  for (int k = 0; k < 2000 && issue_position < all_ops.size(); k++)
    @(posedge clk);
  if (issue_position < all_ops.size())
    fail($sformatf("bench: %0d of %0d operations issued", issue_position, all_ops.size()));
endtask

// LEGAL NEIGHBOURS
// Reductions with every unaligned low pattern of vd, aligned groups of every
// other kind with odd registers at n = 1, vrgatherei16 at SEW 8 up to four
// registers and at SEW 16 with eight, and the split SEW-8 gather
typedef struct {
  int op;
  int sew;
  int lmul;
  int vd;
} legal_form_t;

task automatic legal_neighbours();
  legal_form_t forms[$];
  int k;

  k = 0;
  for (int lmul = 1; lmul < 4; lmul++)
    for (int low = 1; low < (1 << lmul); low++) begin
      forms.push_back('{OP_SUM + k % 8, k % 4, lmul, aligned_register(1 << lmul) + low});
      k++;
    end
  for (int op = OP_SLIDEUP; op <= OP_COMPRESS; op++)
    for (int lmul = 0; lmul < 4; lmul++) begin
      int sew;
      sew = (op + lmul) % 4;
      if ((op == OP_GATHER || op == OP_GATHEREI) && sew == 0 && lmul == 3)
        sew = 1;
      forms.push_back('{op, sew, lmul, (lmul == 0) ? 2 * $urandom_range(15) + 1 : 32 - (1 << lmul) * (1 + op % 3)});
    end
  for (int lmul = 0; lmul < 3; lmul++)
    forms.push_back('{OP_GATHEREI, 0, lmul, 32 - (1 << lmul)});
  forms.push_back('{OP_GATHEREI, 1, 3, 24});

  foreach (forms[f])
    add_at(forms[f].op, forms[f].sew, forms[f].lmul, forms[f].vd);
  add_split_gather(2048, INDEX_RANDOM);
  wait_idle();
  expect_flag(1'b0, "after the legal neighbours of every illegal form");
endtask

// ILLEGAL FORMS NOT TAKEN
// The bench drives the issue port itself and offers the three illegal forms
// in turn, first with issue_valid low, then with issue_ready held low by
// MODE.issue_hold, by sixteen waiting operations and by a core reset. Each
// offer is withdrawn before issue_ready may rise, and the run fails if one
// is taken.
task automatic offer_illegal(bit valid, int count, string why);
  @(posedge clk);
  #(period_ns * 0.25);
  issue_direct = 1'b1;
  direct_reason = why;
  for (int k = 0; k < count; k++) begin
    issue_valid = valid;
    issue_tag = 6'(k);
    issue_vl = 12'($urandom_range(256));
    issue_scalar = random_word();
    case (k % 3)
      0: begin
        issue_op = 4'(OP_RESERVED);
        issue_sew = 2'(k % 4);
        issue_lmul = 2'((k / 4) % 4);
        issue_vd = 5'($urandom());
      end
      1: begin
        issue_op = 4'(OP_GATHEREI);
        issue_sew = 2'd0;
        issue_lmul = 2'd3;
        issue_vd = 5'(8 * $urandom_range(3));
      end
      default: begin
        issue_op = 4'($urandom_range(OP_COMPRESS));
        issue_sew = 2'($urandom_range(3));
        issue_lmul = 2'(1 + k % 3);
        issue_vd = 5'(aligned_register(2 << (k % 3)) + $urandom_range(1, (2 << (k % 3)) - 1));
      end
    endcase
    @(posedge clk);
    #(period_ns * 0.25);
  end
  issue_valid = 1'b0;
  issue_direct = 1'b0;
endtask

task automatic illegal_not_taken();
  string why[4];
  why = '{"issue_valid low", "MODE.issue_hold set", "sixteen operations in the unit", "the core in reset"};

  for (int way = 0; way < 4; way++) begin
    case (way)
      1: begin
        served(1'b1, REG_MODE, 32'h1);
        cycles(4);
      end
      2: begin
        for (int l = 0; l < 8; l++)
          lane_hold[l] = 1'b1;
        for (int k = 0; k < 16; k++)
          add(OP_SLIDEDN, k % 4, 0, 256 >> (k % 4), 64'(k));
        wait_all_issued();
        cycles(4);
        if (s_issue_ready !== 1'b0)
          fail("bench: issue_ready is not low with sixteen operations in the unit");
      end
      3: begin
        @(posedge clk);
        #(period_ns * 0.3);
        rst_n = 1'b0;
        @(posedge clk);
      end
      default: ;
    endcase

    offer_illegal(way != 0, (way == 3) ? 6 : 24, why[way]);

    case (way)
      1: served(1'b1, REG_MODE, 32'h0);
      2: begin
        for (int l = 0; l < 8; l++)
          lane_hold[l] = 1'b0;
        wait_idle();
      end
      3: begin
        @(posedge clk);
        #(period_ns * 0.1);
        rst_n = 1'b1;
      end
      default: ;
    endcase
    expect_flag(1'b0, {"illegal forms offered with ", why[way]}, way == 3);
  end
endtask

// ILLEGAL FORMS TAKEN
// The reserved code at every SEW and group size, vrgatherei16 at SEW 8 with
// eight registers, and every misaligned low pattern of issue_vd for every
// kind but the reductions. Each form breaks one rule only. A read raised in
// the cycle after the accepting edge must return 1, and one raised in the
// first cycle after the core reset that follows must return 0.
typedef struct {
  int op;
  int sew;
  int lmul;
  int vd;
  bit with_sources;
} illegal_form_t;

task automatic illegal_sweep();
  illegal_form_t forms[$];
  vpr_op o;
  int op;
  int lmul;

  for (int sew = 0; sew < 4; sew++)
    for (int size = 0; size < 4; size++)
      forms.push_back('{OP_RESERVED, sew, size, aligned_register(1 << size), (sew + size) % 2 != 0});
  for (int k = 0; k < 4; k++)
    forms.push_back('{OP_GATHEREI, 0, 3, 8 * k, k % 2 != 0});
  for (int kind = OP_SLIDEUP; kind <= OP_COMPRESS; kind++)
    for (int size = 1; size < 4; size++)
      for (int low = 1; low < (1 << size); low++) begin
        int sew;
        sew = (kind + low + size) % 4;
        if (kind == OP_GATHEREI && sew == 0 && size == 3)
          sew = 1;
        forms.push_back('{kind, sew, size, aligned_register(1 << size) + low, (kind + low) % 2 != 0});
      end

  foreach (forms[k]) begin
    o = add_illegal(forms[k].op, forms[k].sew, forms[k].lmul, forms[k].vd, forms[k].with_sources);
    wait_taken(o);
    expect_flag(1'b1, $sformatf("read raised in the cycle after %s was taken", o.describe()), 1'b1);
    core_reset(2);
    expect_flag(1'b0, $sformatf("read raised in the first cycle after the core reset behind %s", o.describe()), 1'b1);

    // A legal operation like it on the unit after the reset. The reserved
    // code is followed by its neighbours, compress and a sum.
    op = o.op;
    lmul = o.lmul;
    if (op == OP_RESERVED)
      op = (k % 2 == 0) ? OP_COMPRESS : OP_SUM;
    if (o.sew == 0 && lmul == 3 && (op == OP_GATHEREI || op == OP_GATHER))
      lmul = 2;
    add_at(op, o.sew, lmul, aligned_register(1 << lmul));
    wait_idle();
    expect_flag(1'b0, $sformatf("after a legal operation behind the core reset that followed %s", o.describe()));
  end
endtask

// IN MID-TRAFFIC
// The flag is set among legal operations, held through register-domain
// resets and writes, and cleared by a core reset while the lanes still
// send. Pass 1 raises its read during the core reset, the others in the
// first cycle after it.
task automatic illegal_in_traffic(int pass);
  illegal_form_t form;
  vpr_op o;

  ready_mode = READY_RANDOM;
  for (int l = 0; l < 8; l++) begin
    ready_rate[l] = 70;
    source_rate[l] = $urandom_range(50, 100);
  end
  for (int k = 0; k < 16; k++) begin
    if (k == 6) begin
      case (pass)
        0: form = '{OP_RESERVED, 2, 3, 16, 1'b1};
        1: form = '{OP_SLIDEUP, 1, 2, 4 * $urandom_range(7) + 2, 1'b1};
        default: form = '{OP_GATHEREI, 0, 3, 8, 1'b1};
      endcase
      o = add_illegal(form.op, form.sew, form.lmul, form.vd, form.with_sources);
    end
    add_random_op();
  end
  wait_taken(o);
  expect_flag(1'b1, $sformatf("read raised in the cycle after %s was taken among other operations", o.describe()), 1'b1);

  // register-domain resets, each cutting a STATUS read short
  for (int delay = 0; delay < 3; delay++) begin
    start_served(1'b0, REG_STATUS, 32'h0);
    wait (reg_req === 1'b1);
    repeat (delay) @(posedge clk_reg);
    #(reg_period_ns * 0.3);
    rst_reg_n = 1'b0;
    wait (!served_wanted);
    repeat (3) @(posedge clk_reg);
    #(reg_period_ns * 0.3);
    rst_reg_n = 1'b1;
    expect_flag(1'b1, $sformatf("read in the first clk_reg cycle after a register-domain reset %0d cycles into a request",
                                delay), 1'b1);
  end

  // Writes leave the flag alone. The MODE write leaves serial clear, and
  // the BIST_CTRL write requests no memory test.
  if (pass == 0) begin
    for (int address = 0; address < 64; address++)
      served(1'b1, 6'(address), (6'(address) == REG_MODE) ? 32'hffff_fffd :
                                (6'(address) == REG_BIST_CTRL) ? 32'hffff_fffe : 32'hffff_ffff);
    expect_flag(1'b1, "after a write to every address");
  end
  else begin
    served(1'b1, REG_STATUS, 32'h0);
    expect_flag(1'b1, "after STATUS was written with 0");
  end

  // core reset with the lanes still sending
  if (!work_outstanding())
    fail("bench: traffic ended before the core reset");
  @(posedge clk);
  #(period_ns * 0.3);
  rst_n = 1'b0;
  cycles(2 + pass);
  if (pass == 1) begin
    #(period_ns * 0.2);
    start_served(1'b0, REG_STATUS, 32'h0, 1'b1);
    cycles(12);
  end
  #(period_ns * 0.1);
  rst_n = 1'b1;
  if (pass == 1) begin
    wait (!served_wanted);
    if (!served_completed || served_value[3] !== 1'b0)
      fail($sformatf("STATUS read raised during a core reset gives %h (completed %0d), illegal_issue must be 0",
                     served_value, served_completed));
  end
  else begin
    expect_flag(1'b0, "read raised in the first cycle after a core reset in mid-traffic", 1'b1);
  end

  // The unit works again, and a register-domain reset among legal
  // operations leaves the flag at 0.
  for (int k = 0; k < 16; k++)
    add_random_op();
  cycles(40);
  if (!work_outstanding())
    fail("bench: legal traffic ended before the register-domain reset");
  @(posedge clk_reg);
  #(reg_period_ns * 0.3);
  rst_reg_n = 1'b0;
  repeat (2) @(posedge clk_reg);
  #(reg_period_ns * 0.3);
  rst_reg_n = 1'b1;
  expect_flag(1'b0, "read in the first clk_reg cycle after a register-domain reset among legal operations", 1'b1);
  wait_idle();
  expect_flag(1'b0, "after legal traffic behind the core reset");
  expect_served(REG_OPS, 32'(finished_total), "OPS after the core reset that cleared illegal_issue");
  expect_served(REG_BEATS, 32'(beats_total), "BEATS after the core reset that cleared illegal_issue");
  ready_mode = READY_ALWAYS;
  for (int l = 0; l < 8; l++)
    source_rate[l] = 100;
endtask

// CAPTURE MODE
// The register port runs on clk, so the read follows the accepting edge
// closely. The unit returns to functional mode through a reset of both
// domains, as after a shift.
task automatic illegal_in_capture();
  vpr_op o;
  reg_clock_run = 1'b0;
  wait (clk_reg === 1'b0);
  @(negedge clk);
  #(period_ns * 0.1);
  scan_mode = 1'b1;
  cycles(4);
  expect_flag(1'b0, "capture mode, before the illegal operation");
  o = add_illegal(OP_RESERVED, 3, 1, 2, 1'b0);
  wait_taken(o);
  expect_flag(1'b1, $sformatf("capture mode, read raised in the cycle after %s was taken", o.describe()), 1'b1);
  expect_flag(1'b1, "capture mode, second read");

  @(negedge clk);
  #(period_ns * 0.1);
  scan_mode = 1'b0;
  reg_clock_run = 1'b1;
  power_on = 1'b1;
  rst_n = 1'b0;
  rst_reg_n = 1'b0;
  cycles(12);
  #(period_ns * 0.3);
  rst_n = 1'b1;
  rst_reg_n = 1'b1;
  cycles(6);
  expect_flag(1'b0, "after the reset that leaves capture mode");
endtask

task automatic test_illegal_issue();
  int taken;
  sources_after_issue = 1'b0;
  issue_rate = 100;
  ready_mode = READY_ALWAYS;
  for (int l = 0; l < 8; l++) begin
    source_rate[l] = 100;
    ready_rate[l] = 100;
  end
  taken = illegal_taken;

  expect_flag(1'b0, "after reset");
  legal_neighbours();
  illegal_not_taken();
  illegal_sweep();
  for (int pass = 0; pass < 3; pass++)
    illegal_in_traffic(pass);
  illegal_in_capture();

  if (illegal_taken - taken != 101)
    fail($sformatf("bench: %0d illegal operations taken, expected 101", illegal_taken - taken));
endtask

// The run has a process of its own, so that Verilator builds it apart from
// the other tests, which share one large function.
bit illegal_issue_wanted = 1'b0;

initial begin : illegal_issue_process
  wait (illegal_issue_wanted);
  test_illegal_issue();
  illegal_issue_wanted = 1'b0;
end

