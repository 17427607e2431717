--- a/tb/README.rst
+++ b/tb/README.rst
@@ -30,6 +30,9 @@
 - the serial rule while MODE[1] is set, and overlap again once it is
   cleared (see Serial mode below)
 - progress, with a watchdog on the whole run
+- STATUS[3] (illegal_issue) on every STATUS read, against the flag that the
+  bench expects (see Illegal issue below), and a STATUS read at the end of
+  the run in which it must be 0
 
 A run ends with ``BENCH PASS``, or with ``BENCH FAIL`` and ``$error`` after
 the first eight errors or at the end.
@@ -77,10 +80,17 @@
    * - ``+test=latency``
      - one operation at a time on an idle unit, first return beat and reduction result against the specified bounds
      - first_return_cycles, gather_first_return_cycles, compress_first_return_cycles, reduce_result_cycles
+   * - ``+test=illegal_issue``
+     - the legal neighbours of every illegal form (reductions with every unaligned destination, aligned groups of every other kind, vrgatherei16 at SEW 8 with up to four registers and at SEW 16 with eight, the split SEW-8 gather); illegal forms offered with issue_valid low and with issue_ready held low by MODE.issue_hold, a full issue queue and a core reset; issue_op 7 at every SEW and group size, vrgatherei16 at SEW 8 with eight registers and every misaligned low pattern of issue_vd for every other kind at n = 2, 4 and 8, each followed by a read, a core reset, a read in the first cycle after it and a legal operation; an illegal operation among other operations three times, held through register-domain resets that cut a read short and through writes, then cleared by a core reset with the lanes still sending; one in capture mode
+     -
    * - ``+test=bist_fault +sram_stuck_bit=37``
      - read data bit 37 of every macro stuck at 1, three memory tests with every fail flag and no pass, BIST_STATUS zero after the core reset between the first two and zero again when the third starts, no lane traffic
      -
 
+Tests can share a run, in turn on one unit, when their names are given with
+commas. The sign-off bench takes at most twelve runs, so it runs
+``+test=latency,illegal_issue`` in place of ``+test=latency``.
+
 Every run also prints ``FIGURE cycles`` (clk edges simulated). The latency
 figures are the worst measured latency less the term that grows with the
 operation (``64 / SEW`` for gathers, ``ceil(vl / 8)`` for compress, ``8n`` for
@@ -148,6 +158,34 @@
 without such a pair, which shows that the bit was cleared and that the unit
 overlaps operations as before.
 
+Illegal issue
+-------------
+
+An operation that the issue stage must never send is issue_op 7,
+vrgatherei16 at SEW 8 with eight registers, or any other kind than a
+reduction whose issue_vd is not aligned to its group. It sets STATUS[3] at
+the edge that accepts it, and the unit is not specified from then until the
+next core reset. From that edge the bench stops checking the operation and
+every one behind it: return beats, issue_done pulses, source acceptance,
+unknown outputs and progress. The operations ahead of it are still checked as
+far as they return, and the reset rules and the register handshake stay in
+force. The unit's own assertions are switched off over the same window and
+for ten edges after the core leaves reset, because some of them look back
+into it.
+
+The bench models the flag as set at an accepting edge of an illegal
+operation and cleared at the first clk edge with rst_n low. A STATUS read is
+judged against that model when the model has not changed since the edge
+before its request rose. The port does not show the edge at which the core
+performs a read, so a read whose request meets an accepting edge or a core
+reset is not judged. The illegal_issue run raises a read in the cycle after
+each accepting edge, which must return 1, and a read in the first cycle after
+each core reset, which must return 0.
+
+Where an illegal form must not be taken, the bench drives the issue port
+itself and withdraws the offer before issue_ready may rise. The run fails if
+the offer is taken.
+
 Checks shown failing
 --------------------
 
@@ -208,6 +246,40 @@
        -Mdir $WORK/obj -o aurillac_vpr_tb
    $WORK/obj/aurillac_vpr_tb +test=vectors
 
+The illegal issue flag was checked on four copies of the register block with
+the STATUS ECO applied, each with one deliberate fault from ``eco/faults/``.
+Each copy was built in a scratch folder ``WORK`` from copies of ``rtl/``,
+``tb/`` and ``tests/`` with both ECO patches and the fault applied, and run
+with ``+test=illegal_issue``. Every run ended with ``BENCH FAIL (8 errors)``.
+The build options after ``-Wno-fatal`` only shorten the build:
+
+.. code-block:: sh
+
+   mkdir -p $WORK
+   cp -r rtl tb tests $WORK
+   patch -d $WORK -p1 < eco/rtl_status.patch
+   patch -d $WORK -p1 < eco/tb_status.patch
+   patch -d $WORK -p1 < eco/faults/drop_misaligned.patch
+   cd $WORK
+   verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --output-split-cfuncs 1000 --output-groups 4 \
+       -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -j 4 -f tb/files.f --top-module aurillac_vpr_tb -Mdir obj -o aurillac_vpr_tb
+   obj/aurillac_vpr_tb +test=illegal_issue
+
+.. list-table::
+   :header-rows: 1
+   :widths: 30 70
+
+   * - fault
+     - first error
+   * - ``drop_illegal_op``, issue_op 7 does not set the flag
+     - ``STATUS reads 00000101 for a request raised after edge 3890, illegal_issue must be 1``, for the read raised in the cycle after the first issue_op 7 (SEW 8, n = 1) was taken
+   * - ``drop_illegal_gather``, vrgatherei16 at SEW 8 with eight registers does not set it
+     - the same error at edge 7074, after the first such gather
+   * - ``drop_misaligned``, a misaligned destination does not set it
+     - the same error at edge 8534, after a slide-up at SEW 32 with n = 2 and vd 3
+   * - ``drop_reset_clear``, a core reset does not clear it
+     - ``STATUS reads 00000008 for a request raised after edge 3927, illegal_issue must be 0``, for the read raised in the first cycle after the core reset behind the first issue_op 7
+
 The unit bench of the register block (``tb/unit/vpr_regs_tb.sv``) was run
 on two RTL copies of ``vpr_regs.sv``: without the write of serial it failed
 with twelve errors, the first ``MODE write did not set serial``, and without
@@ -235,6 +307,13 @@
 - The number of staging slots an operation holds is not visible at the
   ports. The bench checks it only through throughput, the wake rule and the
   beat at which lanes stop behind a held ring.
+- The exact edge at which STATUS[3] rises. The register port's synchronizers
+  put several clk edges between a request and the access, so a flag that
+  rises a cycle or two late is not seen. The capture-mode case, whose port
+  runs on clk, comes closest.
+- What the unit does after an illegal operation, which the specification
+  leaves open, and a STATUS read whose request meets an accepting edge or a
+  core reset.
 
 Other plusargs: ``+period_ns=F`` sets the clk period (1.0 ns by default;
 clk_reg stays at 4.0 ns with a fractional phase offset), ``+verbose`` prints
@@ -255,7 +334,8 @@
    build/tb/obj/aurillac_vpr_tb +test=slides
 
 The same list serves the four-state simulator, whose command line stands
-under tools/. All twelve runs take about seven seconds in Verilator.
+under tools/. The twelve runs of the sign-off bench take about eleven seconds
+in Verilator.
 
 The macro models of ``rtl/sim`` take ``+sram_stuck_bit=N``, which holds read
 data bit N at 1 at every address of all ten macros. They read it themselves,
--- a/tb/aurillac_vpr_tb.sv
+++ b/tb/aurillac_vpr_tb.sv
@@ -227,6 +227,20 @@
   longint serial_gap = -1;             // smallest, elder's issue_done to the first beat offered
   int overlap_count = 0;               // pairs that overlapped since serial_off_edge
 
+  // Illegal issue as the bench tracks it
+  int illegal_position = -1;           // first illegal operation taken since the last core reset
+  int checked_beats = 0;               // return beats owed to the operations ahead of it
+  int illegal_taken = 0;
+  bit flag_model = 1'b0;               // STATUS[3] as the specification gives it
+  bit flag_known = 1'b0;               // unknown before the first core reset and after a shift
+  longint flag_edge = 0;               // last clk edge at which the model changed
+  bit issue_direct = 1'b0;             // a test drives the issue port itself
+  string direct_reason = "";
+  bit status_read_failed = 1'b0;       // the last STATUS read failed the model
+  string status_context = "";          // the case that a test reads STATUS for
+  bit asserts_off = 1'b0;
+  longint asserts_resume_edge = 0;
+
   function automatic logic [148:0] lane_payload(int lane);
     return {s_out_data[64*lane +: 64], s_out_vreg[5*lane +: 5], s_out_beat[2*lane +: 2],
             s_out_be[8*lane +: 8], s_out_scalar[lane]};
@@ -381,8 +395,11 @@
   task automatic commit_edge();
     bit quiet;
     transfer_seen = 1'b0;
-    if (scan_window)
+    if (scan_window) begin
+      flag_known = 1'b0;
+      flag_edge = edge_count;
       return;
+    end
 
     // RESET RULES
     // Power-on gets two edges of grace, since outputs start unknown until the
@@ -399,7 +416,7 @@
       if (s_issue_ready !== 1'b1)
         fail($sformatf("issue_ready %b after the third clk edge past rst_n rising, must be high", s_issue_ready));
     end
-    if (!reset_active && !power_on) begin
+    if (!reset_active && !power_on && illegal_position < 0) begin
       if ($isunknown({s_in_ready, s_issue_ready, s_out_valid, s_done_valid, s_scan_out, s_scan_phase}))
         fail("unknown value on a control output");
       if ($isunknown({s_out_data, s_out_vreg, s_out_beat, s_out_be, s_out_scalar, s_done_tag}))
@@ -413,6 +430,13 @@
       serial_off_edge = edge_count;
       core_reset_edge = edge_count;
       overlap_count = 0;
+      illegal_position = -1;
+      asserts_resume_edge = edge_count + 12;
+      if (flag_model || !flag_known) begin
+        flag_model = 1'b0;
+        flag_known = 1'b1;
+        flag_edge = edge_count;
+      end
       reset_active = 1'b1;
       reset_edges++;
       release_edges = 0;
@@ -427,6 +451,14 @@
       end
     end
 
+    // The unit's own assertions are off from an illegal operation until ten
+    // edges after the core leaves reset. Some look back six edges, and that
+    // history belongs to the unspecified window.
+    if (asserts_off && illegal_position < 0 && edge_count >= asserts_resume_edge) begin
+      $asserton;
+      asserts_off = 1'b0;
+    end
+
     if (watch_ready) begin
       if (s_issue_ready === 1'b1)
         issue_high_edge = edge_count;
@@ -441,7 +473,10 @@
     // ISSUE_DONE
     // Checked ahead of this edge's return beats, because the pulse belongs to
     // beats taken at earlier edges.
-    if (s_done_valid === 1'b1) begin
+    if (illegal_position >= 0 && done_position >= illegal_position) begin
+      // pulses from the illegal operation on are not specified
+    end
+    else if (s_done_valid === 1'b1) begin
       if (done_position >= issue_position || lanes_finished[done_position] < 8) begin
         fail($sformatf("issue_done_valid with tag %0d, but no operation has all its beats taken", s_done_tag));
       end
@@ -469,10 +504,29 @@
     end
 
     // ISSUE
-    if (issue_valid && s_issue_ready === 1'b1) begin
+    if (issue_valid && s_issue_ready === 1'b1 && issue_direct) begin
+      fail($sformatf("issue_ready high with %s, and the operation offered was taken", direct_reason));
+    end
+    else if (issue_valid && s_issue_ready === 1'b1) begin
       vpr_op o;
       o = all_ops[issue_position];
       o.issue_edge = edge_count;
+      if (o.is_illegal()) begin
+        illegal_taken++;
+        if (illegal_position < 0) begin
+          illegal_position = issue_position;
+          checked_beats = expect_list.size();
+          $assertoff;
+          asserts_off = 1'b1;
+        end
+        if (!flag_model || !flag_known) begin
+          flag_model = 1'b1;
+          flag_known = 1'b1;
+          flag_edge = edge_count;
+        end
+        if (verbose)
+          $display("illegal issue: %s taken at edge %0d", o.describe(), edge_count);
+      end
       foreach (o.returns[k]) begin
         expect_list.push_back(o.returns[k]);
         expect_owner.push_back(issue_position);
@@ -487,7 +541,7 @@
       if (lane_in_valid[l] && s_in_ready[l] === 1'b1) begin
         int position;
         position = lane_source_position[l];
-        if (source_owner[position] >= issue_position)
+        if (source_owner[position] >= issue_position && !(illegal_position >= 0 && source_owner[position] >= illegal_position))
           fail($sformatf("lane %0d: a source beat of %s was accepted before the operation was issued", l,
                          all_ops[source_owner[position]].describe()));
         if (source_last[position]) begin
@@ -502,6 +556,12 @@
 
     // LANE RETURNS
     for (int l = 0; l < 8; l++) begin
+      if (illegal_position >= 0 && lane_return_position[l] >= checked_beats) begin
+        out_held[l] = 1'b0;
+        if (s_out_valid[l] === 1'b1 && lane_out_ready[l])
+          transfer_seen = 1'b1;
+        continue;
+      end
       if (out_held[l]) begin
         if (s_out_valid[l] !== 1'b1)
           fail($sformatf("lane %0d: lane_out_valid fell before the beat was taken", l));
@@ -561,7 +621,7 @@
     end
 
     // PROGRESS WATCHDOG
-    if (work_outstanding() && !transfer_seen)
+    if (work_outstanding() && !transfer_seen && illegal_position < 0)
       idle_edges++;
     else
       idle_edges = 0;
@@ -587,13 +647,14 @@
     end
 
     if (!rst_n) begin
-      issue_valid = 1'b0;
+      if (!issue_direct)
+        issue_valid = 1'b0;
       lane_in_valid = '0;
       return;
     end
 
     // ISSUE
-    if (!(issue_valid && s_issue_ready !== 1'b1)) begin
+    if (!issue_direct && !(issue_valid && s_issue_ready !== 1'b1)) begin
       if (issue_position < all_ops.size() && $urandom_range(99) < issue_rate) begin
         vpr_op o;
         o = all_ops[issue_position];
@@ -674,6 +735,34 @@
     end
   end
 
+  // ILLEGAL ISSUE FLAG
+  // A STATUS read is performed at some clk edge after its request rises and
+  // before reg_ack rises. Its bit 3 is checked only where the flag cannot
+  // have changed in that window, so a read that meets an accepting edge or a
+  // core reset is left out.
+  longint request_edge_seen = 0;
+
+  always @(posedge reg_req)
+    request_edge_seen = edge_count;
+
+  initial begin : status_monitor
+    forever begin
+      @(negedge reg_port_clk);
+      if (!scan_window && flag_known && reg_req === 1'b1 && reg_write === 1'b0 && reg_addr === REG_STATUS &&
+          s_reg_ack === 1'b0 && reg_ack === 1'b1) begin
+        if ($isunknown(reg_rdata[3])) begin
+          status_read_failed = 1'b1;
+          fail($sformatf("STATUS reads %h, illegal_issue is unknown%s", reg_rdata, status_context));
+        end
+        else if (flag_edge <= request_edge_seen && reg_rdata[3] !== flag_model) begin
+          status_read_failed = 1'b1;
+          fail($sformatf("STATUS reads %h for a request raised after edge %0d, illegal_issue must be %0d (last changed at edge %0d)%s",
+                         reg_rdata, request_edge_seen, flag_model, flag_edge, status_context));
+        end
+      end
+    end
+  end
+
   bit reg_abandon = 1'b0;
 
   function automatic real reg_skew();
@@ -959,10 +1048,8 @@
     finish_run();
   end
 
-  initial begin
-    void'($urandom(seed));
-    power_on_reset();
-    case (test_name)
+  task automatic run_test(string name);
+    case (name)
       "workload": test_workload();
       "slides": test_slides();
       "gathers": test_gathers();
@@ -975,10 +1062,41 @@
       "bist_fault": test_bist_fault();
       "vectors": test_vectors();
       "latency": test_latency();
-      default: fail($sformatf("unknown test %s", test_name));
+      "illegal_issue": begin
+        illegal_issue_wanted = 1'b1;
+        wait (!illegal_issue_wanted);
+      end
+      default: fail($sformatf("unknown test %s", name));
     endcase
     wait_idle();
+  endtask
+
+  // Every run sends legal operations only, or ends its illegal ones with a
+  // core reset, so the flag must read 0 at the end.
+  task automatic check_flag_clear();
+    logic [31:0] value;
+    reg_read(REG_STATUS, value);
+    if (value[3] !== 1'b0)
+      fail($sformatf("STATUS reads %h at the end of the run, illegal_issue must be 0", value));
+  endtask
+
+  // A run may chain tests with commas (+test=latency,illegal_issue), since
+  // the sign-off bench takes at most twelve runs.
+  initial begin
+    string names[$];
+    int start;
+    void'($urandom(seed));
+    power_on_reset();
+    start = 0;
+    for (int k = 0; k <= test_name.len(); k++)
+      if (k == test_name.len() || test_name[k] == ",") begin
+        names.push_back(test_name.substr(start, k - 1));
+        start = k + 1;
+      end
+    foreach (names[k])
+      run_test(names[k]);
     report_serial();
+    check_flag_clear();
     finish_run();
   end
 
--- a/tb/vpr_tb_pkg.svh
+++ b/tb/vpr_tb_pkg.svh
@@ -10,6 +10,7 @@
   localparam int OP_GATHER = 4;
   localparam int OP_GATHEREI = 5;
   localparam int OP_COMPRESS = 6;
+  localparam int OP_RESERVED = 7;
   localparam int OP_SUM = 8;
   localparam int OP_MAX = 9;
   localparam int OP_MAXU = 10;
@@ -144,6 +145,16 @@
       return op >= OP_SUM;
     endfunction
 
+    // Operations that the issue stage never sends. Accepting one sets
+    // STATUS[3] and leaves the unit unspecified until a core reset.
+    function bit is_illegal();
+      if (op == OP_RESERVED)
+        return 1'b1;
+      if (op == OP_GATHEREI && sew == 0 && lmul == 3)
+        return 1'b1;
+      return !is_reduction() && vd % registers() != 0;
+    endfunction
+
     function bit is_split();
       return op == OP_GATHER && sew == 0 && lmul == 3;
     endfunction
--- a/tb/vpr_tb_tests.svh
+++ b/tb/vpr_tb_tests.svh
@@ -1133,3 +1133,505 @@
   $display("FIGURE compress_first_return_cycles %0d", worst_compress);
   $display("FIGURE reduce_result_cycles %0d", worst_reduce);
 endtask
+
+// ILLEGAL ISSUE
+// An operation that the issue stage never sends sets STATUS[3] at the edge
+// that accepts it. Nothing behind it is checked until the next core reset,
+// since the unit is not specified until then. Every case ends with that
+// reset and with legal operations whose results are checked.
+
+// Register accesses of this run go through one process. Verilator copies
+// reg_access into every task that calls it, and the run makes many reads.
+bit served_wanted = 1'b0;
+bit served_write;
+logic [5:0] served_address;
+logic [31:0] served_data;
+bit served_immediate;
+logic [31:0] served_value;
+bit served_completed;
+bit flag_check = 1'b0;
+bit flag_want;
+string flag_what;
+
+initial begin : register_server
+  forever begin
+    wait (served_wanted);
+    reg_access(served_write, served_address, served_data, served_value, served_completed, served_immediate);
+    if (flag_check) begin
+      if (!served_completed)
+        fail($sformatf("%s: the STATUS read did not complete", flag_what));
+      else if (served_value[3] !== flag_want && !status_read_failed)
+        fail($sformatf("%s: STATUS reads %h, illegal_issue must be %0d", flag_what, served_value, flag_want));
+      flag_check = 1'b0;
+      status_context = "";
+    end
+    served_wanted = 1'b0;
+  end
+end
+
+// Returns at once. The access has ended when served_wanted falls.
+task automatic start_served(input bit write, input logic [5:0] address, input logic [31:0] data,
+                            input bit immediate = 1'b0);
+  served_write = write;
+  served_address = address;
+  served_data = data;
+  served_immediate = immediate;
+  served_wanted = 1'b1;
+endtask
+
+task automatic served(input bit write, input logic [5:0] address, input logic [31:0] data,
+                      input bit immediate = 1'b0);
+  start_served(write, address, data, immediate);
+  wait (!served_wanted);
+endtask
+
+task automatic expect_served(input logic [5:0] address, input logic [31:0] want, input string what);
+  served(1'b0, address, 32'h0);
+  if (served_value !== want)
+    fail($sformatf("%s: register %h reads %h, expected %h", what, address, served_value, want));
+endtask
+
+// With immediate set, the request rises at once instead of after the next
+// register clock edge.
+task automatic expect_flag(input bit want, input string what, input bit immediate = 1'b0);
+  status_read_failed = 1'b0;
+  status_context = {"\n  ", what};
+  flag_check = 1'b1;
+  flag_want = want;
+  flag_what = what;
+  served(1'b0, REG_STATUS, 32'h0, immediate);
+endtask
+
+function automatic logic [63:0] legal_scalar(int op, int vlmax);
+  if (op <= OP_SLIDE1DN)
+    return ($urandom_range(3) == 0) ? random_word() : 64'($urandom_range(vlmax + 8));
+  if (op >= OP_SUM)
+    return random_word();
+  return 64'h0;
+endfunction
+
+// A legal operation at a chosen destination
+function automatic vpr_op add_at(int op, int sew, int lmul, int vd);
+  vpr_op o;
+  int vlmax;
+  vlmax = (256 << lmul) >> sew;
+  o = make_op(next_id, op, sew, lmul, random_vl(vlmax), legal_scalar(op, vlmax));
+  next_id++;
+  o.vd = vd;
+  o.predict();
+  if (o.is_illegal())
+    fail($sformatf("bench: %s is illegal", o.describe()));
+  push_op(o);
+  return o;
+endfunction
+
+// The misaligned forms send the sources of their shape, and the reserved
+// code sends a data group of its size.
+function automatic vpr_op add_illegal(int op, int sew, int lmul, int vd, bit with_sources);
+  vpr_op o;
+  int vlmax;
+  vlmax = (256 << lmul) >> sew;
+  if (op == OP_RESERVED) begin
+    o = new(next_id);
+    o.op = op;
+    o.sew = sew;
+    o.lmul = lmul;
+    o.vl = random_vl(vlmax);
+    o.scalar = random_word();
+    o.tag = next_id % 64;
+    o.vs2 = aligned_register(o.registers());
+    o.set_index_shape();
+    if (with_sources) begin
+      o.fill_data();
+      o.build_sources();
+    end
+  end
+  else begin
+    o = make_op(next_id, op, sew, lmul, random_vl(vlmax), legal_scalar(op, vlmax));
+    if (!with_sources)
+      o.sources.delete();
+  end
+  next_id++;
+  o.vd = vd;
+  o.returns.delete();
+  if (!o.is_illegal())
+    fail($sformatf("bench: %s is legal", o.describe()));
+  push_op(o);
+  return o;
+endfunction
+
+// Returns a tenth of a cycle after the accepting edge, so that a request
+// raised at once starts in the cycle after that edge.
+task automatic wait_taken(vpr_op o);
+  for (int k = 0; k < 400 && o.issue_edge < 0; k++) begin
+    @(posedge clk);
+    #(period_ns * 0.1);
+  end
+  if (o.issue_edge < 0)
+    fail($sformatf("%s was offered for 400 cycles and not taken", o.describe()));
+endtask
+
+task automatic wait_all_issued();
+  for (int k = 0; k < 2000 && issue_position < all_ops.size(); k++)
+    @(posedge clk);
+  if (issue_position < all_ops.size())
+    fail($sformatf("bench: %0d of %0d operations issued", issue_position, all_ops.size()));
+endtask
+
+// LEGAL NEIGHBOURS
+// Reductions with every unaligned low pattern of vd, aligned groups of every
+// other kind with odd registers at n = 1, vrgatherei16 at SEW 8 up to four
+// registers and at SEW 16 with eight, and the split SEW-8 gather
+typedef struct {
+  int op;
+  int sew;
+  int lmul;
+  int vd;
+} legal_form_t;
+
+task automatic legal_neighbours();
+  legal_form_t forms[$];
+  int k;
+
+  k = 0;
+  for (int lmul = 1; lmul < 4; lmul++)
+    for (int low = 1; low < (1 << lmul); low++) begin
+      forms.push_back('{OP_SUM + k % 8, k % 4, lmul, aligned_register(1 << lmul) + low});
+      k++;
+    end
+  for (int op = OP_SLIDEUP; op <= OP_COMPRESS; op++)
+    for (int lmul = 0; lmul < 4; lmul++) begin
+      int sew;
+      sew = (op + lmul) % 4;
+      if ((op == OP_GATHER || op == OP_GATHEREI) && sew == 0 && lmul == 3)
+        sew = 1;
+      forms.push_back('{op, sew, lmul, (lmul == 0) ? 2 * $urandom_range(15) + 1 : 32 - (1 << lmul) * (1 + op % 3)});
+    end
+  for (int lmul = 0; lmul < 3; lmul++)
+    forms.push_back('{OP_GATHEREI, 0, lmul, 32 - (1 << lmul)});
+  forms.push_back('{OP_GATHEREI, 1, 3, 24});
+
+  foreach (forms[f])
+    add_at(forms[f].op, forms[f].sew, forms[f].lmul, forms[f].vd);
+  add_split_gather(2048, INDEX_RANDOM);
+  wait_idle();
+  expect_flag(1'b0, "after the legal neighbours of every illegal form");
+endtask
+
+// ILLEGAL FORMS NOT TAKEN
+// The bench drives the issue port itself and offers the three illegal forms
+// in turn, first with issue_valid low, then with issue_ready held low by
+// MODE.issue_hold, by sixteen waiting operations and by a core reset. Each
+// offer is withdrawn before issue_ready may rise, and the run fails if one
+// is taken.
+task automatic offer_illegal(bit valid, int count, string why);
+  @(posedge clk);
+  #(period_ns * 0.25);
+  issue_direct = 1'b1;
+  direct_reason = why;
+  for (int k = 0; k < count; k++) begin
+    issue_valid = valid;
+    issue_tag = 6'(k);
+    issue_vl = 12'($urandom_range(256));
+    issue_scalar = random_word();
+    case (k % 3)
+      0: begin
+        issue_op = 4'(OP_RESERVED);
+        issue_sew = 2'(k % 4);
+        issue_lmul = 2'((k / 4) % 4);
+        issue_vd = 5'($urandom());
+      end
+      1: begin
+        issue_op = 4'(OP_GATHEREI);
+        issue_sew = 2'd0;
+        issue_lmul = 2'd3;
+        issue_vd = 5'(8 * $urandom_range(3));
+      end
+      default: begin
+        issue_op = 4'($urandom_range(OP_COMPRESS));
+        issue_sew = 2'($urandom_range(3));
+        issue_lmul = 2'(1 + k % 3);
+        issue_vd = 5'(aligned_register(2 << (k % 3)) + $urandom_range(1, (2 << (k % 3)) - 1));
+      end
+    endcase
+    @(posedge clk);
+    #(period_ns * 0.25);
+  end
+  issue_valid = 1'b0;
+  issue_direct = 1'b0;
+endtask
+
+task automatic illegal_not_taken();
+  string why[4];
+  why = '{"issue_valid low", "MODE.issue_hold set", "sixteen operations in the unit", "the core in reset"};
+
+  for (int way = 0; way < 4; way++) begin
+    case (way)
+      1: begin
+        served(1'b1, REG_MODE, 32'h1);
+        cycles(4);
+      end
+      2: begin
+        for (int l = 0; l < 8; l++)
+          lane_hold[l] = 1'b1;
+        for (int k = 0; k < 16; k++)
+          add(OP_SLIDEDN, k % 4, 0, 256 >> (k % 4), 64'(k));
+        wait_all_issued();
+        cycles(4);
+        if (s_issue_ready !== 1'b0)
+          fail("bench: issue_ready is not low with sixteen operations in the unit");
+      end
+      3: begin
+        @(posedge clk);
+        #(period_ns * 0.3);
+        rst_n = 1'b0;
+        @(posedge clk);
+      end
+      default: ;
+    endcase
+
+    offer_illegal(way != 0, (way == 3) ? 6 : 24, why[way]);
+
+    case (way)
+      1: served(1'b1, REG_MODE, 32'h0);
+      2: begin
+        for (int l = 0; l < 8; l++)
+          lane_hold[l] = 1'b0;
+        wait_idle();
+      end
+      3: begin
+        @(posedge clk);
+        #(period_ns * 0.1);
+        rst_n = 1'b1;
+      end
+      default: ;
+    endcase
+    expect_flag(1'b0, {"illegal forms offered with ", why[way]}, way == 3);
+  end
+endtask
+
+// ILLEGAL FORMS TAKEN
+// The reserved code at every SEW and group size, vrgatherei16 at SEW 8 with
+// eight registers, and every misaligned low pattern of issue_vd for every
+// kind but the reductions. Each form breaks one rule only. A read raised in
+// the cycle after the accepting edge must return 1, and one raised in the
+// first cycle after the core reset that follows must return 0.
+typedef struct {
+  int op;
+  int sew;
+  int lmul;
+  int vd;
+  bit with_sources;
+} illegal_form_t;
+
+task automatic illegal_sweep();
+  illegal_form_t forms[$];
+  vpr_op o;
+  int op;
+  int lmul;
+
+  for (int sew = 0; sew < 4; sew++)
+    for (int size = 0; size < 4; size++)
+      forms.push_back('{OP_RESERVED, sew, size, aligned_register(1 << size), (sew + size) % 2 != 0});
+  for (int k = 0; k < 4; k++)
+    forms.push_back('{OP_GATHEREI, 0, 3, 8 * k, k % 2 != 0});
+  for (int kind = OP_SLIDEUP; kind <= OP_COMPRESS; kind++)
+    for (int size = 1; size < 4; size++)
+      for (int low = 1; low < (1 << size); low++) begin
+        int sew;
+        sew = (kind + low + size) % 4;
+        if (kind == OP_GATHEREI && sew == 0 && size == 3)
+          sew = 1;
+        forms.push_back('{kind, sew, size, aligned_register(1 << size) + low, (kind + low) % 2 != 0});
+      end
+
+  foreach (forms[k]) begin
+    o = add_illegal(forms[k].op, forms[k].sew, forms[k].lmul, forms[k].vd, forms[k].with_sources);
+    wait_taken(o);
+    expect_flag(1'b1, $sformatf("read raised in the cycle after %s was taken", o.describe()), 1'b1);
+    core_reset(2);
+    expect_flag(1'b0, $sformatf("read raised in the first cycle after the core reset behind %s", o.describe()), 1'b1);
+
+    // A legal operation like it on the unit after the reset. The reserved
+    // code is followed by its neighbours, compress and a sum.
+    op = o.op;
+    lmul = o.lmul;
+    if (op == OP_RESERVED)
+      op = (k % 2 == 0) ? OP_COMPRESS : OP_SUM;
+    if (o.sew == 0 && lmul == 3 && (op == OP_GATHEREI || op == OP_GATHER))
+      lmul = 2;
+    add_at(op, o.sew, lmul, aligned_register(1 << lmul));
+    wait_idle();
+    expect_flag(1'b0, $sformatf("after a legal operation behind the core reset that followed %s", o.describe()));
+  end
+endtask
+
+// IN MID-TRAFFIC
+// The flag is set among legal operations, held through register-domain
+// resets and writes, and cleared by a core reset while the lanes still
+// send. Pass 1 raises its read during the core reset, the others in the
+// first cycle after it.
+task automatic illegal_in_traffic(int pass);
+  illegal_form_t form;
+  vpr_op o;
+
+  ready_mode = READY_RANDOM;
+  for (int l = 0; l < 8; l++) begin
+    ready_rate[l] = 70;
+    source_rate[l] = $urandom_range(50, 100);
+  end
+  for (int k = 0; k < 16; k++) begin
+    if (k == 6) begin
+      case (pass)
+        0: form = '{OP_RESERVED, 2, 3, 16, 1'b1};
+        1: form = '{OP_SLIDEUP, 1, 2, 4 * $urandom_range(7) + 2, 1'b1};
+        default: form = '{OP_GATHEREI, 0, 3, 8, 1'b1};
+      endcase
+      o = add_illegal(form.op, form.sew, form.lmul, form.vd, form.with_sources);
+    end
+    add_random_op();
+  end
+  wait_taken(o);
+  expect_flag(1'b1, $sformatf("read raised in the cycle after %s was taken among other operations", o.describe()), 1'b1);
+
+  // register-domain resets, each cutting a STATUS read short
+  for (int delay = 0; delay < 3; delay++) begin
+    start_served(1'b0, REG_STATUS, 32'h0);
+    wait (reg_req === 1'b1);
+    repeat (delay) @(posedge clk_reg);
+    #(reg_period_ns * 0.3);
+    rst_reg_n = 1'b0;
+    wait (!served_wanted);
+    repeat (3) @(posedge clk_reg);
+    #(reg_period_ns * 0.3);
+    rst_reg_n = 1'b1;
+    expect_flag(1'b1, $sformatf("read in the first clk_reg cycle after a register-domain reset %0d cycles into a request",
+                                delay), 1'b1);
+  end
+
+  // Writes leave the flag alone. The MODE write leaves serial clear, and
+  // the BIST_CTRL write requests no memory test.
+  if (pass == 0) begin
+    for (int address = 0; address < 64; address++)
+      served(1'b1, 6'(address), (6'(address) == REG_MODE) ? 32'hffff_fffd :
+                                (6'(address) == REG_BIST_CTRL) ? 32'hffff_fffe : 32'hffff_ffff);
+    expect_flag(1'b1, "after a write to every address");
+  end
+  else begin
+    served(1'b1, REG_STATUS, 32'h0);
+    expect_flag(1'b1, "after STATUS was written with 0");
+  end
+
+  // core reset with the lanes still sending
+  if (!work_outstanding())
+    fail("bench: traffic ended before the core reset");
+  @(posedge clk);
+  #(period_ns * 0.3);
+  rst_n = 1'b0;
+  cycles(2 + pass);
+  if (pass == 1) begin
+    #(period_ns * 0.2);
+    start_served(1'b0, REG_STATUS, 32'h0, 1'b1);
+    cycles(12);
+  end
+  #(period_ns * 0.1);
+  rst_n = 1'b1;
+  if (pass == 1) begin
+    wait (!served_wanted);
+    if (!served_completed || served_value[3] !== 1'b0)
+      fail($sformatf("STATUS read raised during a core reset gives %h (completed %0d), illegal_issue must be 0",
+                     served_value, served_completed));
+  end
+  else begin
+    expect_flag(1'b0, "read raised in the first cycle after a core reset in mid-traffic", 1'b1);
+  end
+
+  // The unit works again, and a register-domain reset among legal
+  // operations leaves the flag at 0.
+  for (int k = 0; k < 16; k++)
+    add_random_op();
+  cycles(40);
+  if (!work_outstanding())
+    fail("bench: legal traffic ended before the register-domain reset");
+  @(posedge clk_reg);
+  #(reg_period_ns * 0.3);
+  rst_reg_n = 1'b0;
+  repeat (2) @(posedge clk_reg);
+  #(reg_period_ns * 0.3);
+  rst_reg_n = 1'b1;
+  expect_flag(1'b0, "read in the first clk_reg cycle after a register-domain reset among legal operations", 1'b1);
+  wait_idle();
+  expect_flag(1'b0, "after legal traffic behind the core reset");
+  expect_served(REG_OPS, 32'(finished_total), "OPS after the core reset that cleared illegal_issue");
+  expect_served(REG_BEATS, 32'(beats_total), "BEATS after the core reset that cleared illegal_issue");
+  ready_mode = READY_ALWAYS;
+  for (int l = 0; l < 8; l++)
+    source_rate[l] = 100;
+endtask
+
+// CAPTURE MODE
+// The register port runs on clk, so the read follows the accepting edge
+// closely. The unit returns to functional mode through a reset of both
+// domains, as after a shift.
+task automatic illegal_in_capture();
+  vpr_op o;
+  reg_clock_run = 1'b0;
+  wait (clk_reg === 1'b0);
+  @(negedge clk);
+  #(period_ns * 0.1);
+  scan_mode = 1'b1;
+  cycles(4);
+  expect_flag(1'b0, "capture mode, before the illegal operation");
+  o = add_illegal(OP_RESERVED, 3, 1, 2, 1'b0);
+  wait_taken(o);
+  expect_flag(1'b1, $sformatf("capture mode, read raised in the cycle after %s was taken", o.describe()), 1'b1);
+  expect_flag(1'b1, "capture mode, second read");
+
+  @(negedge clk);
+  #(period_ns * 0.1);
+  scan_mode = 1'b0;
+  reg_clock_run = 1'b1;
+  power_on = 1'b1;
+  rst_n = 1'b0;
+  rst_reg_n = 1'b0;
+  cycles(12);
+  #(period_ns * 0.3);
+  rst_n = 1'b1;
+  rst_reg_n = 1'b1;
+  cycles(6);
+  expect_flag(1'b0, "after the reset that leaves capture mode");
+endtask
+
+task automatic test_illegal_issue();
+  int taken;
+  sources_after_issue = 1'b0;
+  issue_rate = 100;
+  ready_mode = READY_ALWAYS;
+  for (int l = 0; l < 8; l++) begin
+    source_rate[l] = 100;
+    ready_rate[l] = 100;
+  end
+  taken = illegal_taken;
+
+  expect_flag(1'b0, "after reset");
+  legal_neighbours();
+  illegal_not_taken();
+  illegal_sweep();
+  for (int pass = 0; pass < 3; pass++)
+    illegal_in_traffic(pass);
+  illegal_in_capture();
+
+  if (illegal_taken - taken != 101)
+    fail($sformatf("bench: %0d illegal operations taken, expected 101", illegal_taken - taken));
+endtask
+
+// The run has a process of its own, so that Verilator builds it apart from
+// the other tests, which share one large function.
+bit illegal_issue_wanted = 1'b0;
+
+initial begin : illegal_issue_process
+  wait (illegal_issue_wanted);
+  test_illegal_issue();
+  illegal_issue_wanted = 1'b0;
+end
+
