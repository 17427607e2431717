--- a/rtl/aurillac_vpr.sv
+++ b/rtl/aurillac_vpr.sv
@@ -192,7 +192,12 @@
     .bist_start   (bist_start),
     .bist_running (bist_running),
     .bist_done    (bist_done),
-    .bist_fail    (bist_fail)
+    .bist_fail    (bist_fail),
+    .issue_accept (issue_valid && issue_ready),
+    .issue_op     (issue_op),
+    .issue_sew    (issue_sew),
+    .issue_lmul   (issue_lmul),
+    .issue_vd     (issue_vd[2:0])
   );
 
   // MEMORY TEST
--- a/rtl/vpr_regs.sv
+++ b/rtl/vpr_regs.sv
@@ -20,7 +20,12 @@
   output logic        bist_start,
   input  logic        bist_running,
   input  logic        bist_done,
-  input  logic [9:0]  bist_fail
+  input  logic [9:0]  bist_fail,
+  input  logic        issue_accept,
+  input  logic [3:0]  issue_op,
+  input  logic [1:0]  issue_sew,
+  input  logic [1:0]  issue_lmul,
+  input  logic [2:0]  issue_vd
 );
 
   localparam logic [5:0]  AddrId = 6'h00;
@@ -46,6 +51,10 @@
   logic [31:0] ops_count;
   logic [31:0] beats_count;
   logic [31:0] read_value;
+  logic        illegal_op;
+  logic        illegal_gather;
+  logic        misaligned;
+  logic        illegal_issue;
 
   // CLOCK GATES
   // These registers are kept out of group 3, which already carries the
@@ -123,6 +132,7 @@
         read_value[0] = busy;
         read_value[1] = bist_pending;
         read_value[2] = bist_running;
+        read_value[3] = illegal_issue;
         read_value[12:8] = queue_count;
       end
       AddrOps: read_value = ops_count;
@@ -181,6 +191,29 @@
     end
   end
 
+  // ILLEGAL ISSUE FLAG
+  // A reduction may name any destination register, so only the other
+  // operations are held to the alignment of their group.
+  assign illegal_op = issue_op == 4'd7;
+  assign illegal_gather = issue_op == 4'd5 && issue_sew == 2'd0 && issue_lmul == 2'd3;
+
+  always_comb begin
+    case (issue_lmul)
+      2'd0: misaligned = 1'b0;
+      2'd1: misaligned = issue_vd[0];
+      2'd2: misaligned = issue_vd[1:0] != 2'd0;
+      default: misaligned = issue_vd[2:0] != 3'd0;
+    endcase
+  end
+
+  always_ff @(posedge ctrl_clk) begin
+    if (rst) begin
+      illegal_issue <= 1'b0;
+    end else if (issue_accept && (illegal_op || illegal_gather || (misaligned && !issue_op[3]))) begin
+      illegal_issue <= 1'b1;
+    end
+  end
+
   // COUNTERS
   always_ff @(posedge ops_clk) begin
     if (rst) begin
