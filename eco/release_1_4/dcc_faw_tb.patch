diff -ru a/tb/dcc_dram_model.sv b/tb/dcc_dram_model.sv
--- a/tb/dcc_dram_model.sv
+++ b/tb/dcc_dram_model.sv
@@ -53,7 +53,9 @@
   int t_rfc = 77;
   int t_refi = 414;
   int t_xs = 145;
+  int t_faw = 0;
   bit refresh_en = 1;
+  bit rate_lo_asked = 0;
   int clear_first_row = 0;
   int clear_row_count = 16384;
   longint unsigned content_seed = 1;
@@ -149,9 +151,10 @@
   localparam int RULE_RTW = 8;
   localparam int RULE_RFC = 9;
   localparam int RULE_XS = 10;
-  localparam int RULES = 11;
+  localparam int RULE_FAW = 11;
+  localparam int RULES = 12;
   int least_margin [RULES];
-  string rule_name [RULES] = '{"T_RCD", "T_RC", "T_RRD", "T_RAS", "T_RP", "T_RTP", "T_WR", "T_WTR", "T_RTW", "T_RFC", "T_XS"};
+  string rule_name [RULES] = '{"T_RCD", "T_RC", "T_RRD", "T_RAS", "T_RP", "T_RTP", "T_WR", "T_WTR", "T_RTW", "T_RFC", "T_XS", "T_FAW"};
 
   // check one minimum distance between two commands
   function automatic void require_gap(input int rule, input int gap, input int minimum, input string what);
@@ -231,6 +234,223 @@
     end
   endfunction
 
+  // four-activate window
+  int window_history [$];
+  int t_faw_before = 0;
+  real t_faw_settled_ns = 0.0;
+  int window_off_cycle = NEVER;
+  int window_checks = 0;
+
+  // A T_FAW write reaches the shadows some ring cycles after its acknowledge, so until settle_ns
+  // has passed a command may keep either the old or the new window.
+  function automatic void set_window(input int value, input real settle_ns);
+    t_faw_before = t_faw;
+    t_faw = value;
+    t_faw_settled_ns = now_ns() + settle_ns;
+  endfunction
+
+  function automatic int window_least();
+    if (now_ns() < t_faw_settled_ns && t_faw_before < t_faw) begin
+      return t_faw_before;
+    end
+    return t_faw;
+  endfunction
+
+  // check an ACT or REF against the fourth ACT or REF before it, then count it
+  function automatic void count_in_window(input string what);
+    int least;
+    least = window_least();
+    if (least != 0 && window_history.size() == 4) begin
+      require_gap(RULE_FAW, cycle - window_history[0], least, $sformatf("fourth ACT or REF before it to %s", what));
+      window_checks++;
+    end
+    window_history.push_back(cycle);
+    if (window_history.size() > 4) begin
+      void'(window_history.pop_front());
+    end
+  endfunction
+
+  // Refresh due model. A bank falls due within DUE_SLACK cycles of each multiple of T_REFI 850 MHz
+  // cycles after a cke rise, in turn. The turn after a controller reset is taken from the first REF.
+  // An ACT chosen in the cycle in which a REF becomes ready reaches the pins up to ACT_GRACE cycles
+  // later, the 4 of the REF's bound.
+  localparam int DUE_SLACK = 2;
+  localparam int LANDING_TO_PINS = 4;
+  localparam int ACT_GRACE = 4;
+  localparam int T_REFI_RESET = 414;
+  bit due_counting = 0;
+  bit due_after_reset = 1;
+  int due_first = T_REFI_RESET;
+  int due_clock = 0;
+  int due_multiples = 0;
+  int last_due_late = NEVER;
+  int next_due_bank = -1;
+  int due_bank [$];
+  int due_early [$];
+  int due_late [$];
+  int due_refs_first [$];
+  int act_log_cycle [$];
+  int act_log_bank [$];
+  int drain_cycle = NEVER;
+
+  // figures of the REF precedence check
+  int precedence_checks = 0;
+  int longest_ref_wait = 0;
+
+  function automatic void forget_due(input bit turn_too);
+    due_bank.delete();
+    due_early.delete();
+    due_late.delete();
+    due_refs_first.delete();
+    act_log_cycle.delete();
+    act_log_bank.delete();
+    if (turn_too) begin
+      next_due_bank = -1;
+    end
+  endfunction
+
+  // The block counts the first interval after a controller reset with the reset value of T_REFI, not
+  // the programmed one, against the specification. That interval may therefore end at either value.
+  function automatic void start_due_count();
+    due_counting = refresh_en;
+    due_first = due_after_reset ? T_REFI_RESET : t_refi;
+    due_after_reset = 0;
+    due_clock = 0;
+    due_multiples = 0;
+  endfunction
+
+  // Self-refresh counts as a refresh of every due bank. A bank that fell due just before SRE may not
+  // have moved the turn on, so the next REF shows the turn again.
+  function automatic void stop_due_count();
+    if (last_due_late + 16 >= cycle) begin
+      next_due_bank = -1;
+    end
+    due_counting = 0;
+    forget_due(0);
+  endfunction
+
+  // count one ck_ctl cycle and open the next due bank DUE_SLACK cycles ahead of its multiple
+  function automatic void advance_due(input bit frequency);
+    int step_size;
+    int low;
+    int high;
+    if (!refresh_en) begin
+      due_counting = 0;
+      forget_due(1);
+    end
+    if (!due_counting) begin
+      return;
+    end
+    step_size = frequency ? 2 : 1;
+    due_clock += step_size;
+    low = ((due_first < t_refi) ? due_first : t_refi) + due_multiples * t_refi - due_clock;
+    high = ((due_first > t_refi) ? due_first : t_refi) + due_multiples * t_refi - due_clock;
+    if (low <= DUE_SLACK * step_size) begin
+      due_multiples++;
+      last_due_late = cycle + ((high > 0) ? (high + step_size - 1) / step_size : 0) + DUE_SLACK;
+      due_bank.push_back(next_due_bank);
+      due_early.push_back(cycle + ((low > 0) ? (low + step_size - 1) / step_size : 0) - DUE_SLACK);
+      due_late.push_back(last_due_late);
+      due_refs_first.push_back(0);
+      if (next_due_bank >= 0) begin
+        next_due_bank = (next_due_bank + 1) % 16;
+      end
+    end
+  endfunction
+
+  // REF of a due bank: its turn, no ACT ahead of it once the bank was ready, and its time to the pins
+  function automatic void refresh_due_bank(input int bank, input int previous_ref);
+    int ready;
+    int ready_early;
+    int ready_late;
+    int bound;
+    int found;
+    bit window_on;
+    window_on = window_least() != 0;
+
+    // find the bank's turn; with T_FAW at 0 the due banks may be refreshed out of turn
+    found = -1;
+    for (int index = 0; index < due_bank.size() && found < 0; index++) begin
+      if (due_bank[index] == bank) begin
+        found = index;
+      end
+    end
+    if (found < 0 && due_bank.size() != 0 && (due_bank[0] < 0 || !window_on)) begin
+      for (int index = 0; index < due_bank.size(); index++) begin
+        due_bank[index] = (bank + index) % 16;
+      end
+      next_due_bank = (bank + due_bank.size()) % 16;
+      found = 0;
+    end
+    if (found < 0) begin
+      if (due_counting && window_on) begin
+        violation($sformatf("REF of bank %0d while that bank is not due", bank));
+      end
+      return;
+    end
+    if (found > 0 && window_on) begin
+      violation($sformatf("REF of bank %0d, but bank %0d fell due first", bank, due_bank[0]));
+    end
+    if (found > 0) begin
+      int moved [4];
+      moved = '{due_bank[found], due_early[found], due_late[found], due_refs_first[found]};
+      due_bank.delete(found);
+      due_early.delete(found);
+      due_late.delete(found);
+      due_refs_first.delete(found);
+      due_bank.push_front(moved[0]);
+      due_early.push_front(moved[1]);
+      due_late.push_front(moved[2]);
+      due_refs_first.push_front(moved[3]);
+    end
+
+    // Ready once T_RP, T_RC and T_RFC have passed and the access has ended. The access ends when its
+    // last burst has landed, and the block takes LANDING_TO_PINS cycles from a landing to the pins.
+    ready = last_pre[bank] + t_rp;
+    if (last_act[bank] + t_rc > ready) ready = last_act[bank] + t_rc;
+    if (previous_ref + t_rfc > ready) ready = previous_ref + t_rfc;
+    if (last_rd_bank[bank] > last_act[bank] && last_rd_bank[bank] + t_rdlat + LANDING_TO_PINS > ready) begin
+      ready = last_rd_bank[bank] + t_rdlat + LANDING_TO_PINS;
+    end
+    ready_early = (due_early[0] > ready) ? due_early[0] : ready;
+    ready_late = (due_late[0] > ready) ? due_late[0] : ready;
+    if (window_off_cycle < ready_early) begin
+      precedence_checks++;
+      for (int index = 0; index < act_log_cycle.size(); index++) begin
+        if (act_log_cycle[index] > ready_late + ACT_GRACE && act_log_bank[index] != bank) begin
+          violation($sformatf("ACT of bank %0d in cycle %0d went ahead of the REF of bank %0d, due and ready from cycle %0d",
+                              act_log_bank[index], act_log_cycle[index], bank, ready_late));
+        end
+      end
+
+      // bound, unless a rate switch was draining the banks
+      if (drain_cycle < ready_early) begin
+        bound = (t_faw + t_rrd + 4) * (1 + due_refs_first[0]);
+        if (cycle - ready_late > longest_ref_wait) longest_ref_wait = cycle - ready_late;
+        if (cycle - ready_late > bound) begin
+          violation($sformatf("REF of bank %0d %0d cycles after the bank was due and ready, at most %0d", bank, cycle - ready_late, bound));
+        end
+      end
+    end
+    void'(due_bank.pop_front());
+    void'(due_early.pop_front());
+    void'(due_late.pop_front());
+    void'(due_refs_first.pop_front());
+    for (int index = 0; index < due_refs_first.size(); index++) begin
+      due_refs_first[index]++;
+    end
+  endfunction
+
+  // keep the ACTs that a waiting REF may have to be judged against
+  function automatic void prune_act_log();
+    int oldest;
+    oldest = (due_early.size() != 0) ? due_early[0] : cycle;
+    while (act_log_cycle.size() != 0 && act_log_cycle[0] < oldest) begin
+      void'(act_log_cycle.pop_front());
+      void'(act_log_bank.pop_front());
+    end
+  endfunction
+
   function automatic bit selected_clock_edge(input bit frequency);
     real now;
     longint now_ps;
@@ -648,6 +868,9 @@
         require_gap(RULE_XS, cycle - exit_cycle, t_xs, "cke rise to ACT");
         bank_open[bank] = 1;
         open_row[bank] = dfi_address_p1;
+        count_in_window($sformatf("ACT of bank %0d", bank));
+        act_log_cycle.push_back(cycle);
+        act_log_bank.push_back(bank);
         last_act[bank] = cycle;
         last_row_activate = cycle;
         tag_read_mask[bank] = 0;
@@ -682,6 +905,8 @@
           require_gap(RULE_RP, cycle - last_pre[bank], t_rp, $sformatf("PRE to REF of bank %0d", bank));
           require_gap(RULE_RRD, cycle - last_row_activate, t_rrd, "ACT or REF to REF");
           require_gap(RULE_XS, cycle - exit_cycle, t_xs, "cke rise to REF");
+          count_in_window($sformatf("REF of bank %0d", bank));
+          refresh_due_bank(bank, last_ref[bank]);
           last_ref[bank] = cycle;
           last_row_activate = cycle;
           last_refresh_ns[bank] = now_ns();
@@ -696,6 +921,7 @@
           end
           if (write_due.size() != 0 || read_due.size() != 0) violation("SRE with data in flight");
           handshake_done = 0;
+          stop_due_count();
           in_self_refresh = 1;
           self_refresh_entries++;
         end else begin
@@ -740,6 +966,10 @@
       in_self_refresh = 0;
       cleared_rows_of_bank.delete();
       row_slot_taken.delete();
+      window_history.delete();
+      due_counting = 0;
+      due_after_reset = 1;
+      forget_due(1);
       return;
     end
     if (!checking) begin
@@ -784,10 +1014,23 @@
       end
       exit_cycle = cycle;
       restart_refresh_windows();
+      start_due_count();
       if (in_self_refresh) self_refresh_exits++;
       in_self_refresh = 0;
     end
 
+    // refresh count, and the cycles in which the window or the REF bound does not apply
+    if (cke && cke_prev) begin
+      advance_due(frequency);
+    end
+    if (window_least() == 0 || now_ns() < t_faw_settled_ns) begin
+      window_off_cycle = cycle;
+    end
+    if (frequency != rate_lo_asked) begin
+      drain_cycle = cycle;
+    end
+    prune_act_log();
+
     // print the commands with +dfitrace
     if (trace && (!dfi_cs_n_p0 || !dfi_cs_n_p1 || cke != cke_prev)) begin
       $display("[%0.3f ns] dfi: cycle %0d cke %b p0 %s bank %0d col %0d | p1 %s bank %0d addr %0d", now_ns(), cycle, cke,
diff -ru a/tb/dcc_ring_agent.sv b/tb/dcc_ring_agent.sv
--- a/tb/dcc_ring_agent.sv
+++ b/tb/dcc_ring_agent.sv
@@ -58,6 +58,7 @@
       REG_CLEAR_FIRST: return 16'h3fff;
       REG_CLEAR_ROWS: return 16'h7fff;
       REG_CONTROL: return 16'h0003;
+      T_FAW_ADDRESS: return 16'h003f;
       default: return 16'h0000;
     endcase
   endfunction
diff -ru a/tb/dcc_tb.sv b/tb/dcc_tb.sv
--- a/tb/dcc_tb.sv
+++ b/tb/dcc_tb.sv
@@ -332,11 +332,13 @@
       REG_T_RFC: u_dram.t_rfc = int'(value[7:0]);
       REG_T_REFI: u_dram.t_refi = int'(value[11:0]);
       REG_T_XS: u_dram.t_xs = int'(value[7:0]);
+      T_FAW_ADDRESS: u_dram.set_window(int'(value[5:0]), 200.0);
       REG_CONTROL: begin
         if (value[1] && !u_dram.refresh_en) begin
           u_dram.restart_refresh_windows();
         end
         u_dram.refresh_en = value[1];
+        u_dram.rate_lo_asked = value[0];
       end
       default: ;
     endcase
@@ -568,6 +570,10 @@
              now_ns(), u_dram.margins(), u_dram.closed_bank_precharges, u_dram.read_hit_precharges);
     $display("[%0.1f ns] L3: %0d cycles with a request beat offered and not taken, %0d with a response beat offered and not taken",
              now_ns(), u_req.blocked_cycles, u_rsp.stalled_cycles);
+    if (u_dram.window_checks > 0 || u_dram.precedence_checks > 0) begin
+      $display("[%0.1f ns] DRAM: %0d ACT or REF held to T_FAW, %0d REF checked to go before any ACT, the latest %0d cycles after its bank was ready",
+               now_ns(), u_dram.window_checks, u_dram.precedence_checks, u_dram.longest_ref_wait);
+    end
     $display("BENCH PASS");
     $finish;
   endtask
@@ -1217,11 +1223,12 @@
     // Timing away from the defaults. An odd T_REFI takes the refresh count at 425 MHz through both
     // restart values. Long read and write latencies spread the writes of one access over read
     // windows, so that the last write of one access and the first of the next wait in the write
-    // data queue together.
+    // data queue together. A four-activate window holds from the tag clear through every switch.
     bring_up_registers[REG_T_RCD] = 16'd6;
     bring_up_registers[REG_T_WRLAT] = 16'd12;
     bring_up_registers[REG_T_RDLAT] = 16'd30;
     bring_up_registers[REG_T_REFI] = 16'd413;
+    bring_up_registers[T_FAW_ADDRESS] = 16'd24;
     bring_up();
     warm_lines(2, 2);
     for (int round = 0; round < 3; round++) begin
@@ -1300,6 +1307,10 @@
     for (int address = 1; address <= 8'h0e; address++) begin
       u_ring.write_register(8'(address), u_ring.registers[address]);
     end
+
+    // T_FAW keeps the ffff written above, so bring-up and traffic run with a window of 63 cycles
+    u_ring.registers[T_FAW_ADDRESS] = 16'h003f;
+    u_dram.set_window(63, 0.0);
     u_ring.write_register(REG_CONTROL, 16'h0002);
     bring_up_registers[REG_T_REFI] = 16'd400;
     release_controller();
@@ -1313,7 +1324,7 @@
     #300;
     mixed_traffic(200, banks, rows, 33, 0);
     wait_quiet(40000.0, "traffic with new timing");
-    for (int address = 0; address <= 8'h12; address++) begin
+    for (int address = 0; address <= 8'h13; address++) begin
       u_ring.read_register(8'(address), value);
       void'(u_ring.expected_read(8'(address), expected));
       if (8'(address) == REG_STATUS) expected = 16'h0003;
@@ -1387,6 +1398,20 @@
     $display("[%0.1f ns] stride-16 stream issued, %0d REF so far", now_ns(), u_dram.refresh_count);
   endtask
 
+  // read-hit rate with T_FAW written while idle, against the rate that the block keeps at it
+  task automatic measure_window(input int window, input real least, input string figure);
+    real rate;
+    int hit_responses;
+    program_register(T_FAW_ADDRESS, 16'(window));
+    $display("[%0.1f ns] T_FAW now %0d at %s", now_ns(), window, dfi_frequency === 1'b1 ? "425 MHz" : "850 MHz");
+    #500;
+    measure_hits(5000, 0, rate, hit_responses);
+    $display("FIGURE %s %0.1f", figure, rate);
+    if (rate < least) begin
+      bench_fail($sformatf("rdlat: %0.1f read hits per 1000 cycles at T_FAW %0d, at least %0.0f asked", rate, window, least));
+    end
+  endtask
+
   task automatic run_rdlat();
     real rate;
     real rate_ten;
@@ -1401,6 +1426,13 @@
     if (rate < 250.0 || rate_ten < 250.0) begin
       bench_fail($sformatf("rdlat: %0.1f read hits per 1000 cycles at T_RDLAT 15 and %0.1f at T_RDLAT 10, at least 250 asked", rate, rate_ten));
     end
+
+    // four-activate windows at both rates
+    measure_window(15, 250.0, "faw15_hits_per_kcycle_850");
+    measure_window(20, 178.0, "faw20_hits_per_kcycle_850");
+    switch_rate(1);
+    measure_window(14, 250.0, "faw14_hits_per_kcycle_425");
+    measure_window(20, 178.0, "faw20_hits_per_kcycle_425");
   endtask
 
   task automatic run_collide();
@@ -1537,7 +1569,10 @@
       "ring": run_ring();
       "write_starve": run_write_starve();
       "bank_stream": run_bank_stream();
-      "rdlat": run_rdlat();
+      "rdlat": begin
+        watchdog_ns = 150000.0;
+        run_rdlat();
+      end
       "collide": run_collide();
       default: bench_fail($sformatf("unknown run %s", test_name));
     endcase
diff -ru a/tb/dcc_tb_pkg.sv b/tb/dcc_tb_pkg.sv
--- a/tb/dcc_tb_pkg.sv
+++ b/tb/dcc_tb_pkg.sv
@@ -25,6 +25,9 @@
 
   typedef tag_entry_t [28:0] set_entries_t;
 
+  // register of release 1.4
+  localparam logic [7:0] T_FAW_ADDRESS = 8'h13;
+
   // response back-pressure modes
   localparam int READY_ALWAYS = 0;
   localparam int READY_RANDOM = 1;
