// Bank engine

module dcc_bank
  import dcc_pkg::*;
(
  input  logic ck_ctl,
  input  logic rst_ctl,
  input  logic rst_ctl_n,
  input  cfg_t cfg,
  input  logic cfg_loaded,

  // per-bank timing towards the access path
  output logic [BANKS-1:0] act_ok,
  output logic [BANKS-1:0] rd_ok,
  output logic [BANKS-1:0] wr_ok,
  output logic [BANKS-1:0] pre_ok,
  output logic window_ok,
  input  logic cmd_act_valid,
  input  logic [BANK_W-1:0] cmd_act_bank,
  input  logic cmd_pre_valid,
  input  logic [BANK_W-1:0] cmd_pre_bank,
  input  logic cmd_rd_valid,
  input  logic [BANK_W-1:0] cmd_rd_bank,
  input  logic cmd_wr_valid,
  input  logic [BANK_W-1:0] cmd_wr_bank,

  // maintenance row commands
  output logic maint_valid,
  output logic [1:0] maint_kind,
  output logic [BANK_W-1:0] maint_bank,
  input  logic maint_ack,
  output logic cke,

  // scheduler
  input  logic [BANKS-1:0] bank_busy,
  output logic [BANKS-1:0] bank_block,
  output logic [BANKS-1:0] drain_due,
  output logic grant_halt,
  output logic clear_start,
  input  logic clear_done,
  output logic ctl_accepting,

  // clock mux
  output logic sel_lo,
  input  logic mux_hi_active,
  input  logic mux_lo_active,

  // DFI control
  output logic dfi_init_start,
  input  logic dfi_init_complete,
  output logic dfi_frequency,

  // status
  output logic stat_init_done,
  output logic stat_clear_done,
  output logic stat_rate_lo,
  output logic stat_self_refresh
);

  localparam int REFI_W = 13;
  localparam int REF_AGE_W = 5;

  typedef enum logic [3:0] {
    STATE_WAIT_CLOCK,
    STATE_INIT_START,
    STATE_INIT_END,
    STATE_EXIT_SR,
    STATE_WAIT_XS,
    STATE_CLEAR,
    STATE_RUN,
    STATE_DRAIN,
    STATE_SELECT
  } state_t;

  state_t state_q;
  logic switching_q;
  logic target_lo_q;
  logic rate_lo_q;
  logic frequency_q;
  logic sel_lo_q;
  logic init_start_q;
  logic init_complete_q;
  logic cke_q;
  logic grant_halt_q;
  logic clear_start_q;
  logic accepting_q;
  logic init_done_q;
  logic self_refresh_q;

  // registered command events
  logic act_event_q;
  logic pre_event_q;
  logic rd_event_q;
  logic wr_event_q;
  logic ref_event_q;
  logic srx_event_q;
  logic [BANK_W-1:0] act_bank_q;
  logic [BANK_W-1:0] pre_bank_q;
  logic [BANK_W-1:0] rd_bank_q;
  logic [BANK_W-1:0] wr_bank_q;
  logic [BANK_W-1:0] ref_bank_q;

  // bank state
  logic [BANKS-1:0] open_q;
  logic [BANKS-1:0] act_ready;
  logic [BANKS-1:0] act_ready_next;
  logic [BANKS-1:0] rcd_ready;
  logic [BANKS-1:0] pre_ready;
  logic rrd_ready;
  logic rrd_ready_next;
  logic xs_ready;
  logic xs_ready_next;
  logic run_ok;
  logic run_ok_next;

  // four-activate window
  logic [3:0][5:0] window_age_q;
  logic [1:0] window_oldest_q;
  logic [1:0] window_next_oldest;
  logic window_ok_q;
  logic window_command;
  logic window_room_idle;
  logic window_room_after;
  logic refresh_first;

  // refresh
  logic [REFI_W:0] refi_gap_q;
  logic [BANKS-1:0][REF_AGE_W-1:0] age_q;
  logic [BANKS-1:0] recovering_q;
  logic [BANKS-1:0][3:0] recovered_q;
  logic [BANKS-1:0][BANKS-1:0] older_q;
  logic refresh_restart;
  logic [BANKS-1:0] bank_ready;
  logic [BANKS-1:0] bank_due;
  logic [BANKS-1:0] bank_late;
  logic draining;
  logic drain_sweep_q;
  logic [BANKS-1:0] drain_refreshed_q;
  logic [BANKS-1:0] refresh_urgent;
  logic [BANKS-1:0] due_held;
  logic refresh_live;
  logic refi_tick;
  logic [REFI_W-1:0] refi_ones;
  logic [REFI_W:0] refi_step;
  logic refresh_open;
  logic refresh_open_next;
  logic [BANKS-1:0] late_waiting;
  logic [BANKS-1:0] late_candidate;
  logic [BANKS-1:0] spare_candidate;
  logic [BANKS-1:0] refresh_candidate;
  logic [BANKS-1:0] refresh_pick;
  logic refresh_request;
  logic [BANK_W-1:0] refresh_bank;
  logic [BANKS-1:0] refresh_done;

  // derived spacing
  logic [7:0] rc_span_q;
  logic [7:0] rp_span_q;
  logic [7:0] rfc_span_q;
  logic [5:0] rcd_span_q;
  logic [6:0] ras_span_q;
  logic [3:0] rtp_span_q;
  logic [6:0] recovery_span_q;
  logic [3:0] rrd_span_q;
  logic [7:0] xs_span_q;
  logic rc_long_q;
  logic rp_long_q;
  logic rfc_long_q;
  logic rcd_long_q;
  logic ras_long_q;
  logic rtp_long_q;
  logic recovery_long_q;
  logic rrd_long_q;
  logic xs_long_q;
  logic [REFI_W:0] refi_restart_q;
  logic [REFI_W:0] refi_restart_odd_q;

  // maintenance
  logic idle_all;
  logic sre_next;
  logic srx_next;
  logic maint_valid_q;
  logic [1:0] maint_kind_q;
  logic [BANK_W-1:0] maint_bank_q;
  logic maint_fire;
  logic ref_fire;
  logic sre_fire;
  logic srx_fire;

  // register command events
  always_ff @(posedge ck_ctl) begin
    if (rst_ctl) begin
      act_event_q <= 1'b0;
      pre_event_q <= 1'b0;
      rd_event_q <= 1'b0;
      wr_event_q <= 1'b0;
      ref_event_q <= 1'b0;
      srx_event_q <= 1'b0;
      act_bank_q <= '0;
      pre_bank_q <= '0;
      rd_bank_q <= '0;
      wr_bank_q <= '0;
      ref_bank_q <= '0;
    end else begin
      act_event_q <= cmd_act_valid;
      pre_event_q <= cmd_pre_valid;
      rd_event_q <= cmd_rd_valid;
      wr_event_q <= cmd_wr_valid;
      ref_event_q <= ref_fire;
      srx_event_q <= srx_fire;
      act_bank_q <= cmd_act_bank;
      pre_bank_q <= cmd_pre_bank;
      rd_bank_q <= cmd_rd_bank;
      wr_bank_q <= cmd_wr_bank;
      ref_bank_q <= maint_bank;
    end
  end

  // Every timer loads the spacing less two, because its event is registered
  // first. These registers reload from the shadows every cycle, so they need no reset.
  function automatic logic [7:0] span_of(logic [7:0] spacing);
    return (spacing > 8'd2) ? spacing - 8'd2 : 8'd0;
  endfunction

  // derive timer loads from the registers
  always_ff @(posedge ck_ctl) begin
    rc_span_q <= span_of(8'(cfg.t_rc));
    rp_span_q <= span_of(8'(cfg.t_rp));
    rfc_span_q <= span_of(cfg.t_rfc);
    rcd_span_q <= 6'(span_of(8'(cfg.t_rcd)));
    ras_span_q <= 7'(span_of(8'(cfg.t_ras)));
    rtp_span_q <= 4'(span_of(8'(cfg.t_rtp)));
    recovery_span_q <= 7'(span_of(8'(cfg.t_wrlat) + 8'(cfg.t_wr) + 8'd1));
    recovery_long_q <= (cfg.t_wrlat != '0) || (cfg.t_wr != '0);
    rrd_span_q <= 4'(span_of(8'(cfg.t_rrd)));
    xs_span_q <= span_of(cfg.t_xs);
    rc_long_q <= cfg.t_rc > 7'd1;
    rp_long_q <= cfg.t_rp > 6'd1;
    rfc_long_q <= cfg.t_rfc > 8'd1;
    rcd_long_q <= cfg.t_rcd > 6'd1;
    ras_long_q <= cfg.t_ras > 7'd1;
    rtp_long_q <= cfg.t_rtp > 4'd1;
    rrd_long_q <= cfg.t_rrd > 4'd1;
    xs_long_q <= cfg.t_xs > 8'd1;
    refi_restart_q <= (rate_lo_q ? (REFI_W+1)'(2) : (REFI_W+1)'(1)) - (REFI_W+1)'(cfg.t_refi);
    refi_restart_odd_q <= (rate_lo_q ? (REFI_W+1)'(3) : (REFI_W+1)'(2)) - (REFI_W+1)'(cfg.t_refi);
  end

  // track open rows
  always_ff @(posedge ck_ctl) begin
    if (rst_ctl) begin
      open_q <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (cmd_pre_valid && (cmd_pre_bank == BANK_W'(b))) begin
          open_q[b] <= 1'b0;
        end else if (cmd_act_valid && (cmd_act_bank == BANK_W'(b))) begin
          open_q[b] <= 1'b1;
        end
      end
    end
  end

  // time each bank's commands
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic act_hit;
    logic pre_hit;
    logic rd_hit;
    logic wr_hit;
    logic ref_hit;
    logic [7:0] act_span;
    logic act_long;
    logic [6:0] pre_span;
    logic pre_long;

    assign act_hit = act_event_q && (act_bank_q == BANK_W'(b));
    assign pre_hit = pre_event_q && (pre_bank_q == BANK_W'(b));
    assign rd_hit = rd_event_q && (rd_bank_q == BANK_W'(b));
    assign wr_hit = wr_event_q && (wr_bank_q == BANK_W'(b));
    assign ref_hit = ref_event_q && (ref_bank_q == BANK_W'(b));

    // space ACT and REF after ACT, PRE and REF of this bank
    always_comb begin
      if (act_hit) begin
        act_span = rc_span_q;
        act_long = rc_long_q;
      end else if (pre_hit) begin
        act_span = rp_span_q;
        act_long = rp_long_q;
      end else begin
        act_span = rfc_span_q;
        act_long = rfc_long_q;
      end
    end

    dcc_wait_timer #(
      .WIDTH (8)
    ) u_act_timer (
      .clk (ck_ctl),
      .rst (rst_ctl),
      .load (act_hit || pre_hit || ref_hit),
      .span (act_span),
      .long_wait (act_long),
      .ready (act_ready[b]),
      .ready_next (act_ready_next[b])
    );

    // space column commands after ACT
    dcc_wait_timer #(
      .WIDTH (6)
    ) u_rcd_timer (
      .clk (ck_ctl),
      .rst (rst_ctl),
      .load (act_hit),
      .span (rcd_span_q),
      .long_wait (rcd_long_q),
      .ready (rcd_ready[b]),
      .ready_next ()
    );

    // space PRE after ACT, RD and WR
    always_comb begin
      if (act_hit) begin
        pre_span = ras_span_q;
        pre_long = ras_long_q;
      end else if (rd_hit) begin
        pre_span = 7'(rtp_span_q);
        pre_long = rtp_long_q;
      end else begin
        pre_span = recovery_span_q;
        pre_long = recovery_long_q;
      end
    end

    dcc_wait_timer #(
      .WIDTH (7)
    ) u_pre_timer (
      .clk (ck_ctl),
      .rst (rst_ctl),
      .load (act_hit || rd_hit || wr_hit),
      .span (pre_span),
      .long_wait (pre_long),
      .ready (pre_ready[b]),
      .ready_next ()
    );
  end

  // space ACT and REF across banks
  dcc_wait_timer #(
    .WIDTH (4)
  ) u_rrd_timer (
    .clk (ck_ctl),
    .rst (rst_ctl),
    .load (act_event_q || ref_event_q),
    .span (rrd_span_q),
    .long_wait (rrd_long_q),
    .ready (rrd_ready),
    .ready_next (rrd_ready_next)
  );

  // wait T_XS after leaving self-refresh
  dcc_wait_timer #(
    .WIDTH (8)
  ) u_xs_timer (
    .clk (ck_ctl),
    .rst (rst_ctl),
    .load (srx_event_q),
    .span (xs_span_q),
    .long_wait (xs_long_q),
    .ready (xs_ready),
    .ready_next (xs_ready_next)
  );

  // Keep the age of the last four ACT or REF commands, the oldest first
  // A command counts in the cycle it is loaded for the pins, so the next cycle's oldest is the slot after the
  // pointer when a command is loaded now. Both comparisons are made a cycle ahead and the command picks one.
  assign window_command = cmd_act_valid || ref_fire;
  assign window_next_oldest = window_oldest_q + 2'd1;
  assign window_room_idle = 7'(window_age_q[window_oldest_q]) + 7'd1 >= 7'(cfg.t_faw);
  assign window_room_after = 7'(window_age_q[window_next_oldest]) + 7'd1 >= 7'(cfg.t_faw);

  always_ff @(posedge ck_ctl) begin
    if (rst_ctl) begin
      window_age_q <= '1;
      window_oldest_q <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (window_command && (window_oldest_q == 2'(k))) begin
          window_age_q[k] <= 6'd1;
        end else if (window_age_q[k] != '1) begin
          window_age_q[k] <= window_age_q[k] + 6'd1;
        end
      end
      if (window_command) begin
        window_oldest_q <= window_next_oldest;
      end
    end
  end

  // allow commands per bank
  // A due bank takes no ACT until its REF, so that the REF waits only for a row opened before the bank fell due.
  // A rate switch's drain refreshes every bank once its accesses have ended, so there the due banks'
  // accesses activate as usual.
  assign run_ok = cke_q && xs_ready;
  assign run_ok_next = cke_q && xs_ready_next;
  assign due_held = (state_q != STATE_DRAIN) ? bank_due : '0;
  assign act_ok = run_ok ? (~open_q & act_ready & ~due_held & {BANKS{rrd_ready}}) : '0;

  // Allow an ACT while the window has a place and no REF waits for it
  assign window_ok = window_ok_q;
  assign rd_ok = run_ok ? (open_q & rcd_ready) : '0;
  assign wr_ok = rd_ok;
  assign pre_ok = run_ok ? (open_q & pre_ready) : '0;

  // Count the refresh interval in 850 MHz cycles. The register holds the count
  // less the tick threshold, so its sign bit alone tells that a bank is due.
  // It is 0 or 1 at a tick, so the restart value is chosen rather than subtracted.
  assign refresh_live = cfg.refresh_en && cke_q;
  assign refi_tick = refresh_live && !refi_gap_q[REFI_W];

  // add one or two with prefix carries
  assign refi_ones = {refi_gap_q[REFI_W-1:1], refi_gap_q[0] || rate_lo_q};
  assign refi_step[0] = refi_gap_q[0] ^ !rate_lo_q;

  for (genvar i = 1; i <= REFI_W; i++) begin : g_refi_step
    assign refi_step[i] = refi_gap_q[i] ^ (&refi_ones[i-1:0]);
  end

  always_ff @(posedge ck_ctl) begin
    if (rst_ctl || srx_fire) begin
      refi_gap_q <= refi_restart_q;
    end else if (refi_tick) begin
      refi_gap_q <= refi_gap_q[0] ? refi_restart_odd_q : refi_restart_q;
    end else if (refresh_live) begin
      refi_gap_q <= refi_step;
    end
  end

  // Each bank's age counts the ticks since its REF and stops at 31. At SRX, and while refresh is off,
  // bank b restarts at 15 - b, as though the banks had been refreshed in turn one tick apart up to SRX,
  // so that bank b is ready at the (b + 1)-th tick.
  assign refresh_restart = rst_ctl || srx_fire || !cfg.refresh_en;

  // find the bank refreshed now
  always_comb begin
    refresh_done = '0;
    if (ref_fire) begin
      refresh_done[maint_bank_q] = 1'b1;
    end
  end

  always_ff @(posedge ck_ctl) begin
    for (int b = 0; b < BANKS; b++) begin
      if (refresh_restart) begin
        age_q[b] <= REF_AGE_W'(15 - b);
      end else if (refresh_done[b]) begin
        age_q[b] <= '0;
      end else if (refi_tick && (age_q[b] != '1)) begin
        age_q[b] <= age_q[b] + 1'b1;
      end
    end
  end

  // Count the ticks since each bank's T_RFC ended, up to 8. A bank's ACT timer after its REF is set by
  // T_RFC alone, because no ACT can follow the REF before it ends.
  always_ff @(posedge ck_ctl) begin
    for (int b = 0; b < BANKS; b++) begin
      if (refresh_restart) begin
        recovering_q[b] <= 1'b0;
        recovered_q[b] <= 4'd8;
      end else if (refresh_done[b]) begin
        recovering_q[b] <= 1'b1;
        recovered_q[b] <= '0;
      end else if (recovering_q[b]) begin
        recovering_q[b] <= !act_ready[b];
      end else if (refi_tick && !recovered_q[b][3]) begin
        recovered_q[b] <= recovered_q[b] + 1'b1;
      end
    end
  end

  // Keep the order of the last REFs: older_q[i][j] is 1 when bank i was refreshed before bank j.
  // A REF makes its bank the newest. The restart order matches the restart ages.
  always_ff @(posedge ck_ctl) begin
    for (int i = 0; i < BANKS; i++) begin
      for (int j = 0; j < BANKS; j++) begin
        if (refresh_restart) begin
          older_q[i][j] <= (i < j);
        end else if (refresh_done[i]) begin
          older_q[i][j] <= 1'b0;
        end else if (refresh_done[j]) begin
          older_q[i][j] <= 1'b1;
        end
      end
    end
  end

  // Ready from age 16. Due from then once 4 ticks have passed since T_RFC ended, so that a long T_RFC
  // still leaves the bank some ticks for ACTs. Late once due for 4 ticks.
  for (genvar b = 0; b < BANKS; b++) begin : g_age
    assign bank_ready[b] = cfg.refresh_en && age_q[b][4];
    assign bank_due[b] = bank_ready[b] && (recovered_q[b][3] || recovered_q[b][2]);
    assign bank_late[b] = bank_ready[b] && (age_q[b][3] || age_q[b][2]) && recovered_q[b][3];
  end

  // In the drain of a rate switch the banks are refreshed as at other times until every access has ended.
  // The sweep then refreshes every bank once more, oldest first, before SRE, so that SRE follows the first
  // of those REFs by no more than the sweep and one T_RFC, whatever the length of the last access. A REF
  // made before the sweep does not count: with a long access it could lie a whole window before SRE.
  // Refreshing only the late banks could instead keep some bank inside T_RFC at every cycle and hold off
  // SRE for ever.
  assign draining = (state_q == STATE_DRAIN);

  always_ff @(posedge ck_ctl) begin
    if (rst_ctl || !draining) begin
      drain_sweep_q <= 1'b0;
      drain_refreshed_q <= '0;
    end else begin
      drain_sweep_q <= drain_sweep_q || !(|bank_busy);
      drain_refreshed_q <= drain_refreshed_q | (drain_sweep_q ? refresh_done : '0);
    end
  end

  // A bank swept once takes no second REF, even when late, because SRE follows within its window and
  // another T_RFC could hold SRE off again.
  assign refresh_urgent = drain_sweep_q ? (~drain_refreshed_q & {BANKS{cfg.refresh_en}}) : bank_late;

  // A REF is loaded in the cycle after its request, so a late bank's request looks at the next cycle's
  // spacing and goes in the first cycle that T_RRD, the bank's own spacing and T_XS allow. A request is
  // dropped if any command is loaded now, so the window check takes the idle case.
  // A REF for a bank that is ready but not late takes only a place that T_RRD and the window already
  // gave in the cycle of its request and that no ACT took then, so it never goes ahead of an ACT.
  assign refresh_open_next = run_ok_next && rrd_ready_next && window_room_idle;
  assign refresh_open = run_ok && rrd_ready && window_ok_q && !draining;
  assign late_waiting = run_ok_next ? (refresh_urgent & ~open_q & act_ready_next) : '0;
  assign late_candidate = refresh_open_next ? late_waiting : '0;
  assign spare_candidate = refresh_open ? (bank_ready & ~open_q & act_ready) : '0;
  assign refresh_candidate = late_candidate | spare_candidate;
  assign refresh_request = |refresh_candidate;

  // Let a waiting late REF go before any ACT. Without this an ACT would take every slot that T_RRD
  // opens once ACTs are scarce. The window's place and the REF's precedence for the next cycle are
  // registered together, so that the command unit reads one flop.
  assign refresh_first = |(late_waiting & ~refresh_done);

  always_ff @(posedge ck_ctl) begin
    if (rst_ctl) begin
      window_ok_q <= 1'b1;
    end else begin
      window_ok_q <= (window_command ? window_room_after : window_room_idle) && !refresh_first;
    end
  end

  // The bank refreshed longest ago goes first. A late bank is always older than one that is not.
  for (genvar i = 0; i < BANKS; i++) begin : g_refresh_pick
    logic [BANKS-1:0] beaten;
    for (genvar j = 0; j < BANKS; j++) begin : g_against
      if (i == j) begin : g_self
        assign beaten[j] = 1'b0;
      end else begin : g_other
        assign beaten[j] = refresh_candidate[j] && !older_q[i][j];
      end
    end
    assign refresh_pick[i] = refresh_candidate[i] && !(|beaten);
  end

  always_comb begin
    refresh_bank = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (refresh_pick[b]) begin
        refresh_bank = refresh_bank | BANK_W'(b);
      end
    end
  end

  // find every bank idle for self-refresh entry
  assign idle_all = run_ok && !(|bank_busy) && !(|open_q) && (&act_ready);

  // Maintenance requests are registered, so each is computed a cycle ahead and
  // dropped after any row command or maintenance command in that cycle.
  assign srx_next = ((state_q == STATE_INIT_END) && !init_complete_q) || ((state_q == STATE_EXIT_SR) && !srx_fire);
  assign sre_next = draining && drain_sweep_q && idle_all && ((&drain_refreshed_q) || !cfg.refresh_en) && !maint_fire && !cmd_act_valid
                    && !cmd_pre_valid;

  always_ff @(posedge ck_ctl) begin
    if (rst_ctl) begin
      maint_valid_q <= 1'b0;
      maint_kind_q <= MAINT_REF;
      maint_bank_q <= '0;
    end else if (srx_next) begin
      maint_valid_q <= 1'b1;
      maint_kind_q <= MAINT_SRX;
      maint_bank_q <= '0;
    end else if (sre_next) begin
      maint_valid_q <= 1'b1;
      maint_kind_q <= MAINT_SRE;
      maint_bank_q <= '0;
    end else begin
      maint_valid_q <= refresh_request && cfg.refresh_en && !maint_fire && !cmd_act_valid;
      maint_kind_q <= MAINT_REF;
      maint_bank_q <= refresh_bank;
    end
  end

  assign maint_valid = maint_valid_q;
  assign maint_kind = maint_kind_q;
  assign maint_bank = maint_bank_q;

  assign maint_fire = maint_valid_q && maint_ack;
  assign ref_fire = maint_fire && (maint_kind_q == MAINT_REF);
  assign sre_fire = maint_fire && (maint_kind_q == MAINT_SRE);
  assign srx_fire = maint_fire && (maint_kind_q == MAINT_SRX);

  // Change the clock enable in the cycle its command is loaded.
  assign cke = (cke_q || srx_fire) && !sre_fire;

  always_ff @(posedge ck_ctl) begin
    if (rst_ctl) begin
      cke_q <= 1'b0;
    end else begin
      cke_q <= cke;
    end
  end

  // capture the PHY's completion
  always_ff @(posedge ck_ctl) begin
    if (rst_ctl) begin
      init_complete_q <= 1'b0;
    end else begin
      init_complete_q <= dfi_init_complete;
    end
  end

  // sequence initialisation and rate switches
  always_ff @(posedge ck_ctl) begin
    if (rst_ctl) begin
      state_q <= STATE_WAIT_CLOCK;
      switching_q <= 1'b0;
      target_lo_q <= 1'b0;
      rate_lo_q <= 1'b0;
      frequency_q <= 1'b0;
      sel_lo_q <= 1'b0;
      init_start_q <= 1'b0;
      grant_halt_q <= 1'b1;
      clear_start_q <= 1'b0;
      accepting_q <= 1'b0;
      init_done_q <= 1'b0;
      self_refresh_q <= 1'b0;
    end else begin
      clear_start_q <= 1'b0;
      case (state_q)
        STATE_WAIT_CLOCK: begin
          if (cfg_loaded && (sel_lo_q ? mux_lo_active : mux_hi_active) && !init_complete_q) begin
            rate_lo_q <= sel_lo_q;
            frequency_q <= sel_lo_q;
            state_q <= STATE_INIT_START;
          end
        end
        STATE_INIT_START: begin
          init_start_q <= 1'b1;
          if (init_start_q && init_complete_q) begin
            init_start_q <= 1'b0;
            state_q <= STATE_INIT_END;
          end
        end
        STATE_INIT_END: begin
          if (!init_complete_q) begin
            state_q <= STATE_EXIT_SR;
          end
        end
        STATE_EXIT_SR: begin
          if (srx_fire) begin
            self_refresh_q <= 1'b0;
            state_q <= STATE_WAIT_XS;
          end
        end
        STATE_WAIT_XS: begin
          if (xs_ready && switching_q) begin
            switching_q <= 1'b0;
            grant_halt_q <= 1'b0;
            state_q <= STATE_RUN;
          end else if (xs_ready) begin
            init_done_q <= 1'b1;
            clear_start_q <= 1'b1;
            grant_halt_q <= 1'b0;
            state_q <= STATE_CLEAR;
          end
        end
        STATE_CLEAR: begin
          if (clear_done) begin
            accepting_q <= 1'b1;
            state_q <= STATE_RUN;
          end
        end
        STATE_RUN: begin
          if (cfg.rate_lo != rate_lo_q) begin
            target_lo_q <= cfg.rate_lo;
            switching_q <= 1'b1;
            grant_halt_q <= 1'b1;
            state_q <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (sre_fire) begin
            self_refresh_q <= 1'b1;
            state_q <= STATE_SELECT;
          end
        end
        STATE_SELECT: begin
          sel_lo_q <= target_lo_q;
          state_q <= STATE_WAIT_CLOCK;
        end
        default: begin
          state_q <= STATE_WAIT_CLOCK;
        end
      endcase
    end
  end

  // drive the outputs from registers
  assign bank_block = bank_due;
  assign drain_due = draining ? bank_due : '0;
  assign grant_halt = grant_halt_q;
  assign clear_start = clear_start_q;
  assign ctl_accepting = accepting_q;
  assign sel_lo = sel_lo_q;
  assign dfi_frequency = frequency_q;

  // Drop the start request as soon as the raw reset asserts.
  assign dfi_init_start = init_start_q && rst_ctl_n;

  // report status
  assign stat_init_done = init_done_q;
  assign stat_clear_done = clear_done;
  assign stat_rate_lo = rate_lo_q;
  assign stat_self_refresh = self_refresh_q;

endmodule
