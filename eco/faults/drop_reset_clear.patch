# Deliberate test bug: a core reset does not clear STATUS[3].
--- a/rtl/vpr_regs.sv
+++ b/rtl/vpr_regs.sv
@@ -208,7 +208,6 @@
 
   always_ff @(posedge ctrl_clk) begin
     if (rst) begin
-      illegal_issue <= 1'b0;
     end else if (issue_accept && (illegal_op || illegal_gather || (misaligned && !issue_op[3]))) begin
       illegal_issue <= 1'b1;
     end
