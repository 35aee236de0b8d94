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
  bit refresh_en = 1;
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
  localparam int RULES = 11;
  int least_margin [RULES];
  string rule_name [RULES] = '{"T_RCD", "T_RC", "T_RRD", "T_RAS", "T_RP", "T_RTP", "T_WR", "T_WTR", "T_RTW", "T_RFC", "T_XS"};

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
      complete_countdown = 4 + random_below(24) + init_hold_cycles;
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
      if (col < 3) begin
        tag_read_mask[bank] |= (1 << col);
        tag_read_cycle[bank][col] = cycle;
        old_tags[bank][col] = burst_at(key);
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
          close_access(bank);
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
          last_ref[bank] = cycle;
          last_row_activate = cycle;
          last_refresh_ns[bank] = now_ns();
          refresh_count++;
        end else if (!cke && cke_prev) begin
          if (dfi_bank_p1 != 0 || dfi_address_p1 != 0) violation("SRE bank or address not 0");
          for (int other = 0; other < 16; other++) begin
            if (bank_open[other]) violation($sformatf("SRE with bank %0d open", other));
            require_gap(RULE_RP, cycle - last_pre[other], t_rp, $sformatf("PRE of bank %0d to SRE", other));
          end
          if (write_due.size() != 0 || read_due.size() != 0) violation("SRE with data in flight");
          handshake_done = 0;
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
      restart_refresh_windows();
      if (in_self_refresh) self_refresh_exits++;
      in_self_refresh = 0;
    end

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
    for (int rule = 0; rule < RULES; rule++) begin
      least_margin[rule] = 1000000;
    end
    dfi_rddata = '0;
    dfi_rddata_valid = 2'b00;
    dfi_init_complete = 1'b0;
    initialise_dram();
    restart_refresh_windows();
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
