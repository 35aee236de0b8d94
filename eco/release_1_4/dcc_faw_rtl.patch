diff -ru a/rtl/dcc.sv b/rtl/dcc.sv
--- a/rtl/dcc.sv
+++ b/rtl/dcc.sv
@@ -300,6 +300,7 @@
   logic [BANKS-1:0] rd_ok;
   logic [BANKS-1:0] wr_ok;
   logic [BANKS-1:0] pre_ok;
+  logic window_ok;
   logic cmd_act_valid;
   logic [BANK_W-1:0] cmd_act_bank;
   logic cmd_pre_valid;
@@ -324,6 +325,7 @@
     .rd_ok (rd_ok),
     .wr_ok (wr_ok),
     .pre_ok (pre_ok),
+    .window_ok (window_ok),
     .cmd_act_valid (cmd_act_valid),
     .cmd_act_bank (cmd_act_bank),
     .cmd_pre_valid (cmd_pre_valid),
@@ -373,6 +375,7 @@
     .rd_ok (rd_ok),
     .wr_ok (wr_ok),
     .pre_ok (pre_ok),
+    .window_ok (window_ok),
     .cmd_act_valid (cmd_act_valid),
     .cmd_act_bank (cmd_act_bank),
     .cmd_pre_valid (cmd_pre_valid),
diff -ru a/rtl/dcc_access.sv b/rtl/dcc_access.sv
--- a/rtl/dcc_access.sv
+++ b/rtl/dcc_access.sv
@@ -20,6 +20,7 @@
   input  logic [BANKS-1:0] rd_ok,
   input  logic [BANKS-1:0] wr_ok,
   input  logic [BANKS-1:0] pre_ok,
+  input  logic window_ok,
   output logic cmd_act_valid,
   output logic [BANK_W-1:0] cmd_act_bank,
   output logic cmd_pre_valid,
@@ -190,6 +191,7 @@
     .rd_ok (rd_ok),
     .wr_ok (wr_ok),
     .pre_ok (pre_ok),
+    .window_ok (window_ok),
     .cmd_act_valid (cmd_act_valid),
     .cmd_act_bank (cmd_act_bank),
     .cmd_pre_valid (cmd_pre_valid),
diff -ru a/rtl/dcc_bank.sv b/rtl/dcc_bank.sv
--- a/rtl/dcc_bank.sv
+++ b/rtl/dcc_bank.sv
@@ -14,6 +14,7 @@
   output logic [BANKS-1:0] rd_ok,
   output logic [BANKS-1:0] wr_ok,
   output logic [BANKS-1:0] pre_ok,
+  output logic window_ok,
   input  logic cmd_act_valid,
   input  logic [BANK_W-1:0] cmd_act_bank,
   input  logic cmd_pre_valid,
@@ -106,6 +107,16 @@
   logic xs_ready;
   logic run_ok;
 
+  // four-activate window
+  logic [3:0][5:0] window_age_q;
+  logic [1:0] window_oldest_q;
+  logic [1:0] window_next_oldest;
+  logic window_ok_q;
+  logic window_command;
+  logic window_room_idle;
+  logic window_room_after;
+  logic refresh_first;
+
   // refresh
   logic [REFI_W:0] refi_gap_q;
   logic [BANK_W-1:0] refresh_next_q;
@@ -116,6 +127,7 @@
   logic refi_tick;
   logic [REFI_W-1:0] refi_ones;
   logic [REFI_W:0] refi_step;
+  logic [BANKS-1:0] refresh_waiting;
   logic [BANKS-1:0] refresh_candidate;
   logic refresh_request;
   logic [BANK_W-1:0] refresh_bank;
@@ -334,9 +346,38 @@
     .ready (xs_ready)
   );
 
+  // Keep the age of the last four ACT or REF commands, the oldest first
+  // A command counts in the cycle it is loaded for the pins, so the next cycle's oldest is the slot after the
+  // pointer when a command is loaded now. Both comparisons are made a cycle ahead and the command picks one.
+  assign window_command = cmd_act_valid || ref_fire;
+  assign window_next_oldest = window_oldest_q + 2'd1;
+  assign window_room_idle = 7'(window_age_q[window_oldest_q]) + 7'd1 >= 7'(cfg.t_faw);
+  assign window_room_after = 7'(window_age_q[window_next_oldest]) + 7'd1 >= 7'(cfg.t_faw);
+
+  always_ff @(posedge ck_ctl) begin
+    if (rst_ctl) begin
+      window_age_q <= '1;
+      window_oldest_q <= '0;
+    end else begin
+      for (int k = 0; k < 4; k++) begin
+        if (window_command && (window_oldest_q == 2'(k))) begin
+          window_age_q[k] <= 6'd1;
+        end else if (window_age_q[k] != '1) begin
+          window_age_q[k] <= window_age_q[k] + 6'd1;
+        end
+      end
+      if (window_command) begin
+        window_oldest_q <= window_next_oldest;
+      end
+    end
+  end
+
   // allow commands per bank
   assign run_ok = cke_q && xs_ready;
   assign act_ok = run_ok ? (~open_q & act_ready & {BANKS{rrd_ready}}) : '0;
+
+  // Allow an ACT while the window has a place and no REF waits for it
+  assign window_ok = window_ok_q;
   assign rd_ok = run_ok ? (open_q & rcd_ready) : '0;
   assign wr_ok = rd_ok;
   assign pre_ok = run_ok ? (open_q & pre_ready) : '0;
@@ -413,9 +454,24 @@
   // Pick a due bank that is idle and precharged. No REF starts once a rate switch
   // drains, because a REF every T_REFI could keep a bank inside T_RFC and hold off
   // the self-refresh entry that refreshes every bank anyway.
-  assign refresh_candidate = (run_ok && rrd_ready && (state_q != STATE_DRAIN)) ? (due_q & settled_q & ~bank_busy & ~open_q & act_ready) : '0;
+  // A REF request formed now is dropped if any command is loaded now, so its window check takes the idle case.
+  assign refresh_waiting = (run_ok && (state_q != STATE_DRAIN)) ? (due_q & settled_q & ~bank_busy & ~open_q & act_ready) : '0;
+  assign refresh_candidate = (rrd_ready && window_room_idle) ? refresh_waiting : '0;
   assign refresh_request = |refresh_candidate;
 
+  // Let a waiting REF go before any ACT while a window is set
+  // The window's place and the REF's precedence for the next cycle are registered together, so that the command
+  // unit reads one flop.
+  assign refresh_first = (cfg.t_faw != '0) && (|(refresh_waiting & ~refresh_done));
+
+  always_ff @(posedge ck_ctl) begin
+    if (rst_ctl) begin
+      window_ok_q <= 1'b1;
+    end else begin
+      window_ok_q <= (window_command ? window_room_after : window_room_idle) && !refresh_first;
+    end
+  end
+
   always_comb begin
     refresh_bank = '0;
     for (int b = BANKS - 1; b >= 0; b--) begin
diff -ru a/rtl/dcc_cmd.sv b/rtl/dcc_cmd.sv
--- a/rtl/dcc_cmd.sv
+++ b/rtl/dcc_cmd.sv
@@ -18,6 +18,7 @@
   input  logic [BANKS-1:0] rd_ok,
   input  logic [BANKS-1:0] wr_ok,
   input  logic [BANKS-1:0] pre_ok,
+  input  logic window_ok,
   output logic cmd_act_valid,
   output logic [BANK_W-1:0] cmd_act_bank,
   output logic cmd_pre_valid,
@@ -348,9 +349,11 @@
   logic act_any;
   logic [BANKS-1:0] act_onehot;
   logic [BANK_W-1:0] act_pick;
+  logic act_go;
   logic row_grant;
   logic row_is_act;
   logic [BANK_W-1:0] row_bank;
+  logic [BANK_W-1:0] address_bank;
 
   dcc_priority_encoder #(
     .WIDTH (BANKS)
@@ -370,11 +373,16 @@
     .index (act_pick)
   );
 
-  assign cmd_act_valid = !maint_valid && act_any;
-  assign cmd_pre_valid = !maint_valid && !act_any && pre_any;
+  // Hold a chosen ACT while the four-activate window is full or a REF waits, and let a PRE go instead.
+  // The row address keeps release 1.3's select, which names the ACT's bank whenever an ACT goes, so
+  // that the ECO reuses the routed address mux.
+  assign act_go = act_any && window_ok;
+  assign cmd_act_valid = !maint_valid && act_go;
+  assign cmd_pre_valid = !maint_valid && !act_go && pre_any;
   assign row_grant = cmd_act_valid || cmd_pre_valid;
-  assign row_is_act = act_any;
-  assign row_bank = act_any ? act_pick : pre_pick;
+  assign row_is_act = act_go;
+  assign row_bank = act_go ? act_pick : pre_pick;
+  assign address_bank = act_any ? act_pick : pre_pick;
   assign cmd_pre_bank = pre_pick;
   assign cmd_act_bank = act_pick;
   assign pre_grant = cmd_pre_valid ? pre_onehot : '0;
@@ -410,7 +418,7 @@
         p1_cas_n <= !maint_command;
         p1_we_n <= 1'b1;
       end else if (row_grant) begin
-        dfi_address_p1 <= row_is_act ? bank_row[row_bank] : '0;
+        dfi_address_p1 <= row_is_act ? bank_row[address_bank] : '0;
         dfi_bank_p1 <= row_bank;
         p1_cs_n <= 1'b0;
         p1_ras_n <= 1'b0;
diff -ru a/rtl/dcc_pkg.sv b/rtl/dcc_pkg.sv
--- a/rtl/dcc_pkg.sv
+++ b/rtl/dcc_pkg.sv
@@ -70,8 +70,10 @@
     logic [LINE_W-1:0] line;
   } rsp_hdr_t;
 
-  // register shadows in ck_ctl
+  // Register shadows in ck_ctl
+  // The structure is packed from its first member down, so t_faw goes first and every older field keeps its bits.
   typedef struct packed {
+    logic [5:0] t_faw;
     logic [5:0] t_rcd;
     logic [5:0] t_rp;
     logic [6:0] t_ras;
@@ -112,6 +114,7 @@
   localparam logic [7:0] REG_CLEAR_ROWS = 8'h10;
   localparam logic [7:0] REG_CONTROL = 8'h11;
   localparam logic [7:0] REG_STATUS = 8'h12;
+  localparam logic [7:0] REG_T_FAW = 8'h13;
 
   // register defaults, ck_ctl cycles of 1.176 ns
   localparam int DEF_T_RCD = 7;
@@ -130,5 +133,6 @@
   localparam int DEF_T_XS = 145;
   localparam int DEF_CLEAR_FIRST = 0;
   localparam int DEF_CLEAR_ROWS = 16384;
+  localparam int DEF_T_FAW = 0;
 
 endpackage
diff -ru a/rtl/dcc_ring.sv b/rtl/dcc_ring.sv
--- a/rtl/dcc_ring.sv
+++ b/rtl/dcc_ring.sv
@@ -33,6 +33,7 @@
   // Build the register defaults
   function automatic cfg_t default_cfg();
     cfg_t value;
+    value.t_faw = 6'(DEF_T_FAW);
     value.t_rcd = 6'(DEF_T_RCD);
     value.t_rp = 6'(DEF_T_RP);
     value.t_ras = 7'(DEF_T_RAS);
@@ -131,6 +132,7 @@
       REG_CLEAR_ROWS: read_value[ROW_W:0] = file.clear_rows;
       REG_CONTROL: read_value[1:0] = {file.refresh_en, file.rate_lo};
       REG_STATUS: read_value[3:0] = status_ring;
+      REG_T_FAW: read_value[5:0] = file.t_faw;
       default: read_value = '0;
     endcase
   end
@@ -155,6 +157,7 @@
       REG_T_XS: file_written.t_xs = write_data[7:0];
       REG_CLEAR_FIRST: file_written.clear_first = write_data[ROW_W-1:0];
       REG_CLEAR_ROWS: file_written.clear_rows = write_data[ROW_W:0];
+      REG_T_FAW: file_written.t_faw = write_data[5:0];
       REG_CONTROL: begin
         file_written.rate_lo = write_data[0];
         file_written.refresh_en = write_data[1];
