// Amami-DCC DRAM and PHY model

module dcc_dram_model (
  input  logic ck_ctl_hi,
  input  logic ck_ctl_lo,
  input  logic rst_ctl_n,
  input  logic [13:0] dfi_address_p0,
  input  logic [13:0] dfi_address_p1,
  input  logic [3:0] dfi_bank_p0,
  input  logic [3:0] dfi_bank_p1,
  input  logic dfi_cs_n_p0,
  input  logic dfi_cs_n_p1,
  input  logic dfi_ras_n_p0,
  input  logic dfi_ras_n_p1,
  input  logic dfi_cas_n_p0,
  input  logic dfi_cas_n_p1,
  input  logic dfi_we_n_p0,
  input  logic dfi_we_n_p1,
  input  logic dfi_cke_p0,
  input  logic dfi_cke_p1,
  input  logic [511:0] dfi_wrdata,
  input  logic [63:0] dfi_wrdata_mask,
  input  logic dfi_wrdata_en_p0,
  input  logic dfi_wrdata_en_p1,
  input  logic dfi_rddata_en_p0,
  input  logic dfi_rddata_en_p1,
  output logic [511:0] dfi_rddata,
  output logic [1:0] dfi_rddata_valid,
  input  logic dfi_init_start,
  output logic dfi_init_complete,
  input  logic dfi_frequency
);

  timeunit 1ns;
  timeprecision 1ps;

  import dcc_tb_pkg::*;

  localparam int NEVER = -1000000;

  // programmed register values, kept up to date by the testbench
  int t_rcd = 7;
  int t_rp = 13;
  int t_ras = 23;
  int t_rc = 35;
  int t_wr = 11;
  int t_wtr = 2;
  int t_rrd = 3;
  int t_rtp = 2;
  int t_rtw = 4;
  int t_rdlat = 9;
  int t_wrlat = 5;
  int t_rfc = 77;
  int t_refi = 414;
  int t_xs = 145;
  int t_faw = 0;
  bit refresh_en = 1;
  bit rate_lo_asked = 0;
  int clear_first_row = 0;
  int clear_row_count = 16384;
  longint unsigned content_seed = 1;

  // clock edges as the testbench generates them, in ps
  longint hi_offset_ps = 0;
  longint hi_period_ps = 1176;
  longint lo_offset_ps = 0;
  longint lo_period_ps = 2352;

  // memory, keyed by {bank, row, column}; absent bursts hold their power-up content
  logic [511:0] memory [logic [22:0]];

  // cycle count on the PHY clock that dfi_frequency selects
  int cycle = 0;
  bit checking = 0;

  // bank state
  bit bank_open [16];
  logic [13:0] open_row [16];
  int last_act [16];
  int last_pre [16];
  int last_ref [16];
  int last_rd_bank [16];
  int last_wr_bank [16];
  real last_refresh_ns [16];
  int last_row_activate = NEVER;
  int last_rd = NEVER;
  int last_wr = NEVER;
  int exit_cycle = NEVER;
  bit cke_prev = 0;
  bit frequency_prev = 0;

  // phase 1 cycles taken by a command, kept for the last 128 cycles
  bit row_slot_taken [int];

  // the current access of each bank, from ACT to PRE
  int tag_read_mask [16];
  int tag_read_cycle [16][3];
  logic [511:0] old_tags [16][3];
  int data_reads [16];
  int data_read_col [16];
  int data_writes [16];
  int data_write_col [16];
  int tag_writes [16][3];
  logic [63:0] tag_write_mask [16][3];

  // reads and writes in flight
  int read_due [$];
  logic [511:0] read_burst_queue [$];
  int write_due [$];
  logic [22:0] write_key [$];

  // PHY initialisation handshake
  bit start_prev = 0;
  int complete_countdown = 0;
  int init_hold_cycles = 0;
  int complete_least = 4;
  int complete_spread = 24;
  int release_countdown = 0;
  bit handshake_frequency = 0;
  bit handshake_done = 0;
  bit init_after_reset = 1;

  // statistics for the testbench
  int tag_to_data_max = 0;
  int tag_to_data_min = 1000;
  int data_read_count = 0;
  int refresh_count = 0;
  int self_refresh_entries = 0;
  int self_refresh_exits = 0;
  int handshakes = 0;
  int clear_accesses = 0;
  int accesses = 0;
  int closed_bank_precharges = 0;
  int read_hit_precharges = 0;
  real refresh_times [$];
  int refresh_banks [$];
  int refresh_cycles [$];
  int exit_refresh_index = 0;
  real longest_refresh_gap_ns = 0.0;
  int longest_refresh_gap_bank = -1;
  bit in_self_refresh = 0;
  bit trace = 0;
  bit window_on = 0;
  int window_cycles = 0;
  int window_data_reads = 0;
  bit [15:0] cleared_rows_of_bank [logic [13:0]];

  // smallest margin seen for each timing rule, to show which rules the traffic reaches
  localparam int RULE_RCD = 0;
  localparam int RULE_RC = 1;
  localparam int RULE_RRD = 2;
  localparam int RULE_RAS = 3;
  localparam int RULE_RP = 4;
  localparam int RULE_RTP = 5;
  localparam int RULE_WR = 6;
  localparam int RULE_WTR = 7;
  localparam int RULE_RTW = 8;
  localparam int RULE_RFC = 9;
  localparam int RULE_XS = 10;
  localparam int RULE_FAW = 11;
  localparam int RULES = 12;
  int least_margin [RULES];
  string rule_name [RULES] = '{"T_RCD", "T_RC", "T_RRD", "T_RAS", "T_RP", "T_RTP", "T_WR", "T_WTR", "T_RTW", "T_RFC", "T_XS", "T_FAW"};

  // check one minimum distance between two commands
  function automatic void require_gap(input int rule, input int gap, input int minimum, input string what);
    if (gap < minimum) begin
      violation($sformatf("%s: %s %0d cycles, at least %0d", rule_name[rule], what, gap, minimum));
    end
    if (gap - minimum < least_margin[rule]) begin
      least_margin[rule] = gap - minimum;
    end
  endfunction

  function automatic string margins();
    string text;
    text = "";
    for (int rule = 0; rule < RULES; rule++) begin
      if (least_margin[rule] < 100000) begin
        text = {text, $sformatf(" %s+%0d", rule_name[rule], least_margin[rule])};
      end
    end
    return text;
  endfunction

  // report a violation with the cycle and time
  function automatic void violation(input string what);
    bench_fail($sformatf("DRAM: %s (ck_ctl cycle %0d, %s)", what, cycle, dfi_frequency === 1'b1 ? "425 MHz" : "850 MHz"));
  endfunction

  function automatic logic [511:0] power_up_content(input logic [22:0] key);
    logic [511:0] value;
    for (int i = 0; i < 8; i++) begin
      value[64*i +: 64] = mix64({content_seed[31:0], 9'(i), key});
    end
    return value;
  endfunction

  function automatic logic [511:0] burst_at(input logic [22:0] key);
    if (!memory.exists(key)) begin
      memory[key] = power_up_content(key);
    end
    return memory[key];
  endfunction

  function automatic logic [47:0] entry_of(input logic [511:0] bursts [3], input int way);
    return bursts[way / 10][48 * (way % 10) +: 48];
  endfunction

  function automatic logic [63:0] entry_mask(input int way);
    logic [63:0] mask;
    mask = '1;
    for (int i = 0; i < 6; i++) begin
      mask[6 * (way % 10) + i] = 1'b0;
    end
    return mask;
  endfunction

  // forget banks and timing, as the PHY's initialisation of the DRAM does
  function automatic void initialise_dram();
    for (int bank = 0; bank < 16; bank++) begin
      bank_open[bank] = 0;
      last_act[bank] = NEVER;
      last_pre[bank] = NEVER;
      last_ref[bank] = NEVER;
      last_rd_bank[bank] = NEVER;
      last_wr_bank[bank] = NEVER;
      tag_read_mask[bank] = 0;
    end
    last_row_activate = NEVER;
    earlier_row_activate = NEVER;
    last_act_any = NEVER;
    last_rd = NEVER;
    last_wr = NEVER;
  endfunction

  function automatic void restart_refresh_windows();
    real now;
    now = now_ns();
    for (int bank = 0; bank < 16; bank++) begin
      last_refresh_ns[bank] = now;
    end
  endfunction

  // four-activate window
  int window_history [$];
  int t_faw_before = 0;
  real t_faw_settled_ns = 0.0;
  int window_off_cycle = NEVER;
  int window_checks = 0;

  // A T_FAW write reaches the shadows some ring cycles after its acknowledge, so until settle_ns
  // has passed a command may keep either the old or the new window.
  function automatic void set_window(input int value, input real settle_ns);
    t_faw_before = t_faw;
    t_faw = value;
    t_faw_settled_ns = now_ns() + settle_ns;
  endfunction

  function automatic int window_least();
    if (now_ns() < t_faw_settled_ns && t_faw_before < t_faw) begin
      return t_faw_before;
    end
    return t_faw;
  endfunction

  // check an ACT or REF against the fourth ACT or REF before it, then count it
  function automatic void count_in_window(input string what);
    int least;
    least = window_least();
    if (least != 0 && window_history.size() == 4) begin
      require_gap(RULE_FAW, cycle - window_history[0], least, $sformatf("fourth ACT or REF before it to %s", what));
      window_checks++;
    end
    window_history.push_back(cycle);
    if (window_history.size() > 4) begin
      void'(window_history.pop_front());
    end
  endfunction

  // Refresh ages. A tick falls within TICK_SLACK cycles of each multiple of T_REFI 850 MHz cycles
  // after a cke rise, so the model keeps the least and the most age that each bank can have, and
  // the least and the most ticks since T_RFC ended after the bank's last REF. A tick that may fall
  // in the cycle in which T_RFC ends counts only in the most.
  localparam int TICK_SLACK = 2;
  localparam int AGE_READY = 16;
  localparam int AGE_LATE = 20;
  localparam int RFC_TICKS_DUE = 4;
  localparam int RFC_TICKS_LATE = 8;
  localparam int AGE_STOP = 31;

  // Refresh and write-wait check parameters, each also a plusarg of the same name. A command chosen
  // before a bank fell due reaches the pins up to act_grace cycles later. Each late REF's bound is
  // T_RRD + 4 cycles, or T_FAW + T_RRD + 4 with a window, plus T_FAW + T_RRD + 4 for each REF that
  // goes first, plus ref_bound_slack. T_RRD counts as at least 2 there.
  // A write waits from the cycle n in which its access's last tag burst landed. If one is not on
  // the pins by n + write_wait_limit, no access may read its first tag after cycle n +
  // write_wait_limit + write_wait_slack until write_wait_gap cycles after the last command of
  // every access started by then.
  int act_grace = 4;
  int ref_bound_slack = 0;
  bit write_wait_check = 1;
  int write_wait_limit = 64;
  int write_wait_slack = 1;
  int write_wait_gap = 3;

  // accesses by their first tag read, for the write wait rule
  int access_serial = 0;
  int bank_access [16];
  int access_landing [16];
  bit access_late [16];
  int access_start [int];
  int access_last [int];
  bit access_closed [int];
  int access_bank [int];
  int hold_from [$];
  int hold_bank [$];
  int hold_landing [$];
  int hold_write [$];
  int write_wait_checks = 0;
  int write_wait_longest = 0;

  // tick count since the last cke rise, and the ticks whose cycle is not yet sure
  bit ages_known = 0;
  int tick_clock = 0;
  int tick_multiples = 0;
  int tick_early [$];
  int tick_late [$];
  bit tick_seen [$];

  // each bank's age range, the cycle its age starts from, its range of ticks since T_RFC ended and
  // that cycle, and the cycles it became surely due or late and maybe late
  int age_least [16];
  int age_most [16];
  int age_from [16];
  int rfc_least [16];
  int rfc_most [16];
  int rfc_end [16];
  bit due_sure [16];
  bit late_sure [16];
  bit late_maybe [16];
  int due_from [16];
  int late_from [16];
  int late_maybe_from [16];
  longint refresh_order [16];
  longint refresh_serial = 0;

  // refresh window, from each bank's last REF or the restart before it
  int window_from [16];
  real window_restart_ns = 0.0;

  // ACT and REF history for the ready REF rule and the REF order
  int earlier_row_activate = NEVER;
  int last_act_any = NEVER;
  int act_log_cycle [$];
  int act_log_bank [$];
  bit act_log_due [$];
  bit act_log_in_drain [$];
  int ref_log_cycle [$];

  // A rate switch's drain may start once a new rate is asked and the tag clear has ended. It has
  // surely started 200 ns later, when the ring's handshake has settled.
  int clear_since_reset = 0;
  bit clear_ended = 0;
  real clear_end_ns = 0.0;
  real rate_asked_ns = 0.0;
  bit drain_maybe = 0;
  bit drain_sure = 0;
  int drain_cycle = NEVER;

  // Outside the drain a due bank takes no ACT, so the drain has begun by the first ACT of a due
  // bank once it may have started, or else by its sure start. The ACT hold counts from the second
  // cycle after drain_seen_from.
  bit drain_seen = 0;
  int drain_seen_from = NEVER;

  // REFs since the drain may have started, judged at SRE, and whether REFRESH_EN was 0 at some
  // time in it. Each keeps its bank's order key, the first cycle that T_RRD and the window allowed
  // with the smaller and the larger T_FAW that may apply, the first cycle that the bank's own
  // spacing allowed, and whether it may go before every access has ended: the bank may be late, or
  // the drain may not have started yet.
  int drain_from = NEVER;
  int drain_sure_from = NEVER;
  int drain_ref_cycle [$];
  int drain_ref_bank [$];
  longint drain_ref_order [$];
  bit drain_ref_early_ok [$];
  int drain_ref_shared_least [$];
  int drain_ref_shared_most [$];
  int drain_ref_own [$];
  int drain_ref_age [$];
  int drain_ref_previous [$];
  bit drain_ref_quiet [$];
  bit drain_refresh_off = 0;

  // Every access has ended no earlier than the last PRE, read burst or write burst on the pins.
  // The sweep's first REF goes within drain_end_slack cycles of that, unless T_RRD, the window or
  // the bank's spacing holds it, and SRE within sre_slack cycles of every bank being past T_RFC
  // and T_RP.
  int access_pins_last = NEVER;
  int drain_end_slack = 24;
  int sre_slack = 4;

  // figures of the drain checks
  int sweeps = 0;
  int sweep_late_refs = 0;
  int sweep_rfc_waits = 0;
  int sweep_longest_start = 0;
  int sweep_longest_sre = 0;
  int sweep_closest_late = 1000000;
  int sweep_longest_span = 0;

  // After a cke rise, until the first ACT, each late bank's REF must go in the first cycle that
  // T_XS, T_RRD, the REF gap and the window allow.
  bit exit_run = 0;

  // figures of the refresh checks
  int ready_ref_checks = 0;
  int late_ref_checks = 0;
  int order_checks = 0;
  int drain_ref_checks = 0;
  int drain_order_checks = 0;
  int drain_entry_checks = 0;
  int exit_run_checks = 0;
  int longest_late_ref = 0;
  int due_act_checks = 0;
  int due_hold_judged = 0;
  int ref_gap_checks = 0;
  int due_start_checks = 0;
  int late_act_checks = 0;
  int longest_late_wait = 0;
  int least_ref_age = 100;
  int longest_due_wait = 0;
  int most_ref_age = 0;

  // register values and settings at power-up, for the next test of a list
  function automatic void load_defaults();
    t_rcd = 7;
    t_rp = 13;
    t_ras = 23;
    t_rc = 35;
    t_wr = 11;
    t_wtr = 2;
    t_rrd = 3;
    t_rtp = 2;
    t_rtw = 4;
    t_rdlat = 9;
    t_wrlat = 5;
    t_rfc = 77;
    t_refi = 414;
    t_xs = 145;
    t_faw = 0;
    t_faw_before = 0;
    t_faw_settled_ns = 0.0;
    refresh_en = 1;
    rate_lo_asked = 0;
    rate_asked_ns = 0.0;
    window_restart_ns = 0.0;
    init_hold_cycles = 0;
    complete_least = 4;
    complete_spread = 24;
    longest_refresh_gap_ns = 0.0;
    longest_refresh_gap_bank = -1;

    // statistics
    tag_to_data_max = 0;
    tag_to_data_min = 1000;
    data_read_count = 0;
    refresh_count = 0;
    self_refresh_entries = 0;
    self_refresh_exits = 0;
    handshakes = 0;
    clear_accesses = 0;
    accesses = 0;
    closed_bank_precharges = 0;
    read_hit_precharges = 0;
    refresh_times.delete();
    refresh_banks.delete();
    refresh_cycles.delete();
    exit_refresh_index = 0;
    window_checks = 0;
    ready_ref_checks = 0;
    late_ref_checks = 0;
    order_checks = 0;
    drain_ref_checks = 0;
    drain_order_checks = 0;
    drain_entry_checks = 0;
    sweeps = 0;
    sweep_late_refs = 0;
    sweep_rfc_waits = 0;
    sweep_longest_start = 0;
    sweep_longest_sre = 0;
    sweep_closest_late = 1000000;
    sweep_longest_span = 0;
    exit_run_checks = 0;
    longest_late_ref = 0;
    due_act_checks = 0;
    due_hold_judged = 0;
    ref_gap_checks = 0;
    due_start_checks = 0;
    late_act_checks = 0;
    longest_late_wait = 0;
    longest_due_wait = 0;
    least_ref_age = 100;
    most_ref_age = 0;
    write_wait_checks = 0;
    write_wait_longest = 0;
    for (int rule = 0; rule < RULES; rule++) begin
      least_margin[rule] = 1000000;
    end
  endfunction

  // note a column command of the bank's access; the first tag read opens it
  function automatic void note_column(input int bank, input bit first_tag_read);
    if (first_tag_read) begin
      start_due_check(bank);
      bank_access[bank] = access_serial;
      access_start[access_serial] = cycle;
      access_closed[access_serial] = 0;
      access_bank[access_serial] = bank;
      access_late[bank] = 0;
      access_serial++;
    end
    if (bank_access[bank] >= 0) begin
      access_last[bank_access[bank]] = cycle;
    end
  endfunction

  // a write of a started access on the pins now; a late one opens a hold on tag reads
  function automatic void note_write(input int bank);
    int waited;
    if (bank_access[bank] < 0 || tag_read_mask[bank] != 7) begin
      return;
    end
    waited = cycle - access_landing[bank];
    if (waited > write_wait_longest) write_wait_longest = waited;
    if (waited > write_wait_limit && !access_late[bank]) begin
      access_late[bank] = 1;
      hold_from.push_back(access_landing[bank] + write_wait_limit + write_wait_slack);
      hold_bank.push_back(bank);
      hold_landing.push_back(access_landing[bank]);
      hold_write.push_back(cycle);
    end
  endfunction

  // judge each hold once every access started by its first cycle has closed
  function automatic void judge_holds();
    int index;
    int serial;
    int oldest;
    bit waiting;
    int last_command;
    index = 0;
    while (index < hold_from.size()) begin
      waiting = 0;
      last_command = hold_from[index];
      foreach (access_start[serial_key]) begin
        if (access_start[serial_key] <= hold_from[index]) begin
          if (!access_closed[serial_key]) waiting = 1;
          if (access_last[serial_key] > last_command) last_command = access_last[serial_key];
        end
      end
      if (waiting) begin
        index++;
        continue;
      end
      write_wait_checks++;
      foreach (access_start[serial_key]) begin
        if (access_start[serial_key] > hold_from[index] && access_start[serial_key] < last_command + write_wait_gap) begin
          violation($sformatf("write wait: first tag read of bank %0d in cycle %0d, but a write of bank %0d, whose last tag burst landed in cycle %0d, reached the pins only in cycle %0d, so no first tag read may follow cycle %0d until cycle %0d, %0d after the last command of the accesses started by then (limit %0d, slack %0d)",
                              access_bank[serial_key], access_start[serial_key], hold_bank[index], hold_landing[index], hold_write[index],
                              hold_from[index], last_command + write_wait_gap, write_wait_gap, write_wait_limit, write_wait_slack));
        end
      end
      hold_from.delete(index);
      hold_bank.delete(index);
      hold_landing.delete(index);
      hold_write.delete(index);
    end

    // drop closed accesses that no hold can still need
    oldest = cycle - 8;
    foreach (hold_from[pending]) begin
      if (hold_from[pending] < oldest) oldest = hold_from[pending];
    end
    if (access_start.first(serial)) begin
      while (access_closed[serial] && access_last[serial] < oldest) begin
        access_start.delete(serial);
        access_last.delete(serial);
        access_closed.delete(serial);
        access_bank.delete(serial);
        if (!access_start.first(serial)) break;
      end
    end
  endfunction

  // the bank's access closes with its PRE
  function automatic void close_for_write_wait(input int bank);
    if (bank_access[bank] >= 0) begin
      access_closed[bank_access[bank]] = 1;
      bank_access[bank] = -1;
    end
    judge_holds();
  endfunction

  function automatic void forget_writes();
    access_start.delete();
    access_last.delete();
    access_closed.delete();
    access_bank.delete();
    hold_from.delete();
    hold_bank.delete();
    hold_landing.delete();
    hold_write.delete();
    for (int bank = 0; bank < 16; bank++) begin
      bank_access[bank] = -1;
    end
  endfunction

  function automatic void forget_ages();
    ages_known = 0;
    tick_early.delete();
    tick_late.delete();
    tick_seen.delete();
    act_log_cycle.delete();
    act_log_bank.delete();
    act_log_due.delete();
    act_log_in_drain.delete();
    ref_log_cycle.delete();
  endfunction

  // Restart the ages and the window at a cke rise. Bank b starts at 15 - b, and bank 0 counts as
  // refreshed longest ago.
  function automatic void restart_ages();
    forget_ages();
    ages_known = refresh_en;
    tick_clock = 0;
    tick_multiples = 0;
    for (int bank = 0; bank < 16; bank++) begin
      age_least[bank] = 15 - bank;
      age_most[bank] = 15 - bank;
      age_from[bank] = cycle;
      rfc_least[bank] = AGE_STOP;
      rfc_most[bank] = AGE_STOP;
      rfc_end[bank] = NEVER;
      clear_refresh_state(bank);
      refresh_order[bank] = refresh_serial + bank;
      window_from[bank] = cycle - 1;
    end
    refresh_serial += 16;
    exit_run = ages_known;
  endfunction

  function automatic void clear_refresh_state(input int bank);
    due_sure[bank] = 0;
    late_sure[bank] = 0;
    late_maybe[bank] = 0;
  endfunction

  // Due once ready and RFC_TICKS_DUE ticks after T_RFC ended, late from age AGE_LATE and
  // RFC_TICKS_LATE ticks after it.
  function automatic bit maybe_due(input int bank);
    return age_most[bank] >= AGE_READY && rfc_most[bank] >= RFC_TICKS_DUE;
  endfunction

  function automatic bit maybe_late(input int bank);
    return age_most[bank] >= AGE_LATE && rfc_most[bank] >= RFC_TICKS_LATE;
  endfunction

  // note the cycles from which each bank is surely due, surely late and maybe late
  function automatic void follow_refresh_state();
    for (int bank = 0; bank < 16; bank++) begin
      if (!due_sure[bank] && age_least[bank] >= AGE_READY && rfc_least[bank] >= RFC_TICKS_DUE) begin
        due_sure[bank] = 1;
        due_from[bank] = cycle;
      end
      if (!late_sure[bank] && age_least[bank] >= AGE_LATE && rfc_least[bank] >= RFC_TICKS_LATE) begin
        late_sure[bank] = 1;
        late_from[bank] = cycle;
      end
      if (!late_maybe[bank] && maybe_late(bank)) begin
        late_maybe[bank] = 1;
        late_maybe_from[bank] = cycle;
      end
    end
  endfunction

  // REFRESH_EN back at 1 restarts the ages at a cycle that the ring's handshake leaves unsure, so
  // the age rules wait for the next cke rise and the window starts once the write has settled.
  function automatic void refresh_enabled_again();
    restart_refresh_windows();
    forget_ages();
    window_restart_ns = now_ns() + 200.0;
  endfunction

  // count one ck_ctl cycle and move the age ranges
  function automatic void advance_ticks(input bit frequency);
    int step_size;
    int remaining;
    int middle;
    if (!refresh_en) begin
      forget_ages();
    end
    if (!ages_known || t_refi <= 0) begin
      return;
    end
    step_size = frequency ? 2 : 1;
    tick_clock += step_size;
    remaining = (tick_multiples + 1) * t_refi - tick_clock;
    while (remaining <= TICK_SLACK * step_size) begin
      tick_multiples++;
      middle = cycle + ((remaining > 0) ? (remaining + step_size - 1) / step_size : 0);
      tick_early.push_back(middle - TICK_SLACK);
      tick_late.push_back(middle + TICK_SLACK);
      tick_seen.push_back(0);
      remaining = (tick_multiples + 1) * t_refi - tick_clock;
    end
    foreach (tick_early[index]) begin
      if (!tick_seen[index] && tick_early[index] <= cycle) begin
        tick_seen[index] = 1;
        for (int bank = 0; bank < 16; bank++) begin
          if (age_most[bank] < AGE_STOP) age_most[bank]++;
          if (rfc_most[bank] < AGE_STOP && tick_late[index] >= rfc_end[bank]) rfc_most[bank]++;
        end
      end
    end
    while (tick_late.size() != 0 && tick_late[0] <= cycle) begin
      for (int bank = 0; bank < 16; bank++) begin
        if (tick_early[0] > age_from[bank] && age_least[bank] < AGE_STOP) age_least[bank]++;
        if (tick_early[0] > rfc_end[bank] && rfc_least[bank] < AGE_STOP) rfc_least[bank]++;
      end
      void'(tick_early.pop_front());
      void'(tick_late.pop_front());
      void'(tick_seen.pop_front());
    end
    follow_refresh_state();
  endfunction

  function automatic int rrd_least();
    return (t_rrd < 1) ? 1 : t_rrd;
  endfunction

  // A REF never goes in the cycle right after an ACT or REF, so a REF is spaced from the command
  // before it by T_RRD but by no less than 2.
  function automatic int ref_gap_least();
    return (t_rrd < 2) ? 2 : t_rrd;
  endfunction

  // the bank's row is closed and T_RP, T_RC and T_RFC allow its REF in cycle at
  function automatic bit spacing_allows(input int bank, input int at);
    return !bank_open[bank] && at >= last_pre[bank] + t_rp && at >= last_act[bank] + t_rc && at >= last_ref[bank] + t_rfc;
  endfunction

  // first cycle in which a late bank is closed and past its spacing and T_XS
  function automatic int late_start(input int bank, input int late_cycle);
    int start;
    start = late_cycle;
    if (last_pre[bank] + t_rp > start) start = last_pre[bank] + t_rp;
    if (last_act[bank] + t_rc > start) start = last_act[bank] + t_rc;
    if (last_ref[bank] + t_rfc > start) start = last_ref[bank] + t_rfc;
    if (exit_cycle + t_xs > start) start = exit_cycle + t_xs;
    return start;
  endfunction

  // first cycle from which T_RRD, the REF gap and a window of the given T_FAW allow a REF, judged
  // before the command is counted
  function automatic int shared_allowed_from(input int window);
    int start;
    start = last_row_activate + ref_gap_least();
    if (window != 0 && window_history.size() == 4 && window_history[0] + window > start) start = window_history[0] + window;
    return start;
  endfunction

  // first cycle from which the bank's own T_RP, T_RC and T_RFC allow its REF
  function automatic int own_allowed_from(input int bank);
    int start;
    start = last_pre[bank] + t_rp;
    if (last_act[bank] + t_rc > start) start = last_act[bank] + t_rc;
    if (last_ref[bank] + t_rfc > start) start = last_ref[bank] + t_rfc;
    return start;
  endfunction

  // larger T_FAW that a command may still keep while a new value settles
  function automatic int window_most();
    if (now_ns() < t_faw_settled_ns && t_faw_before > t_faw) begin
      return t_faw_before;
    end
    return t_faw;
  endfunction

  // Reason why a REF of a bank that is not late may not go in this cycle, or empty if it may. It
  // needs a cycle before in which T_RRD, the window and its own spacing already allowed it and no
  // ACT was on the pins. The window history holds the four ACT or REF before this cycle.
  function automatic string ready_rule_broken(input int bank);
    int prior;
    int previous;
    int least;
    prior = cycle - 1;
    previous = (last_row_activate == prior) ? earlier_row_activate : last_row_activate;
    least = window_least();
    if (last_act_any == prior) begin
      return $sformatf("an ACT was on the pins in cycle %0d", prior);
    end
    if (prior - previous < rrd_least()) begin
      return $sformatf("T_RRD did not allow it in cycle %0d after the ACT or REF of cycle %0d", prior, previous);
    end
    if (least != 0 && window_history.size() == 4 && prior - window_history[0] < least) begin
      return $sformatf("the window did not allow it in cycle %0d, %0d cycles after the fourth ACT or REF before it, T_FAW %0d", prior,
                       prior - window_history[0], least);
    end
    if (!spacing_allows(bank, prior)) begin
      return $sformatf("its spacing did not allow it in cycle %0d (PRE %0d, ACT %0d, REF %0d)", prior, last_pre[bank], last_act[bank], last_ref[bank]);
    end
    return "";
  endfunction

  // A bank whose REF can go in this cycle, given that T_RRD, the window and T_XS allow a REF. In a
  // drain only a late bank surely can, until the sweep, whose order SRE judges.
  function automatic bit refresh_can_go(input int bank);
    if (!spacing_allows(bank, cycle)) begin
      return 0;
    end
    if (drain_maybe) begin
      return late_sure[bank];
    end
    return age_least[bank] >= AGE_READY && (late_sure[bank] || ready_rule_broken(bank) == "");
  endfunction

  // check an ACT against the due and late banks
  function automatic void check_activate(input int bank);
    int start;
    int oldest;
    if (!ages_known) begin
      return;
    end
    exit_run = 0;

    // A due bank's access waits from its due point at the latest, since it is granted nothing
    // later. In the drain no bank that is not due may activate meanwhile, from the second cycle
    // after the due point and the drain's start. The order among due banks is free. Outside the
    // drain the due bank takes no ACT at all.
    if (due_sure[bank]) begin
      if (!drain_maybe) begin
        violation($sformatf("ACT of bank %0d, due from cycle %0d (age %0d to %0d), before its REF and outside a rate switch's drain",
                            bank, due_from[bank], age_least[bank], age_most[bank]));
      end
      if (drain_seen) begin
        due_act_checks++;
        foreach (act_log_cycle[index]) begin
          if (act_log_in_drain[index] && act_log_cycle[index] >= due_from[bank] + 2) begin
            due_hold_judged++;
            if (!act_log_due[index]) begin
              violation($sformatf("ACT of bank %0d in cycle %0d of a rate switch's drain, a bank not due, went ahead of the waiting ACT of bank %0d, due from cycle %0d, in a drain begun by cycle %0d",
                                  act_log_bank[index], act_log_cycle[index], bank, due_from[bank], drain_seen_from));
            end
          end
        end
      end
    end

    // late banks' REFs go ahead of any ACT
    for (int other = 0; other < 16; other++) begin
      if (other != bank && late_sure[other] && !bank_open[other]) begin
        start = late_start(other, late_from[other]);
        late_act_checks++;
        if (cycle > start + 4) begin
          violation($sformatf("ACT of bank %0d went ahead of the REF of bank %0d, late from cycle %0d and closed and past its spacing and T_XS from cycle %0d",
                              bank, other, late_from[other], start));
        end
      end
    end

    // keep the ACTs that a surely due bank's later ACT is judged against
    act_log_cycle.push_back(cycle);
    act_log_bank.push_back(bank);
    act_log_due.push_back(maybe_due(bank));
    if (due_sure[bank] && drain_maybe && !drain_seen) begin
      drain_seen = 1;
      drain_seen_from = cycle;
    end
    act_log_in_drain.push_back(drain_seen && cycle >= drain_seen_from + 2);
    oldest = cycle;
    for (int other = 0; other < 16; other++) begin
      if (due_sure[other] && due_from[other] < oldest) oldest = due_from[other];
    end
    while (act_log_cycle.size() != 0 && act_log_cycle[0] < oldest) begin
      void'(act_log_cycle.pop_front());
      void'(act_log_bank.pop_front());
      void'(act_log_due.pop_front());
      void'(act_log_in_drain.pop_front());
    end
  endfunction

  // A due bank's open row starts its tag reads ahead of those of banks not due, once T_RCD has
  // passed since its ACT. A CLEAR access reads no tags, so a row that has written tags is skipped.
  function automatic void start_due_check(input int bank);
    if (!ages_known || maybe_due(bank)) begin
      return;
    end
    for (int other = 0; other < 16; other++) begin
      if (other != bank && due_sure[other] && bank_open[other] && tag_read_mask[other] == 0 && tag_writes[other][0] + tag_writes[other][1] + tag_writes[other][2] == 0
          && cycle > last_act[other] + t_rcd + act_grace && cycle > due_from[other] + act_grace) begin
        violation($sformatf("first tag read of bank %0d, a bank not due, went ahead of the tag reads of bank %0d, due from cycle %0d and activated in cycle %0d",
                            bank, other, due_from[other], last_act[other]));
      end
    end
    due_start_checks++;
  endfunction

  // check a REF against its age, the drain, the order and the late bound
  function automatic void check_refresh(input int bank);
    string broken;
    bit quiet;
    int sure;
    int maybe;
    int refs_first;
    int bound;
    // log the drain's REFs for SRE
    if (drain_maybe) begin
      drain_ref_checks++;
      quiet = all_banks_closed() && read_due.size() == 0 && write_due.size() == 0;

      // a bank not late waits while an access is still on the pins
      if (drain_sure && ages_known && !maybe_late(bank) && !quiet) begin
        violation($sformatf("REF of bank %0d in a rate switch's drain, at age %0d to %0d not late, while an access still has its row open or data in flight",
                            bank, age_least[bank], age_most[bank]));
      end

      // A REF more than drain_end_slack cycles after the last access on the pins, with every row
      // closed, comes after every access has ended. An access that waits unseen for its ACT cannot
      // wait until a bank is late again.
      foreach (drain_ref_cycle[index]) begin
        if (drain_sure && drain_ref_bank[index] == bank && drain_ref_quiet[index] && drain_ref_cycle[index] > drain_quiet_from() + drain_end_slack) begin
          violation($sformatf("REF of bank %0d in a rate switch's drain, its second after every access has ended, the first in cycle %0d and the last access on the pins in cycle %0d",
                              bank, drain_ref_cycle[index], access_pins_last));
        end
      end
      drain_ref_cycle.push_back(cycle);
      drain_ref_bank.push_back(bank);
      drain_ref_order.push_back(refresh_order[bank]);
      drain_ref_early_ok.push_back(!drain_sure || !ages_known || maybe_late(bank));
      drain_ref_shared_least.push_back(shared_allowed_from(window_least()));
      drain_ref_shared_most.push_back(shared_allowed_from(window_most()));
      drain_ref_own.push_back(own_allowed_from(bank));
      drain_ref_age.push_back(ages_known ? age_least[bank] : -1);
      drain_ref_previous.push_back(last_ref[bank]);
      drain_ref_quiet.push_back(quiet);
    end

    if (!ages_known) begin
      return;
    end
    if (age_most[bank] < AGE_READY && !drain_maybe) begin
      violation($sformatf("REF of bank %0d at an age of %0d to %0d ticks, before it is ready at %0d", bank, age_least[bank], age_most[bank], AGE_READY));
    end
    if (age_most[bank] < least_ref_age) least_ref_age = age_most[bank];
    if (age_least[bank] > most_ref_age) most_ref_age = age_least[bank];
    if (due_sure[bank] && (cycle - due_from[bank]) * (dfi_frequency === 1'b1 ? 2 : 1) > longest_due_wait) begin
      longest_due_wait = (cycle - due_from[bank]) * (dfi_frequency === 1'b1 ? 2 : 1);
    end
    if (late_maybe[bank] && !exit_run && cycle - late_maybe_from[bank] > longest_late_ref) begin
      longest_late_ref = cycle - late_maybe_from[bank];
    end

    // the ready REF rule for a bank surely not late, outside a drain
    if (!maybe_late(bank) && !drain_maybe) begin
      ready_ref_checks++;
      broken = ready_rule_broken(bank);
      if (broken != "") begin
        violation($sformatf("REF of bank %0d, ready and not late (age %0d to %0d, %0d to %0d ticks after T_RFC), but %s", bank, age_least[bank],
                            age_most[bank], rfc_least[bank], rfc_most[bank], broken));
      end
    end

    // refreshed longest ago first
    order_checks++;
    for (int other = 0; other < 16; other++) begin
      if (other != bank && refresh_order[other] < refresh_order[bank] && refresh_can_go(other)) begin
        violation($sformatf("REF of bank %0d went ahead of the REF of bank %0d, refreshed longer ago and able to go (age %0d to %0d)",
                            bank, other, age_least[other], age_most[other]));
      end
    end

    // Bound of a surely late bank, from the cycle it was late, closed and past its spacing and T_XS,
    // with no drain and a settled T_FAW since it may have been. Each REF that went since then counts.
    if (late_sure[bank]) begin
      sure = late_start(bank, late_from[bank]);
      maybe = late_start(bank, late_maybe_from[bank]);
      if (window_off_cycle < maybe && drain_cycle < maybe) begin
        refs_first = 0;
        foreach (ref_log_cycle[index]) begin
          if (ref_log_cycle[index] >= maybe) refs_first++;
        end
        bound = t_faw + ref_gap_least() + 4 + refs_first * (t_faw + ref_gap_least() + 4) + ref_bound_slack;
        late_ref_checks++;
        if (cycle - sure > longest_late_wait) longest_late_wait = cycle - sure;
        if (cycle - sure > bound) begin
          violation($sformatf("REF of late bank %0d %0d cycles after cycle %0d, from which it was late, closed and past its spacing and T_XS, at most %0d (T_FAW %0d, T_RRD %0d, %0d REF first)",
                              bank, cycle - sure, sure, bound, t_faw, t_rrd, refs_first));
        end
      end
    end
  endfunction

  // A REF sets the bank's age to 0. A tick that may fall after it still counts in the most age.
  function automatic void note_refresh(input int bank);
    int open_ticks;
    int open_after_rfc;
    open_ticks = 0;
    open_after_rfc = 0;
    foreach (tick_seen[index]) begin
      if (tick_seen[index]) open_ticks++;
      if (tick_seen[index] && tick_late[index] >= cycle + t_rfc) open_after_rfc++;
    end
    age_least[bank] = 0;
    age_most[bank] = open_ticks;
    age_from[bank] = cycle;
    rfc_least[bank] = 0;
    rfc_most[bank] = open_after_rfc;
    rfc_end[bank] = cycle + t_rfc;
    clear_refresh_state(bank);
    refresh_order[bank] = refresh_serial;
    refresh_serial++;
    window_from[bank] = cycle;
    ref_log_cycle.push_back(cycle);
    while (ref_log_cycle.size() > 40) begin
      void'(ref_log_cycle.pop_front());
    end
  endfunction

  // a bank that may be due now or after the next tick
  function automatic bit due_within_tick(input int bank);
    return ages_known && age_most[bank] >= AGE_READY - 1 && rfc_most[bank] >= RFC_TICKS_DUE - 1;
  endfunction

  // follow the rate asked and the drain
  function automatic void ask_rate(input bit rate_lo);
    if (rate_lo != rate_lo_asked) begin
      rate_asked_ns = now_ns();
    end
    rate_lo_asked = rate_lo;
  endfunction

  function automatic void follow_drain(input bit cke, input bit frequency);
    bit was_maybe;
    bit was_sure;
    was_maybe = drain_maybe;
    was_sure = drain_sure;
    drain_maybe = cke && clear_ended && frequency != rate_lo_asked;
    drain_sure = drain_maybe && now_ns() >= rate_asked_ns + 200.0 && now_ns() >= clear_end_ns + 200.0;
    if (drain_maybe) begin
      drain_cycle = cycle;
    end

    // start the drain's record of REFs
    if (drain_maybe && !was_maybe) begin
      drain_from = cycle;
      drain_refresh_off = 0;
      drain_ref_cycle.delete();
      drain_ref_bank.delete();
      drain_ref_order.delete();
      drain_ref_early_ok.delete();
      drain_ref_shared_least.delete();
      drain_ref_shared_most.delete();
      drain_ref_own.delete();
      drain_ref_age.delete();
      drain_ref_previous.delete();
      drain_ref_quiet.delete();
      drain_sure_from = NEVER;
      drain_seen = 0;
    end
    if (drain_sure && !was_sure) begin
      drain_sure_from = cycle;
    end
    if (drain_sure && !drain_seen) begin
      drain_seen = 1;
      drain_seen_from = cycle;
    end
    if (!drain_maybe) begin
      drain_seen = 0;
    end
    if (trace && drain_maybe != was_maybe) begin
      $display("[%0.3f ns] dfi: cycle %0d drain %s", now_ns(), cycle, drain_maybe ? "may have started" : "ended");
    end
    if (trace && drain_sure && !was_sure) begin
      $display("[%0.3f ns] dfi: cycle %0d drain surely started", now_ns(), cycle);
    end
    if (drain_maybe && !refresh_en) begin
      drain_refresh_off = 1;
    end
  endfunction

  // The drain surely runs and no access is on the pins from this cycle. Before the drain has
  // surely started that is not yet known.
  function automatic int drain_quiet_from();
    if (!drain_sure) begin
      return cycle;
    end
    return (access_pins_last > drain_sure_from) ? access_pins_last : drain_sure_from;
  endfunction

  // At SRE, judge the drain's REFs. Its last 16 must be the sweep: every bank once, after every
  // access has ended, each in the first cycle that T_RRD, the REF gap, the window and the spacing of
  // a bank still to be swept allow, the bank refreshed longest ago first of those whose spacing
  // allows. Any REF before the sweep, once the drain has surely started, is of a bank that may be
  // late. SRE follows once every bank is past T_RFC and T_RP.
  function automatic void check_drain_end();
    int count;
    int first;
    int bank;
    int limit;
    int settled;
    int last_late;
    int quiet_from;
    int earliest;
    int allowed;
    int latest [int];
    bit [15:0] swept;
    if (!refresh_en || drain_refresh_off) begin
      return;
    end
    drain_entry_checks++;
    for (int other = 0; other < 16; other++) begin
      require_gap(RULE_RFC, cycle - last_ref[other], t_rfc, $sformatf("REF of bank %0d to SRE", other));
    end
    count = drain_ref_cycle.size();
    if (count < 16) begin
      violation($sformatf("SRE after %0d REF in the rate switch's drain, which may have started in cycle %0d, so no sweep of all 16 banks",
                          count, drain_from));
      return;
    end
    first = count - 16;

    // REFs before the sweep
    last_late = NEVER;
    for (int index = 0; index < first; index++) begin
      if (!drain_ref_early_ok[index]) begin
        violation($sformatf("REF of bank %0d in cycle %0d of a rate switch's drain, at age %0d not late, before the sweep that ends the drain in cycle %0d",
                            drain_ref_bank[index], drain_ref_cycle[index], drain_ref_age[index], drain_ref_cycle[first]));
      end
      last_late = drain_ref_cycle[index];
    end
    sweep_late_refs += first;

    // Sweep order and timing. A bank's own spacing does not change between the sweep's REFs, so each
    // REF goes in the first cycle that T_RRD, the REF gap and the window allow and that some bank
    // still to be swept may take, and no bank refreshed longer ago may take it. The REF gap keeps
    // two REFs 2 cycles apart at T_RRD 1.
    swept = 0;
    for (int index = first; index < count; index++) begin
      bank = drain_ref_bank[index];
      drain_order_checks++;
      if (swept[bank]) begin
        violation($sformatf("sweep of a rate switch's drain: bank %0d has two of the last 16 REF before SRE, the second in cycle %0d",
                            bank, drain_ref_cycle[index]));
      end
      swept[bank] = 1;
      earliest = drain_ref_shared_least[index];
      if (drain_ref_own[index] > earliest) earliest = drain_ref_own[index];
      if (drain_ref_cycle[index] < earliest) begin
        violation($sformatf("sweep of a rate switch's drain: REF of bank %0d in cycle %0d, before T_RRD, the REF gap, the window and its own spacing allowed it in cycle %0d",
                            bank, drain_ref_cycle[index], earliest));
      end
      latest[index] = 1000000000;
      for (int later = index; later < count; later++) begin
        allowed = drain_ref_shared_most[index];
        if (drain_ref_own[later] > allowed) allowed = drain_ref_own[later];
        if (allowed < latest[index]) latest[index] = allowed;
        if (later > index && drain_ref_order[later] < drain_ref_order[index] && drain_ref_own[later] <= drain_ref_cycle[index]) begin
          violation($sformatf("sweep of a rate switch's drain: REF of bank %0d in cycle %0d went ahead of that of bank %0d, refreshed longer ago and past its own spacing from cycle %0d",
                              bank, drain_ref_cycle[index], drain_ref_bank[later], drain_ref_own[later]));
        end
      end
      if (index > first && drain_ref_cycle[index] > latest[index]) begin
        violation($sformatf("sweep of a rate switch's drain: REF of bank %0d in cycle %0d, though T_RRD, the REF gap, the window and the spacing of a bank still to be swept allowed a REF from cycle %0d",
                            bank, drain_ref_cycle[index], latest[index]));
      end
      if (index > first && drain_ref_previous[index] >= drain_from && drain_ref_cycle[index] == drain_ref_previous[index] + t_rfc
          && drain_ref_cycle[index] > drain_ref_cycle[index - 1] + ref_gap_least()) begin
        sweep_rfc_waits++;
      end
    end

    // sweep start against the end of every access
    if (drain_ref_cycle[first] <= access_pins_last) begin
      violation($sformatf("sweep of a rate switch's drain: first REF (bank %0d) in cycle %0d, not after the last PRE or data burst of an access in cycle %0d",
                          drain_ref_bank[first], drain_ref_cycle[first], access_pins_last));
    end
    quiet_from = (drain_sure_from == NEVER) ? cycle : (access_pins_last > drain_sure_from) ? access_pins_last : drain_sure_from;
    limit = quiet_from + drain_end_slack;
    if (latest[first] > limit) limit = latest[first];
    if (drain_ref_cycle[first] > limit) begin
      violation($sformatf("sweep of a rate switch's drain: first REF (bank %0d) in cycle %0d, %0d cycles after the last PRE or data burst of an access or the drain's sure start, at most %0d (drain_end_slack) or until T_RRD, the window and its spacing allow it in cycle %0d",
                          drain_ref_bank[first], drain_ref_cycle[first], drain_ref_cycle[first] - quiet_from, drain_end_slack,
                          latest[first]));
    end
    if (drain_ref_cycle[first] - quiet_from > sweep_longest_start && latest[first] <= quiet_from) begin
      sweep_longest_start = drain_ref_cycle[first] - quiet_from;
    end
    if (last_late != NEVER && drain_ref_cycle[first] - last_late < sweep_closest_late) begin
      sweep_closest_late = drain_ref_cycle[first] - last_late;
    end

    // SRE once every bank is past T_RFC and T_RP
    settled = NEVER;
    for (int other = 0; other < 16; other++) begin
      if (last_ref[other] + t_rfc > settled) settled = last_ref[other] + t_rfc;
      if (last_pre[other] + t_rp > settled) settled = last_pre[other] + t_rp;
    end
    if (cycle > settled + sre_slack) begin
      violation($sformatf("SRE in cycle %0d, %0d cycles after every bank was past T_RFC and T_RP in cycle %0d, at most %0d (sre_slack)",
                          cycle, cycle - settled, settled, sre_slack));
    end
    if (cycle - settled > sweep_longest_sre) sweep_longest_sre = cycle - settled;
    if (cycle - drain_ref_cycle[first] > sweep_longest_span) sweep_longest_span = cycle - drain_ref_cycle[first];
    sweeps++;
    if (trace) begin
      $display("[%0.3f ns] dfi: cycle %0d SRE, %0d late REF before the sweep, last in cycle %0d, last access on the pins in cycle %0d, sweep cycles %0d to %0d",
               now_ns(), cycle, first, last_late, access_pins_last, drain_ref_cycle[first], drain_ref_cycle[count - 1]);
    end
  endfunction

  // After a cke rise and until the first ACT, a late bank waits only for T_XS, T_RRD, the REF gap
  // and the window. A bank late for act_grace cycles or less may still be on its way to the pins.
  function automatic void check_exit_run(input bit command_now);
    int waiting;
    int least;
    int previous;
    if (!exit_run || !refresh_en || now_ns() < t_faw_settled_ns) begin
      return;
    end

    // judge the cycle as it stood before any command in it
    previous = (command_now && last_row_activate == cycle) ? earlier_row_activate : last_row_activate;
    if (cycle - exit_cycle < t_xs || cycle - previous < ref_gap_least()) begin
      return;
    end
    least = t_faw;
    if (least != 0 && window_history.size() == 4 && !command_now && cycle - window_history[0] < least) begin
      return;
    end
    exit_run_checks++;
    if (command_now) begin
      return;
    end
    waiting = -1;
    for (int bank = 0; bank < 16; bank++) begin
      if (late_sure[bank] && cycle > late_from[bank] + act_grace && spacing_allows(bank, cycle)) begin
        waiting = bank;
      end
    end
    exit_run_checks++;
    if (waiting >= 0) begin
      violation($sformatf("no REF in cycle %0d, %0d cycles after SRX with no ACT yet, though bank %0d is late from cycle %0d and T_XS, T_RRD, the REF gap and the window allow one",
                          cycle, cycle - exit_cycle, waiting, late_from[waiting]));
    end
  endfunction

  function automatic bit selected_clock_edge(input bit frequency);
    real now;
    longint now_ps;
    now = now_ns();
    now_ps = longint'(now * 1000.0);
    if (frequency) begin
      return ((now_ps - lo_offset_ps) % lo_period_ps) == 0;
    end
    return ((now_ps - hi_offset_ps) % hi_period_ps) == 0;
  endfunction

  // measurement window for the read-hit rate
  function automatic void window_start();
    window_on = 1;
    window_cycles = 0;
    window_data_reads = 0;
  endfunction

  function automatic void window_stop();
    window_on = 0;
  endfunction

  // tag clear coverage since the last controller reset
  function automatic bit clear_covered(input int first_row, input int rows);
    for (int index = 0; index < rows; index++) begin
      logic [13:0] row;
      row = 14'((first_row + index) % 16384);
      if (!cleared_rows_of_bank.exists(row) || cleared_rows_of_bank[row] != 16'hffff) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit all_banks_closed();
    for (int bank = 0; bank < 16; bank++) begin
      if (bank_open[bank]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // check forced outputs while rst_ctl_n is low
  function automatic void check_reset_outputs();
    if (dfi_wrdata_en_p0 !== 1'b0 || dfi_wrdata_en_p1 !== 1'b0 || dfi_rddata_en_p0 !== 1'b0 || dfi_rddata_en_p1 !== 1'b0) begin
      violation("data enables not 0 while rst_ctl_n is low");
    end
    if (dfi_init_start !== 1'b0 || dfi_cke_p0 !== 1'b0 || dfi_cke_p1 !== 1'b0) begin
      violation("dfi_init_start or cke not 0 while rst_ctl_n is low");
    end
    if (dfi_cs_n_p0 !== 1'b1 || dfi_cs_n_p1 !== 1'b1) begin
      violation("cs_n not 1 while rst_ctl_n is low");
    end
  endfunction

  always @(negedge rst_ctl_n) begin
    #0.001;
    if (rst_ctl_n === 1'b0) begin
      check_reset_outputs();
    end
  end

  always @(posedge rst_ctl_n) begin
    checking = 1;
  end

  // outputs change only at rising edges of the PHY clock that dfi_frequency selects
  always @(dfi_cs_n_p0 or dfi_cs_n_p1 or dfi_ras_n_p0 or dfi_ras_n_p1 or dfi_cas_n_p0 or dfi_cas_n_p1
           or dfi_we_n_p0 or dfi_we_n_p1 or dfi_cke_p0 or dfi_cke_p1 or dfi_bank_p0 or dfi_bank_p1
           or dfi_address_p0 or dfi_address_p1 or dfi_wrdata_en_p0 or dfi_wrdata_en_p1
           or dfi_rddata_en_p0 or dfi_rddata_en_p1 or dfi_init_start or dfi_frequency) begin
    if (checking && rst_ctl_n === 1'b1 && !selected_clock_edge(dfi_frequency === 1'b1)) begin
      violation("a DFI output changed away from a rising edge of the PHY clock that dfi_frequency selects");
    end
  end

  // answer the initialisation handshake as the PHY
  function automatic void phy_handshake(input bit cke);
    bit start;
    start = (dfi_init_start === 1'b1);
    if (start && !start_prev) begin
      if (dfi_init_complete) begin
        violation("dfi_init_start rose while dfi_init_complete was still 1");
      end
      if (cke) begin
        violation("dfi_init_start rose while cke is 1");
      end
      if (init_after_reset && dfi_frequency !== 1'b0) begin
        violation("initialisation after a controller reset not at 850 MHz");
      end
      handshake_frequency = (dfi_frequency === 1'b1);
      complete_countdown = complete_least + random_below(complete_spread) + init_hold_cycles;
    end
    if (start && start_prev && (dfi_frequency === 1'b1) != handshake_frequency) begin
      violation("dfi_frequency changed during the initialisation handshake");
    end
    if (!start && start_prev && !dfi_init_complete && rst_ctl_n === 1'b1) begin
      violation("dfi_init_start fell before dfi_init_complete rose");
    end
    if (start && !dfi_init_complete) begin
      complete_countdown--;
      if (complete_countdown <= 0) begin
        dfi_init_complete = 1'b1;
        release_countdown = 1 + random_below(6);
      end
    end
    if (!start && dfi_init_complete) begin
      release_countdown--;
      if (release_countdown <= 0) begin
        dfi_init_complete = 1'b0;
        handshake_done = 1;
        handshakes++;
        if (init_after_reset) begin
          initialise_dram();
          init_after_reset = 0;
        end
      end
    end
    start_prev = start;
  endfunction

  // check the shape and tag update of an access when its row closes
  function automatic void close_access(input int bank);
    logic [511:0] new_tags [3];
    logic [47:0] old_entry;
    logic [47:0] new_entry;
    int tag_write_total;
    int way;
    int victim;
    int oldest;
    bit dirty_victim;
    logic [4:0] aged;

    accesses++;
    tag_write_total = tag_writes[bank][0] + tag_writes[bank][1] + tag_writes[bank][2];
    for (int burst = 0; burst < 3; burst++) begin
      new_tags[burst] = burst_at({4'(bank), open_row[bank], 5'(burst)});
    end

    // tag clear
    if (tag_read_mask[bank] == 0) begin
      if (data_reads[bank] != 0 || data_writes[bank] != 0) begin
        violation($sformatf("bank %0d access without tag reads used data columns", bank));
      end
      if (tag_writes[bank][0] != 1 || tag_writes[bank][1] != 1 || tag_writes[bank][2] != 1) begin
        violation($sformatf("bank %0d tag clear did not write each tag burst once", bank));
      end
      for (way = 0; way < 29; way++) begin
        new_entry = entry_of(new_tags, way);
        if (new_entry[47:24] != 0) begin
          violation($sformatf("bank %0d row %0d tag clear left way %0d not invalid, clean and of age 0", bank, open_row[bank], way));
        end
      end
      if ((int'(open_row[bank]) - clear_first_row + 16384) % 16384 >= clear_row_count) begin
        violation($sformatf("tag clear of bank %0d row %0d, outside rows %0d to %0d", bank, open_row[bank], clear_first_row,
                            clear_first_row + clear_row_count - 1));
      end
      if (!cleared_rows_of_bank.exists(open_row[bank])) begin
        cleared_rows_of_bank[open_row[bank]] = '0;
      end
      if (cleared_rows_of_bank[open_row[bank]][bank]) begin
        violation($sformatf("tag clear of bank %0d row %0d twice after one controller reset", bank, open_row[bank]));
      end
      cleared_rows_of_bank[open_row[bank]][bank] = 1'b1;
      clear_accesses++;
      clear_since_reset++;
      if (clear_since_reset == 16 * clear_row_count) begin
        clear_ended = 1;
        clear_end_ns = now_ns();
      end
      return;
    end
    if (tag_read_mask[bank] != 7) begin
      violation($sformatf("bank %0d access read only some of its tag bursts", bank));
    end
    if (data_reads[bank] > 1 || data_writes[bank] > 1) begin
      violation($sformatf("bank %0d access with more than one data read or write", bank));
    end

    // read hit, read miss or fill hit
    if (tag_write_total == 0) begin
      if (data_writes[bank] != 0) begin
        violation($sformatf("bank %0d data write without a tag write", bank));
      end
      old_entry = entry_of(old_tags[bank], data_read_col[bank] - 3);
      if (data_reads[bank] == 1 && !old_entry[24]) begin
        violation($sformatf("bank %0d read hit on invalid way %0d", bank, data_read_col[bank] - 3));
      end
      return;
    end

    // write hit
    if (tag_write_total == 1) begin
      way = data_write_col[bank] - 3;
      if (data_writes[bank] != 1 || data_reads[bank] != 0) begin
        violation($sformatf("bank %0d write hit shape: %0d data writes, %0d data reads", bank, data_writes[bank], data_reads[bank]));
      end
      if (tag_writes[bank][way / 10] != 1) begin
        violation($sformatf("bank %0d write hit on way %0d wrote another tag burst", bank, way));
      end
      if (tag_write_mask[bank][way / 10] !== entry_mask(way)) begin
        violation($sformatf("bank %0d write hit tag mask %h does not enable exactly way %0d", bank, tag_write_mask[bank][way / 10], way));
      end
      for (int other = 0; other < 29; other++) begin
        old_entry = entry_of(old_tags[bank], other);
        new_entry = entry_of(new_tags, other);
        if (other == way) begin
          if (!old_entry[24]) begin
            violation($sformatf("bank %0d write hit on invalid way %0d", bank, way));
          end
          old_entry[25] = 1'b1;
        end
        if (new_entry != old_entry) begin
          violation($sformatf("bank %0d write hit left way %0d as %h, expected %h", bank, other, new_entry, old_entry));
        end
      end
      return;
    end

    // allocation
    if (tag_write_total != 3 || tag_writes[bank][0] != 1 || tag_writes[bank][1] != 1 || data_writes[bank] != 1) begin
      violation($sformatf("bank %0d allocation shape: tag writes %0d %0d %0d, data writes %0d", bank,
                          tag_writes[bank][0], tag_writes[bank][1], tag_writes[bank][2], data_writes[bank]));
    end
    victim = -1;
    for (way = 0; way < 29; way++) begin
      old_entry = entry_of(old_tags[bank], way);
      if (!old_entry[24] && victim < 0) begin
        victim = way;
      end
    end
    if (victim < 0) begin
      victim = 0;
      oldest = -1;
      for (way = 0; way < 29; way++) begin
        old_entry = entry_of(old_tags[bank], way);
        if (int'(old_entry[30:26]) > oldest) begin
          oldest = int'(old_entry[30:26]);
          victim = way;
        end
      end
    end
    if (data_write_col[bank] - 3 != victim) begin
      violation($sformatf("bank %0d row %0d allocation wrote way %0d, the victim is way %0d", bank, open_row[bank], data_write_col[bank] - 3, victim));
    end
    old_entry = entry_of(old_tags[bank], victim);
    dirty_victim = old_entry[24] && old_entry[25];
    if (dirty_victim != (data_reads[bank] == 1)) begin
      violation($sformatf("bank %0d allocation victim way %0d dirty %0b but %0d data reads", bank, victim, dirty_victim, data_reads[bank]));
    end
    if (data_reads[bank] == 1 && data_read_col[bank] != data_write_col[bank]) begin
      violation($sformatf("bank %0d allocation read column %0d but wrote column %0d", bank, data_read_col[bank], data_write_col[bank]));
    end
    if (tag_write_mask[bank][victim / 10][6 * (victim % 10) +: 6] !== 6'b0) begin
      violation($sformatf("bank %0d allocation did not enable all six bytes of the new way %0d", bank, victim));
    end
    for (way = 0; way < 29; way++) begin
      old_entry = entry_of(old_tags[bank], way);
      new_entry = entry_of(new_tags, way);
      if (way == victim) begin
        if (new_entry[24] !== 1'b1 || new_entry[30:26] !== 5'd0 || new_entry[47:31] !== 17'd0) begin
          violation($sformatf("bank %0d new way %0d entry %h not valid, age 0", bank, way, new_entry));
        end
      end else if (old_entry[24]) begin
        aged = (old_entry[30:26] >= 5'd28) ? 5'd28 : old_entry[30:26] + 5'd1;
        if (new_entry[25:0] !== old_entry[25:0] || new_entry[30:26] !== aged || new_entry[31] !== 1'b0
            || (new_entry[47:32] !== old_entry[47:32] && new_entry[47:32] !== 16'd0)) begin
          violation($sformatf("bank %0d aged way %0d entry %h, was %h", bank, way, new_entry, old_entry));
        end
      end else if (new_entry !== old_entry) begin
        violation($sformatf("bank %0d invalid way %0d changed from %h to %h", bank, way, old_entry, new_entry));
      end
    end
  endfunction

  // take write data due in this cycle
  function automatic void land_write();
    logic [22:0] key;
    logic [63:0] mask;
    logic [511:0] burst;
    int bank;
    int col;
    key = write_key.pop_front();
    void'(write_due.pop_front());
    bank = int'(key[22:19]);
    col = int'(key[4:0]);
    mask = dfi_wrdata_mask;
    if ($isunknown(mask)) begin
      violation("write mask unknown");
    end
    if ((col == 0 || col == 1) && mask[63:60] !== 4'hf) begin
      violation($sformatf("tag burst %0d write enables bytes 60 to 63", col));
    end
    if (col == 2 && mask[63:54] !== 10'h3ff) begin
      violation("tag burst 2 write enables bytes 54 to 63");
    end
    if (col >= 3 && mask !== 64'd0) begin
      violation($sformatf("data write to column %0d with mask %h", col, mask));
    end
    burst = burst_at(key);
    for (int i = 0; i < 64; i++) begin
      if (!mask[i]) begin
        if ($isunknown(dfi_wrdata[8*i +: 8])) begin
          violation($sformatf("write data byte %0d unknown", i));
        end
        burst[8*i +: 8] = dfi_wrdata[8*i +: 8];
      end
    end
    memory[key] = burst;
    if (col < 3) begin
      tag_write_mask[bank][col] = mask;
    end
  endfunction

  // phase 0 command
  function automatic void column_command(input bit is_write);
    int bank;
    int col;
    int last_return;
    int latency;
    logic [22:0] key;
    bank = int'(dfi_bank_p0);
    col = int'(dfi_address_p0[4:0]);
    if (dfi_address_p0[13:5] != 0) begin
      violation("column command address bits 13:5 not 0");
    end
    if (!bank_open[bank]) begin
      violation($sformatf("%s to closed bank %0d", is_write ? "WR" : "RD", bank));
    end
    require_gap(RULE_RCD, cycle - last_act[bank], t_rcd, $sformatf("ACT to column command of bank %0d", bank));
    require_gap(RULE_XS, cycle - exit_cycle, t_xs, "cke rise to column command");
    key = {4'(bank), open_row[bank], 5'(col)};
    if (!is_write) begin
      require_gap(RULE_WTR, cycle - last_wr, t_wrlat + 1 + t_wtr, "WR to RD");
      read_due.push_back(cycle + t_rdlat);
      read_burst_queue.push_back(burst_at(key));
      last_rd = cycle;
      last_rd_bank[bank] = cycle;
      note_column(bank, col < 3 && tag_read_mask[bank] == 0);
      if (col < 3) begin
        tag_read_mask[bank] |= (1 << col);
        tag_read_cycle[bank][col] = cycle;
        old_tags[bank][col] = burst_at(key);
        if (tag_read_mask[bank] == 7) begin
          access_landing[bank] = cycle + t_rdlat;
        end
      end else begin
        if (tag_read_mask[bank] != 7) begin
          violation($sformatf("data read of bank %0d column %0d before the access's three tag reads", bank, col));
        end
        last_return = tag_read_cycle[bank][0];
        if (tag_read_cycle[bank][1] > last_return) last_return = tag_read_cycle[bank][1];
        if (tag_read_cycle[bank][2] > last_return) last_return = tag_read_cycle[bank][2];
        last_return += t_rdlat;
        latency = cycle - last_return;
        if (latency > tag_to_data_max) tag_to_data_max = latency;
        if (latency < tag_to_data_min) tag_to_data_min = latency;
        if (latency != 4) begin
          violation($sformatf("tag to data: data read of bank %0d is %0d cycles after its last tag burst, not 4", bank, latency));
        end
        data_reads[bank]++;
        data_read_col[bank] = col;
        data_read_count++;
        if (window_on) window_data_reads++;
      end
    end else begin
      require_gap(RULE_RTW, cycle - last_rd, t_rtw, "RD to WR");
      write_due.push_back(cycle + t_wrlat);
      write_key.push_back(key);
      last_wr = cycle;
      last_wr_bank[bank] = cycle;
      note_column(bank, 0);
      if (write_wait_check) begin
        note_write(bank);
      end
      if (col < 3) begin
        tag_writes[bank][col]++;
      end else begin
        if (tag_read_mask[bank] != 7) begin
          violation($sformatf("data write of bank %0d before the access's three tag reads", bank));
        end
        last_return = tag_read_cycle[bank][0];
        if (tag_read_cycle[bank][1] > last_return) last_return = tag_read_cycle[bank][1];
        if (tag_read_cycle[bank][2] > last_return) last_return = tag_read_cycle[bank][2];
        if (cycle <= last_return + t_rdlat) begin
          violation($sformatf("data write of bank %0d before its tags returned", bank));
        end
        data_writes[bank]++;
        data_write_col[bank] = col;
      end
    end
  endfunction

  // The read-hit pipeline closes the row at the later of T_RTP after the data read and T_RAS after
  // the ACT. Only other row commands, which take the single phase 1 slot first, may delay the PRE.
  function automatic void check_read_hit_precharge(input int bank);
    int due;
    if (data_reads[bank] == 0 || data_writes[bank] != 0 || tag_writes[bank][0] + tag_writes[bank][1] + tag_writes[bank][2] != 0) begin
      return;
    end
    due = last_act[bank] + t_ras;
    if (last_rd_bank[bank] + t_rtp > due) begin
      due = last_rd_bank[bank] + t_rtp;
    end
    while (due < cycle && row_slot_taken.exists(due)) begin
      due++;
    end
    if (cycle > due) begin
      violation($sformatf("read hit of bank %0d: PRE %0d cycles after the data read, due after %0d (T_RTP %0d, T_RAS %0d from the ACT)",
                          bank, cycle - last_rd_bank[bank], due - last_rd_bank[bank], t_rtp, t_ras));
    end
    read_hit_precharges++;
  endfunction

  // phase 1 command
  function automatic void row_command(input bit cke);
    int bank;
    bank = int'(dfi_bank_p1);
    case ({dfi_ras_n_p1, dfi_cas_n_p1, dfi_we_n_p1})
      3'b011: begin
        if (!cke || !cke_prev) violation("ACT without cke");
        if (bank_open[bank]) violation($sformatf("ACT to open bank %0d", bank));
        require_gap(RULE_RC, cycle - last_act[bank], t_rc, $sformatf("ACT to ACT of bank %0d", bank));
        require_gap(RULE_RRD, cycle - last_row_activate, t_rrd, "ACT or REF to ACT");
        require_gap(RULE_RP, cycle - last_pre[bank], t_rp, $sformatf("PRE to ACT of bank %0d", bank));
        require_gap(RULE_RFC, cycle - last_ref[bank], t_rfc, $sformatf("REF to ACT of bank %0d", bank));
        require_gap(RULE_XS, cycle - exit_cycle, t_xs, "cke rise to ACT");
        bank_open[bank] = 1;
        open_row[bank] = dfi_address_p1;
        count_in_window($sformatf("ACT of bank %0d", bank));
        check_activate(bank);
        bank_access[bank] = -1;
        last_act[bank] = cycle;
        earlier_row_activate = last_row_activate;
        last_row_activate = cycle;
        last_act_any = cycle;
        tag_read_mask[bank] = 0;
        data_reads[bank] = 0;
        data_writes[bank] = 0;
        for (int burst = 0; burst < 3; burst++) begin
          tag_writes[bank][burst] = 0;
          tag_write_mask[bank][burst] = '1;
        end
      end
      3'b010: begin
        if (!cke || !cke_prev) violation("PRE without cke");
        if (dfi_address_p1 != 0) violation("PRE address not 0");
        require_gap(RULE_XS, cycle - exit_cycle, t_xs, "cke rise to PRE");
        if (bank_open[bank]) begin
          require_gap(RULE_RAS, cycle - last_act[bank], t_ras, $sformatf("ACT to PRE of bank %0d", bank));
          require_gap(RULE_RTP, cycle - last_rd_bank[bank], t_rtp, $sformatf("RD to PRE of bank %0d", bank));
          require_gap(RULE_WR, cycle - last_wr_bank[bank], t_wrlat + 1 + t_wr, $sformatf("WR to PRE of bank %0d", bank));
          check_read_hit_precharge(bank);
          access_pins_last = cycle;
          close_access(bank);
          close_for_write_wait(bank);
          bank_open[bank] = 0;
          last_pre[bank] = cycle;
        end else begin
          closed_bank_precharges++;
        end
      end
      3'b001: begin
        if (cke && cke_prev) begin
          if (dfi_address_p1 != 0) violation("REF address not 0");
          if (bank_open[bank]) violation($sformatf("REF to open bank %0d", bank));
          if (!refresh_en) violation("REF while CONTROL.REFRESH_EN is 0");
          require_gap(RULE_RP, cycle - last_pre[bank], t_rp, $sformatf("PRE to REF of bank %0d", bank));
          require_gap(RULE_RRD, cycle - last_row_activate, t_rrd, "ACT or REF to REF");
          if (cycle - last_row_activate < 2) begin
            violation($sformatf("REF of bank %0d in the cycle right after the ACT or REF of cycle %0d (T_RRD %0d)", bank, last_row_activate, t_rrd));
          end
          ref_gap_checks++;
          require_gap(RULE_XS, cycle - exit_cycle, t_xs, "cke rise to REF");
          check_refresh(bank);
          count_in_window($sformatf("REF of bank %0d", bank));
          note_refresh(bank);
          last_ref[bank] = cycle;
          earlier_row_activate = last_row_activate;
          last_row_activate = cycle;
          if (now_ns() - last_refresh_ns[bank] > longest_refresh_gap_ns) begin
            longest_refresh_gap_ns = now_ns() - last_refresh_ns[bank];
            longest_refresh_gap_bank = bank;
          end
          last_refresh_ns[bank] = now_ns();
          refresh_count++;
          refresh_times.push_back(now_ns());
          refresh_banks.push_back(bank);
          refresh_cycles.push_back(cycle);
        end else if (!cke && cke_prev) begin
          if (dfi_bank_p1 != 0 || dfi_address_p1 != 0) violation("SRE bank or address not 0");
          for (int other = 0; other < 16; other++) begin
            if (bank_open[other]) violation($sformatf("SRE with bank %0d open", other));
            require_gap(RULE_RP, cycle - last_pre[other], t_rp, $sformatf("PRE of bank %0d to SRE", other));
          end
          if (write_due.size() != 0 || read_due.size() != 0) violation("SRE with data in flight");
          check_drain_end();
          handshake_done = 0;
          forget_ages();
          in_self_refresh = 1;
          self_refresh_entries++;
        end else begin
          violation("REF or SRE encoding while cke was already 0 or rising");
        end
      end
      default: violation($sformatf("phase 1 carries a command that is not ACT, PRE, REF or SRE (ras cas we %b%b%b)", dfi_ras_n_p1, dfi_cas_n_p1, dfi_we_n_p1));
    endcase
  endfunction

  // one controller cycle, at the falling edge of the selected PHY clock
  function automatic void step();
    bit cke;
    bit frequency;
    bit read_now;
    bit write_now;

    cycle++;
    if (window_on) window_cycles++;

    // return read data due in this cycle
    dfi_rddata_valid = 2'b00;
    dfi_rddata = {16{32'(cycle) ^ 32'hA5A5_0F0F}};
    if (read_due.size() != 0 && read_due[0] == cycle) begin
      dfi_rddata = read_burst_queue.pop_front();
      void'(read_due.pop_front());
      dfi_rddata_valid = 2'b11;
      access_pins_last = cycle;
    end

    // hold everything while the controller is in reset
    if (rst_ctl_n !== 1'b1) begin
      check_reset_outputs();
      phy_handshake(0);
      read_due.delete();
      read_burst_queue.delete();
      write_due.delete();
      write_key.delete();
      dfi_rddata_valid = 2'b00;
      init_after_reset = 1;
      handshake_done = 0;
      cke_prev = 0;
      in_self_refresh = 0;
      cleared_rows_of_bank.delete();
      row_slot_taken.delete();
      window_history.delete();
      forget_ages();
      clear_since_reset = 0;
      clear_ended = clear_row_count == 0;
      clear_end_ns = now_ns();
      forget_writes();
      return;
    end
    if (!checking) begin
      return;
    end

    // reject unknown control outputs
    if ($isunknown({dfi_cs_n_p0, dfi_cs_n_p1, dfi_ras_n_p0, dfi_ras_n_p1, dfi_cas_n_p0, dfi_cas_n_p1, dfi_we_n_p0, dfi_we_n_p1,
                    dfi_cke_p0, dfi_cke_p1, dfi_wrdata_en_p0, dfi_wrdata_en_p1, dfi_rddata_en_p0, dfi_rddata_en_p1,
                    dfi_init_start, dfi_frequency, dfi_bank_p0, dfi_bank_p1, dfi_address_p0, dfi_address_p1})) begin
      violation("unknown value on a DFI command or control output");
    end
    if (dfi_cke_p0 !== dfi_cke_p1) begin
      violation("dfi_cke_p0 differs from dfi_cke_p1");
    end
    cke = dfi_cke_p0;
    frequency = dfi_frequency;

    // frequency moves only while cke is 0 and between handshakes
    if (frequency != frequency_prev && (cke || cke_prev)) begin
      violation("dfi_frequency changed while cke is 1");
    end
    if (frequency != frequency_prev && dfi_init_start) begin
      violation("dfi_frequency changed while dfi_init_start is 1");
    end
    frequency_prev = frequency;
    phy_handshake(cke);

    // cke low allows only deselects
    if ((!cke || !cke_prev) && !dfi_cs_n_p0) begin
      violation("column command while cke is 0 or rising");
    end
    if (!cke_prev && !dfi_cs_n_p1) begin
      violation("row command while cke is 0 or rising");
    end
    if (cke && !cke_prev) begin
      if (!handshake_done || dfi_init_start || dfi_init_complete) begin
        violation("cke rose without a finished initialisation handshake");
      end
      if (frequency != handshake_frequency) begin
        violation("cke rose at a frequency other than the handshake's");
      end
      exit_cycle = cycle;
      exit_refresh_index = refresh_count;
      restart_refresh_windows();
      restart_ages();
      if (in_self_refresh) self_refresh_exits++;
      in_self_refresh = 0;
    end

    // refresh count, and the cycles in which the window or the REF bound does not apply
    if (cke && cke_prev) begin
      advance_ticks(frequency);
    end
    if (now_ns() < t_faw_settled_ns) begin
      window_off_cycle = cycle;
    end
    follow_drain(cke, frequency);

    // print the commands with +dfitrace
    if (trace && (!dfi_cs_n_p0 || !dfi_cs_n_p1 || cke != cke_prev)) begin
      $display("[%0.3f ns] dfi: cycle %0d cke %b p0 %s bank %0d col %0d | p1 %s bank %0d addr %0d", now_ns(), cycle, cke,
               dfi_cs_n_p0 ? "--" : ({dfi_ras_n_p0, dfi_cas_n_p0, dfi_we_n_p0} == 3'b101 ? "RD" : "WR"), dfi_bank_p0, dfi_address_p0[4:0],
               dfi_cs_n_p1 ? "--" : ({dfi_ras_n_p1, dfi_cas_n_p1, dfi_we_n_p1} == 3'b011 ? "ACT" : {dfi_ras_n_p1, dfi_cas_n_p1, dfi_we_n_p1} == 3'b010 ? "PRE" : "REF/SRE"),
               dfi_bank_p1, dfi_address_p1);
    end

    // phase 0
    read_now = 0;
    if (dfi_cs_n_p0) begin
      if ({dfi_ras_n_p0, dfi_cas_n_p0, dfi_we_n_p0} != 3'b111 || dfi_bank_p0 != 0 || dfi_address_p0 != 0) begin
        violation("phase 0 deselect with command bits, bank or address not idle");
      end
    end else begin
      case ({dfi_ras_n_p0, dfi_cas_n_p0, dfi_we_n_p0})
        3'b101: begin
          column_command(0);
          read_now = 1;
        end
        3'b100: column_command(1);
        default: violation($sformatf("phase 0 carries a command that is not RD or WR (ras cas we %b%b%b)", dfi_ras_n_p0, dfi_cas_n_p0, dfi_we_n_p0));
      endcase
    end
    if (dfi_rddata_en_p0 != read_now || dfi_rddata_en_p1 != read_now) begin
      violation("dfi_rddata_en_p0/p1 not 1 exactly in the cycle of a RD");
    end

    // write data due now
    write_now = (write_due.size() != 0 && write_due[0] == cycle);
    if (dfi_wrdata_en_p0 != write_now || dfi_wrdata_en_p1 != write_now) begin
      violation("dfi_wrdata_en_p0/p1 not 1 exactly T_WRLAT cycles after a WR");
    end
    if (write_now) begin
      land_write();
      access_pins_last = cycle;
    end

    // phase 1
    if (dfi_cs_n_p1) begin
      if ({dfi_ras_n_p1, dfi_cas_n_p1, dfi_we_n_p1} != 3'b111 || dfi_bank_p1 != 0 || dfi_address_p1 != 0) begin
        violation("phase 1 deselect with command bits, bank or address not idle");
      end
    end else begin
      row_command(cke);
      row_slot_taken[cycle] = 1;
    end
    if (cke && cke_prev && ages_known) begin
      check_exit_run(!dfi_cs_n_p1);
    end
    if (row_slot_taken.exists(cycle - 128)) begin
      row_slot_taken.delete(cycle - 128);
    end
    if (!cke && cke_prev && (dfi_cs_n_p1 || {dfi_ras_n_p1, dfi_cas_n_p1, dfi_we_n_p1} != 3'b001)) begin
      violation("cke fell without SRE");
    end

    // Every bank is refreshed in each window of 32 x T_REFI / r cycles. The SRE cycle, in which cke
    // falls, is judged too.
    if ((cke || cke_prev) && refresh_en) begin
      int window;
      window = (frequency ? 16 : 32) * t_refi;
      if (now_ns() < window_restart_ns) begin
        for (int bank = 0; bank < 16; bank++) begin
          window_from[bank] = cycle;
        end
      end
      for (int bank = 0; bank < 16; bank++) begin
        if (cycle - window_from[bank] >= window) begin
          violation($sformatf("bank %0d not refreshed in the %0d cycles from cycle %0d, window %0d cycles (32 x T_REFI / r)", bank,
                              cycle - window_from[bank], window_from[bank] + 1, window));
        end
      end
    end
    cke_prev = cke;
  endfunction

  initial begin
    void'($value$plusargs("act_grace=%d", act_grace));
    void'($value$plusargs("ref_bound_slack=%d", ref_bound_slack));
    void'($value$plusargs("drain_end_slack=%d", drain_end_slack));
    void'($value$plusargs("sre_slack=%d", sre_slack));
    void'($value$plusargs("write_wait_check=%d", write_wait_check));
    void'($value$plusargs("write_wait_limit=%d", write_wait_limit));
    void'($value$plusargs("write_wait_slack=%d", write_wait_slack));
    void'($value$plusargs("write_wait_gap=%d", write_wait_gap));
    for (int rule = 0; rule < RULES; rule++) begin
      least_margin[rule] = 1000000;
    end
    dfi_rddata = '0;
    dfi_rddata_valid = 2'b00;
    dfi_init_complete = 1'b0;
    initialise_dram();
    restart_refresh_windows();
    forget_writes();
    forever begin
      if (dfi_frequency === 1'b1) begin
        @(negedge ck_ctl_lo);
      end else begin
        @(negedge ck_ctl_hi);
      end
      step();
    end
  end

endmodule
