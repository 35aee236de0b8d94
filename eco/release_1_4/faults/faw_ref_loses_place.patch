deliberate test bug: a waiting REF loses the window's next place to an ACT

--- a/build/faw/rtl/dcc_bank.sv
+++ b/build/faw/rtl/dcc_bank.sv
@@ -468,7 +468,7 @@
     if (rst_ctl) begin
       window_ok_q <= 1'b1;
     end else begin
-      window_ok_q <= (window_command ? window_room_after : window_room_idle) && !refresh_first;
+      window_ok_q <= window_command ? window_room_after : window_room_idle;
     end
   end
 
