deliberate test bug: the four-activate window is one cycle short

--- a/build/faw/rtl/dcc_bank.sv
+++ b/build/faw/rtl/dcc_bank.sv
@@ -351,8 +351,8 @@
   // pointer when a command is loaded now. Both comparisons are made a cycle ahead and the command picks one.
   assign window_command = cmd_act_valid || ref_fire;
   assign window_next_oldest = window_oldest_q + 2'd1;
-  assign window_room_idle = 7'(window_age_q[window_oldest_q]) + 7'd1 >= 7'(cfg.t_faw);
-  assign window_room_after = 7'(window_age_q[window_next_oldest]) + 7'd1 >= 7'(cfg.t_faw);
+  assign window_room_idle = 7'(window_age_q[window_oldest_q]) + 7'd2 >= 7'(cfg.t_faw);
+  assign window_room_after = 7'(window_age_q[window_next_oldest]) + 7'd2 >= 7'(cfg.t_faw);
 
   always_ff @(posedge ck_ctl) begin
     if (rst_ctl) begin
