deliberate test fault: the block takes a bank as clear from its 16th sample instead of its 17th.
A controller that keeps the limit then sees a change, so the lockstep comparison and test=reservation_hold fail.

--- a/rtl/check_scheduler.sv
+++ b/rtl/check_scheduler.sv
@@ -74,8 +74,8 @@
     logic [4:0] hold_count_q;
     logic       count_step;
 
-    assign limit_reached[i] = ~dmd_ready & (hold_count_q == 5'd16);
-    assign count_step = bank_resv[i] & (hold_count_q < 5'd16);
+    assign limit_reached[i] = ~dmd_ready & (hold_count_q == 5'd15);
+    assign count_step = bank_resv[i] & (hold_count_q < 5'd15);
 
     always_ff @(posedge clk) begin
       hold_count_q <= (rst | dmd_ready) ? 5'd0 : hold_count_q + 5'(count_step);
