# Deliberate test bug: STATUS[3] is not set by vrgatherei16 at SEW 8 with eight registers.
--- a/rtl/vpr_regs.sv
+++ b/rtl/vpr_regs.sv
@@ -209,7 +209,7 @@
   always_ff @(posedge ctrl_clk) begin
     if (rst) begin
       illegal_issue <= 1'b0;
-    end else if (issue_accept && (illegal_op || illegal_gather || (misaligned && !issue_op[3]))) begin
+    end else if (issue_accept && (illegal_op || (misaligned && !issue_op[3]))) begin
       illegal_issue <= 1'b1;
     end
   end
