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

  // Refresh due model. A bank falls due within DUE_SLACK cycles of each multiple of T_REFI 850 MHz
  // cycles after a cke rise, in turn, bank 0 first after a controller reset.
  localparam int DUE_SLACK = 2;

  // Refresh and write-wait check parameters, each also a plusarg of the same name. An access has
  // ended landing_to_pins cycles after its last burst crossed the DFI. A command chosen before a
  // bank fell due or became ready reaches the pins up to act_grace cycles later. Each REF's bound is
  // T_FAW + T_RRD + 4 cycles, plus that much for each REF that goes first, plus ref_bound_slack.
  // A write waits from the cycle n in which its access's last tag burst landed. If one is not on
  // the pins by n + write_wait_limit, no access may read its first tag after cycle n +
  // write_wait_limit + write_wait_slack until write_wait_gap cycles after the last command of
  // every access started by then.
  int landing_to_pins = 4;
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

  bit due_counting = 0;
  bit due_after_reset = 1;
  bit turn_guessed = 0;
  int due_clock = 0;
  int due_multiples = 0;
  int last_due_late = NEVER;
  int next_due_bank = -1;
  int due_bank [$];
  int due_early [$];
  int due_late [$];
  int act_log_cycle [$];
  int act_log_bank [$];
  bit act_log_due [$];
  int ref_log_cycle [$];
  int ref_log_bank [$];
  int drain_cycle = NEVER;

  // figures of the REF and ACT precedence checks
  int precedence_checks = 0;
  int due_act_checks = 0;
  int due_start_checks = 0;
  int longest_ref_wait = 0;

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
    precedence_checks = 0;
    due_act_checks = 0;
    due_start_checks = 0;
    longest_ref_wait = 0;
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

  function automatic void forget_due(input bit turn_too);
    due_bank.delete();
    due_early.delete();
    due_late.delete();
    act_log_cycle.delete();
    act_log_bank.delete();
    act_log_due.delete();
    ref_log_cycle.delete();
    ref_log_bank.delete();
    if (turn_too) begin
      next_due_bank = -1;
    end
  endfunction

  function automatic void start_due_count();
    due_counting = refresh_en;
    if (due_after_reset) begin
      next_due_bank = 0;
    end
    due_after_reset = 0;
    turn_guessed = 0;
    due_clock = 0;
    due_multiples = 0;
  endfunction

  // Self-refresh counts as a refresh of every due bank. A bank that fell due just before SRE may not
  // have moved the turn on, so the next REF shows the turn again.
  function automatic void stop_due_count();
    if (last_due_late + 16 >= cycle) begin
      next_due_bank = -1;
    end
    due_counting = 0;
    forget_due(0);
  endfunction

  // count one ck_ctl cycle and open the next due bank DUE_SLACK cycles ahead of its multiple
  function automatic void advance_due(input bit frequency);
    int step_size;
    int remaining;
    if (!refresh_en) begin
      due_counting = 0;
      forget_due(1);
    end
    if (!due_counting) begin
      return;
    end
    step_size = frequency ? 2 : 1;
    due_clock += step_size;
    remaining = (due_multiples + 1) * t_refi - due_clock;
    if (remaining <= DUE_SLACK * step_size) begin
      due_multiples++;
      last_due_late = cycle + ((remaining > 0) ? (remaining + step_size - 1) / step_size : 0) + DUE_SLACK;
      due_bank.push_back(next_due_bank);
      due_early.push_back(last_due_late - 2 * DUE_SLACK);
      due_late.push_back(last_due_late);
      if (next_due_bank >= 0) begin
        next_due_bank = (next_due_bank + 1) % 16;
      end
    end
  endfunction

  function automatic int due_index_of(input int bank);
    for (int index = 0; index < due_bank.size(); index++) begin
      if (due_bank[index] == bank) begin
        return index;
      end
    end
    return -1;
  endfunction

  // An ACT of a due bank belongs to an access granted before the bank fell due, which has waited for
  // its ACT since then. No bank that is not due may take an ACT meanwhile.
  function automatic void activate_due_check(input int bank);
    int found;
    bit due;
    found = turn_guessed ? -1 : due_index_of(bank);
    if (found >= 0) begin
      due_act_checks++;
      for (int index = 0; index < act_log_cycle.size(); index++) begin
        if (act_log_cycle[index] > due_late[found] + act_grace && !act_log_due[index]) begin
          violation($sformatf("ACT of bank %0d in cycle %0d, a bank not due, went ahead of the waiting ACT of bank %0d, due from cycle %0d",
                              act_log_bank[index], act_log_cycle[index], bank, due_late[found]));
        end
      end
    end
    due = turn_guessed || due_index_of(bank) >= 0;
    act_log_cycle.push_back(cycle);
    act_log_bank.push_back(bank);
    act_log_due.push_back(due);
  endfunction

  // A due bank's open row starts its tag reads ahead of those of banks not due, once T_RCD has
  // passed since its ACT. A CLEAR access reads no tags, so a row that has written tags is skipped.
  function automatic void start_due_check(input int bank);
    int found;
    if (turn_guessed || due_index_of(bank) >= 0) begin
      return;
    end
    for (int other = 0; other < 16; other++) begin
      found = due_index_of(other);
      if (found >= 0 && bank_open[other] && tag_read_mask[other] == 0 && tag_writes[other][0] + tag_writes[other][1] + tag_writes[other][2] == 0
          && cycle > last_act[other] + t_rcd + act_grace && cycle > due_late[found] + act_grace) begin
        violation($sformatf("first tag read of bank %0d, a bank not due, went ahead of the tag reads of bank %0d, due from cycle %0d and activated in cycle %0d",
                            bank, other, due_late[found], last_act[other]));
      end
    end
    due_start_checks++;
  endfunction

  // REF of a due bank: no ACT ahead of it once the bank was ready, no higher bank's REF ahead of it,
  // and its time to the pins
  function automatic void refresh_due_bank(input int bank, input int previous_ref);
    int ready;
    int ready_early;
    int ready_late;
    int bound;
    int found;
    int refs_first;

    // find the bank's turn; after an unsure turn at SRE the first REF names it
    found = due_index_of(bank);
    if (found < 0 && due_bank.size() != 0 && due_bank[0] < 0) begin
      for (int index = 0; index < due_bank.size(); index++) begin
        due_bank[index] = (bank + index) % 16;
      end
      next_due_bank = (bank + due_bank.size()) % 16;
      turn_guessed = 1;
      found = 0;
      $display("[%0.3f ns] DRAM: a bank fell due within 16 cycles of SRE, so the turn is taken from the REF of bank %0d and the REF and ACT precedence checks stop until the next SRX",
               now_ns(), bank);
    end
    if (found < 0) begin
      if (due_counting) begin
        violation($sformatf("REF of bank %0d while that bank is not due", bank));
      end
      return;
    end

    // ready once the access has ended and T_RP, T_RC and T_RFC have passed
    ready = last_pre[bank] + t_rp;
    if (last_act[bank] + t_rc > ready) ready = last_act[bank] + t_rc;
    if (previous_ref + t_rfc > ready) ready = previous_ref + t_rfc;
    if (last_rd_bank[bank] > last_act[bank] && last_rd_bank[bank] + t_rdlat + landing_to_pins > ready) begin
      ready = last_rd_bank[bank] + t_rdlat + landing_to_pins;
    end
    if (last_wr_bank[bank] > last_act[bank] && last_wr_bank[bank] + t_wrlat + landing_to_pins > ready) begin
      ready = last_wr_bank[bank] + t_wrlat + landing_to_pins;
    end
    ready_early = (due_early[found] > ready) ? due_early[found] : ready;
    ready_late = (due_late[found] > ready) ? due_late[found] : ready;
    if (!turn_guessed) begin
      precedence_checks++;
      for (int index = 0; index < act_log_cycle.size(); index++) begin
        if (act_log_cycle[index] > ready_late + act_grace && act_log_bank[index] != bank) begin
          violation($sformatf("ACT of bank %0d in cycle %0d went ahead of the REF of bank %0d, due and ready from cycle %0d",
                              act_log_bank[index], act_log_cycle[index], bank, ready_late));
        end
      end

      // the lowest-numbered bank that is due, idle and precharged goes first
      refs_first = 0;
      for (int index = 0; index < ref_log_cycle.size(); index++) begin
        if (ref_log_cycle[index] > ready_early) begin
          refs_first++;
        end
        if (ref_log_cycle[index] > ready_late + act_grace && ref_log_bank[index] > bank) begin
          violation($sformatf("REF of bank %0d in cycle %0d went ahead of the REF of bank %0d, due, idle and precharged from cycle %0d",
                              ref_log_bank[index], ref_log_cycle[index], bank, ready_late));
        end
      end

      // bound, once T_XS has passed since SRX, with no rate switch draining and T_FAW settled
      if (window_off_cycle < ready_early && drain_cycle < ready_early && ready_early >= exit_cycle + t_xs) begin
        bound = (t_faw + t_rrd + 4) * (1 + refs_first) + ref_bound_slack;
        if (cycle - ready_late > longest_ref_wait) longest_ref_wait = cycle - ready_late;
        if (cycle - ready_late > bound) begin
          violation($sformatf("REF of bank %0d %0d cycles after the bank was due and ready, at most %0d (T_FAW %0d, T_RRD %0d, %0d REF first)",
                              bank, cycle - ready_late, bound, t_faw, t_rrd, refs_first));
        end
      end
    end
    due_bank.delete(found);
    due_early.delete(found);
    due_late.delete(found);
    ref_log_cycle.push_back(cycle);
    ref_log_bank.push_back(bank);
  endfunction

  // keep the ACTs and REFs that a waiting REF or ACT may have to be judged against
  function automatic void prune_act_log();
    int oldest;
    oldest = (due_early.size() != 0) ? due_early[0] : cycle;
    while (act_log_cycle.size() != 0 && act_log_cycle[0] < oldest) begin
      void'(act_log_cycle.pop_front());
      void'(act_log_bank.pop_front());
      void'(act_log_due.pop_front());
    end
    while (ref_log_cycle.size() != 0 && ref_log_cycle[0] < oldest) begin
      void'(ref_log_cycle.pop_front());
      void'(ref_log_bank.pop_front());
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
        activate_due_check(bank);
        bank_access[bank] = -1;
        last_act[bank] = cycle;
        last_row_activate = cycle;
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
          require_gap(RULE_XS, cycle - exit_cycle, t_xs, "cke rise to REF");
          count_in_window($sformatf("REF of bank %0d", bank));
          refresh_due_bank(bank, last_ref[bank]);
          last_ref[bank] = cycle;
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
          handshake_done = 0;
          stop_due_count();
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
      due_counting = 0;
      due_after_reset = 1;
      forget_due(1);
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
      start_due_count();
      if (in_self_refresh) self_refresh_exits++;
      in_self_refresh = 0;
    end

    // refresh count, and the cycles in which the window or the REF bound does not apply
    if (cke && cke_prev) begin
      advance_due(frequency);
    end
    if (now_ns() < t_faw_settled_ns) begin
      window_off_cycle = cycle;
    end
    if (frequency != rate_lo_asked) begin
      drain_cycle = cycle;
    end
    prune_act_log();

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
    if (row_slot_taken.exists(cycle - 128)) begin
      row_slot_taken.delete(cycle - 128);
    end
    if (!cke && cke_prev && (dfi_cs_n_p1 || {dfi_ras_n_p1, dfi_cas_n_p1, dfi_we_n_p1} != 3'b001)) begin
      violation("cke fell without SRE");
    end

    // every bank refreshed in time
    if (cke && refresh_en) begin
      real now;
      real deadline;
      now = now_ns();
      deadline = 2.0 * 16.0 * real'(t_refi) * 1.176;
      for (int bank = 0; bank < 16; bank++) begin
        if (now - last_refresh_ns[bank] > deadline) begin
          violation($sformatf("bank %0d not refreshed for %0.1f ns, limit %0.1f ns", bank, now - last_refresh_ns[bank], deadline));
        end
      end
    end
    cke_prev = cke;
  endfunction

  initial begin
    void'($value$plusargs("landing_to_pins=%d", landing_to_pins));
    void'($value$plusargs("act_grace=%d", act_grace));
    void'($value$plusargs("ref_bound_slack=%d", ref_bound_slack));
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
