# Deliberate test bug: STATUS[3] is not set by a misaligned destination group.
--- a/rtl/vpr_regs.sv
+++ b/rtl/vpr_regs.sv
@@ -209,7 +209,7 @@
   always_ff @(posedge ctrl_clk) begin
     if (rst) begin
       illegal_issue <= 1'b0;
-    end else if (issue_accept && (illegal_op || illegal_gather || (misaligned && !issue_op[3]))) begin
+    end else if (issue_accept && (illegal_op || illegal_gather)) begin
       illegal_issue <= 1'b1;
     end
   end
