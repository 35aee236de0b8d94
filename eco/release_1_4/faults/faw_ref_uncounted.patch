deliberate test bug: a REF is left out of the four-activate window's count

--- a/build/faw/rtl/dcc_bank.sv
+++ b/build/faw/rtl/dcc_bank.sv
@@ -349,7 +349,7 @@
   // Keep the age of the last four ACT or REF commands, the oldest first
   // A command counts in the cycle it is loaded for the pins, so the next cycle's oldest is the slot after the
   // pointer when a command is loaded now. Both comparisons are made a cycle ahead and the command picks one.
-  assign window_command = cmd_act_valid || ref_fire;
+  assign window_command = cmd_act_valid;
   assign window_next_oldest = window_oldest_q + 2'd1;
   assign window_room_idle = 7'(window_age_q[window_oldest_q]) + 7'd1 >= 7'(cfg.t_faw);
   assign window_room_after = 7'(window_age_q[window_next_oldest]) + 7'd1 >= 7'(cfg.t_faw);
