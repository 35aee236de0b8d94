// Amami-DCC top-level testbench

module dcc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dcc_pkg::*;
  import dcc_tb_pkg::*;

  // clocks; ck_scan carries the ring clock only in the ring run's test-mode step
  real period_hi_ns = 1.176;
  logic ck_ctl_hi = 1'b0;
  logic ck_ctl_lo = 1'b0;
  logic ck_fab = 1'b0;
  logic ring_clock = 1'b0;
  logic ck_ring;
  logic ck_scan;

  localparam real HI_OFFSET_NS = 0.5;
  localparam real LO_OFFSET_NS = 0.8;
  localparam real FAB_OFFSET_NS = 0.23;
  localparam real RING_OFFSET_NS = 3.1;

  // resets and static inputs
  logic rst_fab_n = 1'b0;
  logic rst_ctl_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;
  logic [3:0] ring_node_id = 4'h9;

  // L3 ports
  logic l3_req_valid;
  logic l3_req_ready;
  logic [1:0] l3_req_op;
  logic [7:0] l3_req_id;
  logic [41:0] l3_req_addr;
  logic [255:0] l3_req_data;
  logic l3_req_last;
  logic l3_rsp_valid;
  logic l3_rsp_ready;
  logic [1:0] l3_rsp_type;
  logic [7:0] l3_rsp_id;
  logic [41:0] l3_rsp_addr;
  logic [255:0] l3_rsp_data;
  logic l3_rsp_last;

  // DFI
  logic [13:0] dfi_address_p0;
  logic [13:0] dfi_address_p1;
  logic [3:0] dfi_bank_p0;
  logic [3:0] dfi_bank_p1;
  logic dfi_cs_n_p0;
  logic dfi_cs_n_p1;
  logic dfi_ras_n_p0;
  logic dfi_ras_n_p1;
  logic dfi_cas_n_p0;
  logic dfi_cas_n_p1;
  logic dfi_we_n_p0;
  logic dfi_we_n_p1;
  logic dfi_cke_p0;
  logic dfi_cke_p1;
  logic [511:0] dfi_wrdata;
  logic [63:0] dfi_wrdata_mask;
  logic dfi_wrdata_en_p0;
  logic dfi_wrdata_en_p1;
  logic dfi_rddata_en_p0;
  logic dfi_rddata_en_p1;
  logic [511:0] dfi_rddata;
  logic [1:0] dfi_rddata_valid;
  logic dfi_init_start;
  logic dfi_init_complete;
  logic dfi_frequency;

  // ring
  logic [7:0] ring_in_data;
  logic ring_in_valid;
  logic [7:0] ring_out_data;
  logic ring_out_valid;

  dcc dut (
    .ck_ctl_hi (ck_ctl_hi),
    .ck_ctl_lo (ck_ctl_lo),
    .ck_fab (ck_fab),
    .ck_ring (ck_ring),
    .ck_scan (ck_scan),
    .rst_fab_n (rst_fab_n),
    .rst_ctl_n (rst_ctl_n),
    .rst_ring_n (rst_ring_n),
    .test_mode (test_mode),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out),
    .l3_req_valid (l3_req_valid),
    .l3_req_ready (l3_req_ready),
    .l3_req_op (l3_req_op),
    .l3_req_id (l3_req_id),
    .l3_req_addr (l3_req_addr),
    .l3_req_data (l3_req_data),
    .l3_req_last (l3_req_last),
    .l3_rsp_valid (l3_rsp_valid),
    .l3_rsp_ready (l3_rsp_ready),
    .l3_rsp_type (l3_rsp_type),
    .l3_rsp_id (l3_rsp_id),
    .l3_rsp_addr (l3_rsp_addr),
    .l3_rsp_data (l3_rsp_data),
    .l3_rsp_last (l3_rsp_last),
    .dfi_address_p0 (dfi_address_p0),
    .dfi_address_p1 (dfi_address_p1),
    .dfi_bank_p0 (dfi_bank_p0),
    .dfi_bank_p1 (dfi_bank_p1),
    .dfi_cs_n_p0 (dfi_cs_n_p0),
    .dfi_cs_n_p1 (dfi_cs_n_p1),
    .dfi_ras_n_p0 (dfi_ras_n_p0),
    .dfi_ras_n_p1 (dfi_ras_n_p1),
    .dfi_cas_n_p0 (dfi_cas_n_p0),
    .dfi_cas_n_p1 (dfi_cas_n_p1),
    .dfi_we_n_p0 (dfi_we_n_p0),
    .dfi_we_n_p1 (dfi_we_n_p1),
    .dfi_cke_p0 (dfi_cke_p0),
    .dfi_cke_p1 (dfi_cke_p1),
    .dfi_wrdata (dfi_wrdata),
    .dfi_wrdata_mask (dfi_wrdata_mask),
    .dfi_wrdata_en_p0 (dfi_wrdata_en_p0),
    .dfi_wrdata_en_p1 (dfi_wrdata_en_p1),
    .dfi_rddata_en_p0 (dfi_rddata_en_p0),
    .dfi_rddata_en_p1 (dfi_rddata_en_p1),
    .dfi_rddata (dfi_rddata),
    .dfi_rddata_valid (dfi_rddata_valid),
    .dfi_init_start (dfi_init_start),
    .dfi_init_complete (dfi_init_complete),
    .dfi_frequency (dfi_frequency),
    .ring_in_data (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_node_id (ring_node_id)
  );

  dcc_l3_req_agent u_req (
    .ck_fab (ck_fab),
    .rst_fab_n (rst_fab_n),
    .l3_req_valid (l3_req_valid),
    .l3_req_ready (l3_req_ready),
    .l3_req_op (l3_req_op),
    .l3_req_id (l3_req_id),
    .l3_req_addr (l3_req_addr),
    .l3_req_data (l3_req_data),
    .l3_req_last (l3_req_last)
  );

  dcc_l3_rsp_agent u_rsp (
    .ck_fab (ck_fab),
    .rst_fab_n (rst_fab_n),
    .l3_rsp_valid (l3_rsp_valid),
    .l3_rsp_ready (l3_rsp_ready),
    .l3_rsp_type (l3_rsp_type),
    .l3_rsp_id (l3_rsp_id),
    .l3_rsp_addr (l3_rsp_addr),
    .l3_rsp_data (l3_rsp_data),
    .l3_rsp_last (l3_rsp_last)
  );

  dcc_ring_agent u_ring (
    .ck_ring (ring_clock),
    .rst_ring_n (rst_ring_n),
    .ring_in_data (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_node_id (ring_node_id)
  );

  dcc_dram_model u_dram (
    .ck_ctl_hi (ck_ctl_hi),
    .ck_ctl_lo (ck_ctl_lo),
    .rst_ctl_n (rst_ctl_n),
    .dfi_address_p0 (dfi_address_p0),
    .dfi_address_p1 (dfi_address_p1),
    .dfi_bank_p0 (dfi_bank_p0),
    .dfi_bank_p1 (dfi_bank_p1),
    .dfi_cs_n_p0 (dfi_cs_n_p0),
    .dfi_cs_n_p1 (dfi_cs_n_p1),
    .dfi_ras_n_p0 (dfi_ras_n_p0),
    .dfi_ras_n_p1 (dfi_ras_n_p1),
    .dfi_cas_n_p0 (dfi_cas_n_p0),
    .dfi_cas_n_p1 (dfi_cas_n_p1),
    .dfi_we_n_p0 (dfi_we_n_p0),
    .dfi_we_n_p1 (dfi_we_n_p1),
    .dfi_cke_p0 (dfi_cke_p0),
    .dfi_cke_p1 (dfi_cke_p1),
    .dfi_wrdata (dfi_wrdata),
    .dfi_wrdata_mask (dfi_wrdata_mask),
    .dfi_wrdata_en_p0 (dfi_wrdata_en_p0),
    .dfi_wrdata_en_p1 (dfi_wrdata_en_p1),
    .dfi_rddata_en_p0 (dfi_rddata_en_p0),
    .dfi_rddata_en_p1 (dfi_rddata_en_p1),
    .dfi_rddata (dfi_rddata),
    .dfi_rddata_valid (dfi_rddata_valid),
    .dfi_init_start (dfi_init_start),
    .dfi_init_complete (dfi_init_complete),
    .dfi_frequency (dfi_frequency)
  );

  dcc_ref_model u_model ();

  dcc_scoreboard u_scoreboard ();

  // run settings
  string test_name = "workload";
  longint unsigned seed = 1;
  real watchdog_ns = 100000.0;
  int clear_first = 0;
  int clear_rows = 8;
  logic [23:0] tag_base = 24'h000000;
  logic [15:0] bring_up_registers [logic [7:0]];

  // request generator state
  localparam int JOB_NONE = 0;
  localparam int JOB_MIXED = 1;
  localparam int JOB_STREAM = 2;
  localparam int JOB_SPREAD = 3;
  localparam int JOB_AVOID = 4;
  int job_kind = JOB_NONE;
  int job_count = 0;
  int job_issued = 0;
  bit job_vary = 0;
  int pause_left = 0;
  real stall_until_ns = 0.0;
  l3_request_t direct_queue [$];
  int direct_ids [$];
  int stream_order [$];
  int ways_per_set = WAYS;
  int stream_banks [$];
  int stream_rows = 1;
  int stream_ways = 1;
  bit stream_rotate = 0;
  int traffic_banks [$];
  int traffic_rows [$];
  int traffic_keys = 1;
  int open_limit = 0;
  int spread_rows = 8;
  int spread_keys = 3;

  // PHY clocks, fabric and ring clocks
  initial begin
    real half_period;
    if (!$value$plusargs("period_ns=%f", period_hi_ns)) begin
      period_hi_ns = 1.176;
    end
    half_period = period_hi_ns / 2.0;
    #(HI_OFFSET_NS);
    forever begin
      ck_ctl_hi = 1'b1;
      #(half_period);
      ck_ctl_hi = 1'b0;
      #(half_period);
    end
  end

  initial begin
    #(LO_OFFSET_NS);
    forever begin
      ck_ctl_lo = 1'b1;
      #(period_hi_ns);
      ck_ctl_lo = 1'b0;
      #(period_hi_ns);
    end
  end

  initial begin
    #(FAB_OFFSET_NS);
    forever begin
      ck_fab = 1'b1;
      #0.5;
      ck_fab = 1'b0;
      #0.5;
    end
  end

  initial begin
    #(RING_OFFSET_NS);
    forever begin
      ring_clock = 1'b1;
      #5.0;
      ring_clock = 1'b0;
      #5.0;
    end
  end

  // steer the ring clock to ck_scan in test mode
  assign ck_ring = ring_clock && !test_mode;
  assign ck_scan = ring_clock && test_mode;

  // watchdog
  initial begin
    #1;
    #(watchdog_ns);
    bench_fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
  end

  // utility tasks

  function automatic real ctl_period_ns();
    return (dfi_frequency === 1'b1) ? 2.0 * period_hi_ns : period_hi_ns;
  endfunction

  function automatic bit clear_has_ended();
    return u_dram.clear_covered(clear_first, clear_rows);
  endfunction

  function automatic logic [41:0] line_address(input int bank, input int row_index, input int key);
    logic [13:0] row;
    logic [23:0] tag;
    row = 14'((clear_first + row_index) % 16384);
    tag = 24'(key) * 24'h9E3779 + tag_base;
    return {tag, row, 4'(bank)};
  endfunction

  // keep the DRAM model's copy of a register in step
  function automatic void model_register(input logic [7:0] address, input logic [15:0] value);
    case (address)
      REG_T_RCD: u_dram.t_rcd = int'(value[5:0]);
      REG_T_RP: u_dram.t_rp = int'(value[5:0]);
      REG_T_RAS: u_dram.t_ras = int'(value[6:0]);
      REG_T_RC: u_dram.t_rc = int'(value[6:0]);
      REG_T_WR: u_dram.t_wr = int'(value[5:0]);
      REG_T_WTR: u_dram.t_wtr = int'(value[4:0]);
      REG_T_RRD: u_dram.t_rrd = int'(value[3:0]);
      REG_T_RTP: u_dram.t_rtp = int'(value[3:0]);
      REG_T_RTW: u_dram.t_rtw = int'(value[4:0]);
      REG_T_RDLAT: u_dram.t_rdlat = int'(value[4:0]);
      REG_T_WRLAT: u_dram.t_wrlat = int'(value[4:0]);
      REG_T_RFC: u_dram.t_rfc = int'(value[7:0]);
      REG_T_REFI: u_dram.t_refi = int'(value[11:0]);
      REG_T_XS: u_dram.t_xs = int'(value[7:0]);
      T_FAW_ADDRESS: u_dram.set_window(int'(value[5:0]), 200.0);
      REG_CONTROL: begin
        if (value[1] && !u_dram.refresh_en) begin
          u_dram.refresh_enabled_again();
        end
        u_dram.refresh_en = value[1];
        u_dram.ask_rate(value[0]);
      end
      default: ;
    endcase
  endfunction

  task automatic program_register(input logic [7:0] address, input logic [15:0] value);
    u_ring.write_register(address, value);
    model_register(address, value);
  endtask

  task automatic read_status(output logic [15:0] value);
    u_ring.read_register(REG_STATUS, value);
  endtask

  task automatic wait_ready(input real timeout_ns, input string what);
    real limit;
    limit = now_ns() + timeout_ns;
    do begin
      @(negedge ck_fab);
      if (now_ns() > limit) begin
        bench_fail($sformatf("l3_req_ready did not rise within %0.0f ns (%s)", timeout_ns, what));
      end
    end while (l3_req_ready !== 1'b1);
  endtask

  // requests queued by the test, issued in order by the generator
  function automatic void send_request(input logic [1:0] op, input logic [41:0] addr, input int gap, input int id);
    l3_request_t request;
    request.op = op;
    request.id = 8'(id);
    request.addr = addr;
    request.data = random_line();
    request.gap = gap;
    direct_ids.push_back(id);
    direct_queue.push_back(request);
  endfunction

  function automatic void send(input logic [1:0] op, input logic [41:0] addr);
    send_request(op, addr, 0, -1);
  endfunction

  // queue a request with its identifier taken now, for a test that follows it
  function automatic int send_with_id(input logic [1:0] op, input logic [41:0] addr, input int gap);
    int id;
    id = u_scoreboard.allocate_id();
    if (id < 0) begin
      bench_fail("no free identifier for a directed request");
    end
    send_request(op, addr, gap, id);
    return id;
  endfunction

  function automatic bit quiet();
    return u_req.idle() && direct_queue.size() == 0 && job_kind == JOB_NONE && u_scoreboard.open_count() == 0 && !u_rsp.second_beat;
  endfunction

  task automatic wait_quiet(input real timeout_ns, input string what);
    real limit;
    limit = now_ns() + timeout_ns;
    while (!quiet()) begin
      @(negedge ck_fab);
      if (now_ns() > limit) begin
        bench_fail($sformatf("%s: %0d requests still open after %0.0f ns", what, u_scoreboard.open_count(), timeout_ns));
      end
    end
    repeat (300) @(negedge ck_fab);
  endtask

  task automatic wait_for_response(input int id, input int answered_before, input real timeout_ns, input string what);
    real limit;
    limit = now_ns() + timeout_ns;
    while (u_scoreboard.answered[id] == answered_before) begin
      @(negedge ck_fab);
      if (now_ns() > limit) begin
        bench_fail($sformatf("%s: id %0d not answered within %0.0f ns", what, id, timeout_ns));
      end
    end
  endtask

  // power up with every reset held, then release the ring
  task automatic power_up_ring(input real hold_ns = 100.0, input bit on_edge = 1);
    rst_fab_n = 1'b0;
    rst_ctl_n = 1'b0;
    rst_ring_n = 1'b0;
    u_dram.content_seed = seed;
    u_dram.clear_first_row = clear_first;
    u_dram.clear_row_count = clear_rows;
    u_dram.hi_offset_ps = longint'(HI_OFFSET_NS * 1000.0);
    u_dram.hi_period_ps = longint'(period_hi_ns * 1000.0);
    u_dram.lo_offset_ps = longint'(LO_OFFSET_NS * 1000.0);
    u_dram.lo_period_ps = 2 * u_dram.hi_period_ps;
    u_req.half_period = 0.5;
    u_rsp.half_period = 0.5;
    #(hold_ns);
    if (on_edge) begin
      @(negedge ck_ring);
    end
    rst_ring_n = 1'b1;
    if (on_edge) begin
      repeat (6) @(negedge ck_ring);
    end
  endtask

  // program the registers, then release the controller and the fabric
  task automatic release_controller();
    real start_ns;
    program_register(REG_CLEAR_FIRST, 16'(clear_first));
    program_register(REG_CLEAR_ROWS, 16'(clear_rows));
    foreach (bring_up_registers[address]) begin
      program_register(address, bring_up_registers[address]);
    end
    @(negedge ck_fab);
    rst_ctl_n = 1'b1;
    rst_fab_n = 1'b1;
    start_ns = now_ns();
    wait_ready(200000.0, "bring-up");
    $display("[%0.1f ns] bring-up done in %0.1f ns, %0d tag clear accesses", now_ns(), now_ns() - start_ns, u_dram.clear_accesses);
  endtask

  task automatic bring_up();
    power_up_ring();
    release_controller();
  endtask

  // compare the tag state and lines in DRAM with the reference model
  task automatic check_dram_against_model();
    logic [511:0] bursts [3];
    logic [47:0] dram_entry;
    set_entries_t entries;
    logic [17:0] set;
    int sets_checked;
    int lines_checked;
    sets_checked = 0;
    lines_checked = 0;
    for (int bank = 0; bank < 16; bank++) begin
      for (int index = 0; index < clear_rows; index++) begin
        logic [13:0] row;
        row = 14'((clear_first + index) % 16384);
        set = {row, 4'(bank)};
        if (u_scoreboard.set_is_dead(set)) begin
          continue;
        end
        entries = u_model.set_state(set);
        for (int burst = 0; burst < 3; burst++) begin
          bursts[burst] = u_dram.burst_at({4'(bank), row, 5'(burst)});
        end
        for (int way = 0; way < ways_per_set; way++) begin
          dram_entry = bursts[way / 10][48 * (way % 10) +: 48];
          if (entries[way].valid) begin
            if (dram_entry !== 48'(entries[way])) begin
              bench_fail($sformatf("end check: bank %0d row %0d way %0d entry %h in DRAM, model %h", bank, row, way, dram_entry, 48'(entries[way])));
            end
            if (u_dram.burst_at({4'(bank), row, 5'(3 + way)}) !== u_model.way_line(set, way)) begin
              bench_fail($sformatf("end check: bank %0d row %0d way %0d line in DRAM differs from the model", bank, row, way));
            end
            lines_checked++;
          end else if (dram_entry[47:24] !== 24'd0) begin
            bench_fail($sformatf("end check: bank %0d row %0d way %0d entry %h in DRAM, model has it invalid", bank, row, way, dram_entry));
          end
        end
        sets_checked++;
      end
    end
    $display("[%0.1f ns] end check: %0d sets and %0d valid lines in DRAM match the reference model", now_ns(), sets_checked, lines_checked);
  endtask

  // entry positions where an allocation into a set would age a valid entry of age 28 or more
  function automatic logic [9:0] saturating_positions(input int bank, input int row_index);
    logic [511:0] bursts [3];
    logic [47:0] entry;
    logic [13:0] row;
    logic [9:0] positions;
    int victim;
    int oldest;
    bit all_valid;
    row = 14'((clear_first + row_index) % 16384);
    for (int burst = 0; burst < 3; burst++) begin
      bursts[burst] = u_dram.burst_at({4'(bank), row, 5'(burst)});
    end
    victim = -1;
    oldest = -1;
    for (int way = 0; way < WAYS; way++) begin
      entry = bursts[way / 10][48 * (way % 10) +: 48];
      if (!entry[24] && victim < 0) begin
        victim = way;
      end
    end
    all_valid = victim < 0;
    for (int way = 0; way < WAYS; way++) begin
      entry = bursts[way / 10][48 * (way % 10) +: 48];
      if (all_valid && int'(entry[30:26]) > oldest) begin
        oldest = int'(entry[30:26]);
        victim = way;
      end
    end
    positions = '0;
    for (int way = 0; way < WAYS; way++) begin
      entry = bursts[way / 10][48 * (way % 10) +: 48];
      if (way != victim && entry[24] && entry[30:26] >= 5'd28) begin
        positions[way % 10] = 1'b1;
      end
    end
    return positions;
  endfunction

  // wait for the last responses and run the end checks
  task automatic finish_checks();
    real limit;
    job_kind = JOB_NONE;
    u_rsp.mode = READY_ALWAYS;
    u_rsp.release_hold();
    wait_quiet(60000.0, "end of run");
    limit = now_ns() + 5000.0;
    while (!u_dram.all_banks_closed() || u_dram.write_due.size() != 0) begin
      @(negedge ck_fab);
      if (now_ns() > limit) begin
        bench_fail("end of run: a bank stays open after every response");
      end
    end
    if (u_rsp.second_beat || u_req.active) begin
      bench_fail("end of run: a request or response stopped between its beats");
    end
    u_scoreboard.final_check();
    check_dram_against_model();
    $display("[%0.1f ns] requests %0d, responses %0d (HIT %0d, MISS %0d, DONE %0d, EVICT %0d), dropped by controller reset %0d, discarded by fabric reset %0d, kept EVICTs %0d, unchecked %0d",
             now_ns(), u_scoreboard.accepted, u_scoreboard.responses, u_scoreboard.type_count[0], u_scoreboard.type_count[1],
             u_scoreboard.type_count[2], u_scoreboard.type_count[3], u_scoreboard.dropped_by_ctl_reset,
             u_scoreboard.discarded_by_fab_reset, u_scoreboard.kept_evicts_received, u_scoreboard.unchecked);
    $display("[%0.1f ns] DRAM: %0d accesses, %0d tag clear accesses, %0d REF, %0d self-refresh entries, %0d handshakes, %0d data reads, tag to data %0d to %0d cycles",
             now_ns(), u_dram.accesses, u_dram.clear_accesses, u_dram.refresh_count, u_dram.self_refresh_entries, u_dram.handshakes,
             u_dram.data_read_count, u_dram.data_read_count > 0 ? u_dram.tag_to_data_min : 0, u_dram.tag_to_data_max);
    $display("[%0.1f ns] DRAM: smallest margin to each timing rule, in cycles:%s; %0d precharges of closed banks, %0d read-hit PRE checked",
             now_ns(), u_dram.margins(), u_dram.closed_bank_precharges, u_dram.read_hit_precharges);
    $display("[%0.1f ns] L3: %0d cycles with a request beat offered and not taken, %0d with a response beat offered and not taken",
             now_ns(), u_req.blocked_cycles, u_rsp.stalled_cycles);
    if (u_dram.window_checks > 0) begin
      $display("[%0.1f ns] DRAM: %0d ACT or REF held to T_FAW", now_ns(), u_dram.window_checks);
    end
    if (u_dram.order_checks > 0) begin
      $display("[%0.1f ns] DRAM: %0d REF checked for age and order, ages %0d to %0d at REF, %0d to the ready REF rule, %0d in a drain, %0d late REF held to the bound, the latest %0d cycles after its start, slack %0d",
               now_ns(), u_dram.order_checks, u_dram.least_ref_age, u_dram.most_ref_age, u_dram.ready_ref_checks, u_dram.drain_ref_checks,
               u_dram.late_ref_checks, u_dram.longest_late_wait, u_dram.ref_bound_slack);
      $display("[%0.1f ns] DRAM: %0d ACT checked against waiting late REFs, %0d ACT of a due bank in a drain checked for earlier ACTs of banks not due, %0d such earlier ACTs judged, %0d first tag reads of banks not due checked against due banks' open rows, ACT grace %0d",
               now_ns(), u_dram.late_act_checks, u_dram.due_act_checks, u_dram.due_hold_judged, u_dram.due_start_checks, u_dram.act_grace);
      $display("[%0.1f ns] DRAM: %0d REF checked for no ACT or REF in the cycle before, T_RRD %0d", now_ns(), u_dram.ref_gap_checks, u_dram.t_rrd);
      $display("[%0.1f ns] DRAM: %0d SRE checked for a sweep of every bank after the last access, %0d sweep REF checked for order and first allowed cycle, %0d late REF before a sweep, %0d sweep REF held by T_RFC of a late REF, %0d cycles after SRX and before the first ACT in which T_XS, T_RRD, the REF gap and the window allowed a REF checked for a waiting late bank",
               now_ns(), u_dram.drain_entry_checks, u_dram.drain_order_checks, u_dram.sweep_late_refs, u_dram.sweep_rfc_waits, u_dram.exit_run_checks);
      if (u_dram.sweeps > 0) begin
        $display("[%0.1f ns] DRAM: sweep at most %0d cycles after the last access or the drain's start (slack %0d), SRE at most %0d after every bank was past T_RFC and T_RP (slack %0d), at most %0d cycles from the first sweep REF to SRE",
                 now_ns(), u_dram.sweep_longest_start, u_dram.drain_end_slack, u_dram.sweep_longest_sre, u_dram.sre_slack, u_dram.sweep_longest_span);
      end
      if (u_dram.sweep_late_refs > 0) begin
        $display("[%0.1f ns] DRAM: the closest late REF %0d cycles before a sweep", now_ns(), u_dram.sweep_closest_late);
      end
      $display("[%0.1f ns] DRAM: late REF at most %0d cycles after its bank may have become late, from the first ACT after SRX on, budget %0d at 850 MHz and %0d at 425 MHz (8 x T_REFI / r - 3)",
               now_ns(), u_dram.longest_late_ref, 8 * u_dram.t_refi - 3, 4 * u_dram.t_refi - 3);
    end
    if (u_dram.write_wait_check) begin
      $display("[%0.1f ns] DRAM: %0d late writes held to the %0d-cycle wait rule counted from the last tag landing, slack %0d, gap %0d, longest wait %0d cycles",
               now_ns(), u_dram.write_wait_checks, u_dram.write_wait_limit, u_dram.write_wait_slack, u_dram.write_wait_gap, u_dram.write_wait_longest);
    end
    report_refresh();
  endtask

  // rate switch through self-refresh, confirmed by STATUS and the DFI
  task automatic switch_rate(input bit rate_lo);
    logic [15:0] status;
    int entries_before;
    real limit;
    entries_before = u_dram.self_refresh_entries;
    program_register(REG_CONTROL, {14'd0, u_dram.refresh_en, rate_lo});
    limit = now_ns() + 40000.0;
    do begin
      read_status(status);
      if (now_ns() > limit) begin
        bench_fail($sformatf("rate switch to %s: STATUS %h after 40 us", rate_lo ? "425 MHz" : "850 MHz", status));
      end
    end while (status[2] != rate_lo || status[3] != 1'b0 || status[1:0] != 2'b11);
    if (u_dram.self_refresh_entries == entries_before) begin
      bench_fail("rate switch without self-refresh");
    end
    if (dfi_frequency !== rate_lo) begin
      bench_fail("rate switch: dfi_frequency does not show the new rate");
    end
    $display("[%0.1f ns] rate now %s (STATUS %h)", now_ns(), rate_lo ? "425 MHz" : "850 MHz", status);
  endtask

  // Check the refresh pace on an idle block. Every ready bank's REF can go there, and the bank
  // refreshed longest ago goes first, so the banks come round in the order of their last REFs, 16
  // different banks and then the first again. A bank's next REF needs 16 ticks, the first of which
  // can fall just after its REF, and comes by the late bound once the bank is late, at age 20 or 8
  // ticks after T_RFC ends, whichever is later. The span from one REF of a bank to its next is
  // therefore 15 ticks to that point, give or take the tick slack, plus the bound. The first REF seen
  // is skipped, because traffic may have held its bank.
  task automatic check_refresh_pace();
    int first;
    int span;
    real tick;
    real least;
    real most;
    real limit;
    bit [15:0] seen;
    first = u_dram.refresh_cycles.size() + 1;
    tick = real'(u_dram.t_refi) / ((dfi_frequency === 1'b1) ? 2.0 : 1.0);
    least = 15.0 * tick - 4.0;
    most = 20.0 * tick;
    if (real'(u_dram.t_rfc) + 8.0 * tick > most) most = real'(u_dram.t_rfc) + 8.0 * tick;
    most += 4.0 + real'(u_dram.t_faw + u_dram.ref_gap_least() + 4) + 1.0;
    limit = now_ns() + (2.0 * 19.0 + 25.0) * tick * ctl_period_ns();
    while (u_dram.refresh_cycles.size() <= first + 16) begin
      @(negedge ck_fab);
      if (now_ns() > limit) begin
        bench_fail($sformatf("refresh: %0d REF in %0.0f ns on an idle block, T_REFI %0d", u_dram.refresh_cycles.size() - first + 1,
                             (2.0 * 19.0 + 25.0) * tick * ctl_period_ns(), u_dram.t_refi));
      end
    end
    seen = '0;
    for (int index = first; index < first + 16; index++) begin
      if (seen[u_dram.refresh_banks[index]]) begin
        bench_fail($sformatf("refresh: bank %0d refreshed twice in 16 REF on an idle block", u_dram.refresh_banks[index]));
      end
      seen[u_dram.refresh_banks[index]] = 1'b1;
    end
    if (u_dram.refresh_banks[first + 16] != u_dram.refresh_banks[first]) begin
      bench_fail($sformatf("refresh: REF of bank %0d after 16 REF on an idle block, bank %0d was refreshed longest ago",
                           u_dram.refresh_banks[first + 16], u_dram.refresh_banks[first]));
    end
    span = u_dram.refresh_cycles[first + 16] - u_dram.refresh_cycles[first];
    if (real'(span) < least || real'(span) > most) begin
      bench_fail($sformatf("refresh: bank %0d refreshed again %0d cycles after its REF at %s, T_REFI %0d asks %0.1f to %0.1f",
                           u_dram.refresh_banks[first], span, dfi_frequency === 1'b1 ? "425 MHz" : "850 MHz", u_dram.t_refi, least, most));
    end
    $display("[%0.1f ns] refresh: 17 REF on the idle block in the order of the last REFs, bank %0d again after %0d cycles at %s, %0.1f ticks, %0.1f to %0.1f allowed",
             now_ns(), u_dram.refresh_banks[first], span, dfi_frequency === 1'b1 ? "425 MHz" : "850 MHz", real'(span) / tick, least, most);
  endtask

  // controller reset; the serial waits for l3_req_ready unless told not to
  task automatic ctl_reset_assert(input real hold_ns);
    @(negedge ck_fab);
    ctl_reset_window = 1;
    u_scoreboard.on_ctl_reset();
    rst_ctl_n = 1'b0;
    $display("[%0.1f ns] rst_ctl_n asserted", now_ns());
    #(hold_ns);
    @(negedge ck_fab);
    rst_ctl_n = 1'b1;
    u_scoreboard.on_ctl_release();
  endtask

  // the tag clear ends before l3_req_ready returns; only a started request may hold ready high until then
  task automatic ctl_reset_wait();
    real limit;
    int ready_cycles;
    limit = now_ns() + 100000.0;
    ready_cycles = 0;
    while (!clear_has_ended()) begin
      @(negedge ck_fab);
      ready_cycles = (l3_req_ready === 1'b1 && !(u_req.active && u_req.beat == 1)) ? ready_cycles + 1 : 0;
      if (ready_cycles > 3) begin
        bench_fail("l3_req_ready high after a controller reset before the tag clear ended");
      end
      if (now_ns() > limit) begin
        bench_fail("no tag clear within 100 us of a controller reset");
      end
    end
    wait_ready(100000.0, "after controller reset");
    ctl_reset_window = 0;
    u_scoreboard.on_ctl_ready();
    $display("[%0.1f ns] controller accepting again", now_ns());
  endtask

  task automatic fab_reset(input real hold_ns, input logic [41:0] first_after);
    @(negedge ck_fab);
    u_scoreboard.on_fab_reset(now_ns(), ctl_period_ns());
    rst_fab_n = 1'b0;
    $display("[%0.1f ns] rst_fab_n asserted, %0d requests await a kept EVICT", now_ns(), u_scoreboard.open_count());
    #(hold_ns);
    send(OP_READ, first_after);
    @(negedge ck_fab);
    rst_fab_n = 1'b1;
    u_rsp.mode = READY_ALWAYS;
    u_rsp.release_hold();
    wait_ready(30000.0, $sformatf("the drain after a fabric reset did not end, %0d kept EVICTs awaited", u_scoreboard.open_count()));
    u_scoreboard.on_fab_ready();
    $display("[%0.1f ns] fabric drain ended", now_ns());
  endtask

  // fabric reset without waiting for the drain, for a second reset inside it
  task automatic fab_reset_pulse(input real hold_ns);
    @(negedge ck_fab);
    u_scoreboard.on_fab_reset(now_ns(), ctl_period_ns());
    rst_fab_n = 1'b0;
    $display("[%0.1f ns] rst_fab_n asserted, %0d requests await a kept EVICT", now_ns(), u_scoreboard.open_count());
    #(hold_ns);
    @(negedge ck_fab);
    rst_fab_n = 1'b1;
    u_rsp.mode = READY_ALWAYS;
    u_rsp.release_hold();
  endtask

  // traffic jobs for the generator
  function automatic void set_traffic_sets(input int banks [], input int rows [], input int keys);
    traffic_banks.delete();
    traffic_rows.delete();
    foreach (banks[index]) begin
      traffic_banks.push_back(banks[index]);
      traffic_rows.push_back(rows[index]);
    end
    traffic_keys = keys;
  endfunction

  // random READ, WRITE and FILL over a few sets with many tags, until count are issued
  task automatic mixed_traffic(input int count, input int banks [], input int rows [], input int keys, input bit vary_back_pressure);
    set_traffic_sets(banks, rows, keys);
    job_vary = vary_back_pressure;
    job_count = count;
    job_issued = 0;
    job_kind = JOB_MIXED;
    while (job_kind != JOB_NONE || direct_queue.size() != 0) begin
      @(negedge ck_fab);
    end
  endtask

  // mixed traffic in the background until stop_traffic
  function automatic void background_traffic(input int banks [], input int rows [], input int keys);
    set_traffic_sets(banks, rows, keys);
    job_vary = 0;
    job_count = -1;
    job_issued = 0;
    job_kind = JOB_MIXED;
  endfunction

  // read hits in rounds that visit each listed bank once, in random order or in turn, until stop_traffic
  function automatic void read_stream(input int bank_list [], input int rows_used, input int ways_used, input bit rotate);
    stream_banks.delete();
    foreach (bank_list[index]) begin
      stream_banks.push_back(bank_list[index]);
    end
    stream_rows = rows_used;
    stream_ways = ways_used;
    stream_order.delete();
    stream_rotate = rotate;
    job_count = -1;
    job_issued = 0;
    job_kind = JOB_STREAM;
  endfunction

  task automatic stop_traffic();
    job_kind = JOB_NONE;
    @(negedge ck_fab);
  endtask

  // fill lines over every bank so that reads hit
  task automatic warm_lines(input int rows_used, input int ways_used);
    for (int row_index = 0; row_index < rows_used; row_index++) begin
      for (int key = 0; key < ways_used; key++) begin
        for (int bank = 0; bank < 16; bank++) begin
          send(OP_FILL, line_address(bank, row_index, key));
        end
      end
    end
    wait_quiet(100000.0, "warming lines");
  endtask

  // Banks that may be due for refresh, or may be due within the next tick, by the DRAM model's
  // ages. Nothing is avoided while the ages are not known.
  function automatic logic [15:0] refresh_avoided();
    logic [15:0] avoid;
    avoid = '0;
    for (int bank = 0; bank < 16; bank++) begin
      avoid[bank] = u_dram.due_within_tick(bank);
    end
    return avoid;
  endfunction

  function automatic int allowed_bank();
    logic [15:0] avoid;
    int choices [$];
    avoid = refresh_avoided();
    for (int bank = 0; bank < 16; bank++) begin
      if (!avoid[bank]) begin
        choices.push_back(bank);
      end
    end
    return choices[random_below(choices.size())];
  endfunction

  // READ hits that keep off due banks, up to limit open, for run_ns
  task automatic due_free_reads(input int limit, input real run_ns);
    real stop_ns;
    open_limit = limit;
    job_count = -1;
    job_issued = 0;
    job_kind = JOB_AVOID;
    stop_ns = now_ns() + run_ns;
    while (now_ns() < stop_ns) begin
      #1000;
      $display("[%0.1f ns] %0d read hits issued, %0d REF, banks kept off %b", now_ns(), job_issued, u_dram.refresh_count, refresh_avoided());
    end
    stop_traffic();
    open_limit = 0;
  endtask

  // random READ 50%, WRITE 30%, FILL 20% over three lines of each cleared row of every bank
  task automatic spread_traffic(input int count, input int limit);
    open_limit = limit;
    job_count = count;
    job_issued = 0;
    job_kind = JOB_SPREAD;
    while (job_kind != JOB_NONE) begin
      repeat (2000) @(negedge ck_fab);
      $display("[%0.1f ns] %0d of %0d requests issued, %0d REF", now_ns(), job_issued, count, u_dram.refresh_count);
    end
    open_limit = 0;
  endtask

  function automatic void report_ref_bound();
    $display("[%0.1f ns] late REF bound T_FAW + T_RRD + 4 + %0d cycles from the cycle the bank is late, closed and past its spacing and T_XS, ACT grace %0d",
             now_ns(), u_dram.ref_bound_slack, u_dram.act_grace);
  endfunction

  // longest time without a REF against the window
  function automatic void report_refresh();
    $display("[%0.1f ns] refresh: %0d REF, longest gap %0.1f ns (bank %0d), window %0.1f ns at T_REFI %0d", now_ns(), u_dram.refresh_count,
             u_dram.longest_refresh_gap_ns, u_dram.longest_refresh_gap_bank, 2.0 * 16.0 * real'(u_dram.t_refi) * 1.176, u_dram.t_refi);
  endfunction

  // next request of the current job
  function automatic void generate_request(output logic [1:0] op, output logic [41:0] addr, output int gap);
    int set;
    int key;
    int choice;
    gap = 0;
    if (job_kind == JOB_STREAM) begin
      if (stream_order.size() == 0) begin
        foreach (stream_banks[index]) begin
          stream_order.insert(stream_rotate ? stream_order.size() : random_below(stream_order.size() + 1), stream_banks[index]);
        end
      end
      op = OP_READ;
      addr = line_address(stream_order.pop_front(), random_below(stream_rows), random_below(stream_ways));
      return;
    end
    if (job_kind == JOB_SPREAD) begin
      choice = random_below(100);
      op = (choice < 50) ? OP_READ : (choice < 80) ? OP_WRITE : OP_FILL;
      addr = line_address(random_below(16), random_below(spread_rows), random_below(spread_keys));
      return;
    end
    if (job_kind == JOB_AVOID) begin
      op = OP_READ;
      addr = line_address(allowed_bank(), random_below(spread_rows), 0);
      return;
    end
    if (job_vary && job_issued % 120 == 0) begin
      choice = random_below(4);
      u_rsp.mode = (choice == 0) ? READY_ALWAYS : (choice == 3) ? READY_STALL : READY_RANDOM;
      u_rsp.ready_percent = (choice == 1) ? 50 : 15;
      stall_until_ns = (choice == 3) ? now_ns() + 1500.0 : 0.0;
    end
    set = random_below(traffic_banks.size());
    key = (random_below(100) < 60) ? random_below(8) : random_below(traffic_keys);
    choice = random_below(100);
    op = (choice < 35) ? OP_READ : (choice < 65) ? OP_WRITE : (choice < 95) ? OP_FILL : 2'd3;
    addr = line_address(traffic_banks[set], traffic_rows[set], key);
    gap = (random_below(10) == 0) ? 1 + random_below(3) : 0;
    if (random_below(25) == 0) begin
      pause_left = random_below(40);
    end
  endfunction

  // the one process that hands requests to the L3 driver
  initial begin : generator
    l3_request_t request;
    int id;
    int gap;
    forever begin
      @(negedge ck_fab);
      if (stall_until_ns > 0.0 && now_ns() > stall_until_ns) begin
        u_rsp.mode = READY_ALWAYS;
        stall_until_ns = 0.0;
      end
      if (u_req.pending.size() >= 8) begin
        continue;
      end
      if (direct_queue.size() != 0) begin
        id = direct_ids[0];
        if (id < 0) begin
          id = u_scoreboard.allocate_id();
        end
        if (id >= 0) begin
          request = direct_queue.pop_front();
          void'(direct_ids.pop_front());
          request.id = 8'(id);
          u_req.pending.push_back(request);
        end
        continue;
      end
      if (job_kind == JOB_NONE) begin
        continue;
      end
      if (pause_left > 0) begin
        pause_left--;
        continue;
      end
      if (open_limit > 0 && u_scoreboard.open_count() + u_req.pending.size() + int'(u_req.active) >= open_limit) begin
        continue;
      end
      if (job_kind == JOB_AVOID && refresh_avoided() == 16'hffff) begin
        continue;
      end
      id = u_scoreboard.allocate_id();
      if (id < 0) begin
        continue;
      end
      generate_request(request.op, request.addr, gap);
      request.id = 8'(id);
      request.data = random_line();
      request.gap = gap;
      u_req.pending.push_back(request);
      job_issued++;
      if (job_count > 0 && job_issued >= job_count) begin
        job_kind = JOB_NONE;
      end
    end
  end

  // read-hit rate over a window of controller cycles, counted as data reads at the DFI
  task automatic measure_hits(input int window, input bit rotate, output real rate, output int hit_responses);
    int responses_before;
    int all_banks [] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15};
    u_rsp.mode = READY_ALWAYS;
    read_stream(all_banks, clear_rows, 2, rotate);
    #1000;
    responses_before = u_scoreboard.type_count[RSP_HIT];
    u_dram.window_start();
    while (u_dram.window_cycles < window) begin
      @(negedge ck_fab);
    end
    u_dram.window_stop();
    hit_responses = u_scoreboard.type_count[RSP_HIT] - responses_before;
    stop_traffic();
    wait_quiet(20000.0, "read stream");
    rate = 1000.0 * real'(u_dram.window_data_reads) / real'(u_dram.window_cycles);
    $display("[%0.1f ns] %0d data reads at the DFI in %0d cycles, %0.1f per 1000 cycles (%0d HIT responses in the window), T_RDLAT %0d",
             now_ns(), u_dram.window_data_reads, u_dram.window_cycles, rate, hit_responses, u_dram.t_rdlat);
  endtask

  // runs

  task automatic run_workload();
    real rate;
    int hit_responses;
    bring_up();
    warm_lines(clear_rows, 2);
    $display("[%0.1f ns] %0d lines warmed", now_ns(), 16 * clear_rows * 2);
    measure_hits(12000, 0, rate, hit_responses);
    $display("FIGURE hits_per_kcycle %0.1f", rate);
    $display("FIGURE tag_to_data_cycles %0d", u_dram.tag_to_data_max);
    if (rate < 250.0) begin
      bench_fail($sformatf("read hits %0.1f per 1000 cycles, the specification asks at least 250", rate));
    end
    if (u_scoreboard.type_count[RSP_MISS] != 0) begin
      bench_fail("workload: a READ of a warmed line missed");
    end
  endtask

  task automatic run_mixed(input bit rate_lo);
    int banks [] = '{3, 11, 3, 6};
    int rows [] = '{0, 0, 1, 2};
    if (rate_lo) begin
      bring_up_registers[REG_T_RTW] = 16'd6;
      bring_up_registers[REG_T_WTR] = 16'd3;
    end else begin
      bring_up_registers[REG_T_RCD] = 16'd8;
      bring_up_registers[REG_T_RP] = 16'd14;
      bring_up_registers[REG_T_RAS] = 16'd25;
      bring_up_registers[REG_T_RC] = 16'd38;
      bring_up_registers[REG_T_WR] = 16'd12;
      bring_up_registers[REG_T_RTP] = 16'd3;
      bring_up_registers[REG_T_RTW] = 16'd5;
      bring_up_registers[REG_T_WTR] = 16'd3;
      bring_up_registers[REG_T_RRD] = 16'd4;
    end
    bring_up();
    if (rate_lo) begin
      switch_rate(1);
    end
    mixed_traffic(rate_lo ? 700 : 1100, banks, rows, 64, 1);
    $display("[%0.1f ns] mixed traffic issued", now_ns());
  endtask

  task automatic run_reset_fab();
    int id;
    real reset_gaps [] = '{0.0, 20.0, 60.0, 160.0, 200.0};
    real ctl_gaps [] = '{38.0, 44.0, 50.0};
    int stream_banks_six [] = '{0, 1, 2, 3, 4, 5};
    int banks [] = '{5, 10, 14, 1};
    int rows [] = '{5, 7, 2, 3};
    logic [41:0] written [$];
    logic [41:0] address;
    real limit;
    int accepted_before;
    bring_up();

    // make two sets full of dirty lines
    for (int key = 0; key < 29; key++) begin
      send(OP_WRITE, line_address(2, 1, key));
      send(OP_WRITE, line_address(7, 3, key));
    end
    wait_quiet(50000.0, "dirty sets");

    // writes that evict, writes to other sets, reads; responses slowed and held between beats
    u_rsp.mode = READY_RANDOM;
    u_rsp.ready_percent = 30;
    u_rsp.hold_after_first_beat = 1;
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      case (index % 4)
        0: address = line_address(2, 1, 29 + index);
        1: address = line_address(7, 3, 29 + index);
        2: address = line_address((index % 8 == 2) ? 9 : 12, (index % 8 == 2) ? 0 : 6, index);
        default: address = line_address(index % 16, 4, index % 5);
      endcase
      if (index % 4 == 3) begin
        send(OP_READ, address);
      end else begin
        send(OP_WRITE, address);
        written.push_back(address);
      end
    end
    limit = now_ns() + 20000.0;
    while (!u_rsp.holding || !u_req.idle() || direct_queue.size() != 0) begin
      @(negedge ck_fab);
      if (now_ns() > limit) bench_fail("reset_fab: no two-beat response reached its second beat");
    end

    // a write waits between its beats when the reset comes; every earlier request is in the queue by then
    #100;
    address = line_address(9, 0, 100);
    id = send_with_id(OP_WRITE, address, 200);
    limit = now_ns() + 20000.0;
    while (!(u_req.active && u_req.beat == 1 && u_req.current.id == 8'(id))) begin
      @(negedge ck_fab);
      if (now_ns() > limit) bench_fail("reset_fab: the split write was not taken");
    end
    #40;
    fab_reset(60.0, line_address(12, 6, 200));
    u_rsp.release_hold();
    u_rsp.mode = READY_ALWAYS;
    wait_quiet(50000.0, "after the first fabric reset");

    // queued writes kept their own data
    foreach (written[index]) begin
      send(OP_READ, written[index]);
    end
    wait_quiet(50000.0, "reading back");
    $display("[%0.1f ns] %0d written lines read back after the fabric reset", now_ns(), written.size());

    // random traffic cut by a second reset
    mixed_traffic(150, banks, rows, 36, 0);
    fab_reset(70.0, line_address(5, 7, 300));
    wait_quiet(50000.0, "after the second fabric reset");

    // responses stalled until every buffer fills with EVICTs, then a reset
    written.delete();
    for (int key = 0; key < 29; key++) begin
      send(OP_WRITE, line_address(4, 2, key));
      send(OP_WRITE, line_address(13, 2, key));
    end
    wait_quiet(50000.0, "more dirty sets");
    u_rsp.mode = READY_STALL;
    accepted_before = u_scoreboard.accepted;
    limit = now_ns() + 3000.0;
    for (int index = 0; now_ns() < limit; ) begin
      if (index < 80 && direct_queue.size() == 0 && u_req.pending.size() < 4) begin
        address = line_address((index % 2 == 1) ? 13 : 4, 2, 40 + index);
        send(OP_WRITE, address);
        written.push_back(address);
        index++;
      end else begin
        @(negedge ck_fab);
      end
    end
    $display("[%0.1f ns] %0d writes taken with responses stalled", now_ns(), u_scoreboard.accepted - accepted_before);
    fab_reset(60.0, line_address(4, 2, 0));
    u_rsp.mode = READY_ALWAYS;
    wait_quiet(50000.0, "after the third fabric reset");
    foreach (written[index]) begin
      send(OP_READ, written[index]);
    end
    wait_quiet(50000.0, "reading back after the third fabric reset");

    // a second fabric reset in the drain of the first, with evicting writes to one set still queued
    for (int key = 0; key < 29; key++) begin
      send(OP_WRITE, line_address(10, 4, key));
    end
    wait_quiet(50000.0, "a dirty set in bank 10");
    written.delete();
    for (int key = 0; key < 20; key++) begin
      address = line_address(10, 4, 100 + key);
      send(OP_WRITE, address);
      written.push_back(address);
    end
    while (!u_req.idle() || direct_queue.size() != 0) begin
      @(negedge ck_fab);
    end
    #100;
    fab_reset_pulse(60.0);
    #150;
    if (l3_req_ready === 1'b1) begin
      bench_fail("reset_fab: l3_req_ready rose while 20 queued writes to one set were still running");
    end
    fab_reset(60.0, line_address(10, 4, 0));
    wait_quiet(50000.0, "after a fabric reset in the drain");
    foreach (written[index]) begin
      send(OP_READ, written[index]);
    end
    wait_quiet(50000.0, "reading back after a fabric reset in the drain");
    $display("[%0.1f ns] %0d writes queued over two fabric resets read back", now_ns(), written.size());

    // Back-to-back fabric resets on an idle block, the second one in the response handshake, in the
    // drain or in the request handshake of the first. Each loop also asserts the reset again in the
    // cycle after l3_req_ready has risen.
    foreach (reset_gaps[index]) begin
      fab_reset_pulse(55.0);
      #(reset_gaps[index]);
      fab_reset(55.0, line_address(index, 5, index));
    end
    wait_quiet(50000.0, "after back-to-back fabric resets");

    // a fabric reset as the handshake of a controller reset ends
    foreach (ctl_gaps[index]) begin
      ctl_reset_assert(60.0);
      #(ctl_gaps[index]);
      fab_reset(55.0, line_address(3, 6, index));
      ctl_reset_wait();
    end
    wait_quiet(50000.0, "after fabric resets at the end of controller resets");
    $display("[%0.1f ns] %0d back-to-back fabric resets and %0d fabric resets after a controller reset done", now_ns(),
             reset_gaps.size(), ctl_gaps.size());

    // Fabric resets under a read stream over six banks, so that responses are still being made when
    // the block has resent the kept EVICTs
    warm_lines(2, 1);
    read_stream(stream_banks_six, 2, 1, 0);
    for (int index = 0; index < 16; index++) begin
      #(400.0 + 1.3 * index);
      fab_reset(50.0 + 0.4 * index, line_address(index, 0, 0));
    end
    stop_traffic();
  endtask

  task automatic run_reset_ctl();
    int id;
    int banks [] = '{1, 5, 10, 15, 5, 1};
    int rows [] = '{0, 2, 4, 7, 3, 1};
    logic [15:0] status;
    real limit;
    bring_up();
    warm_lines(2, 2);

    // at 850 MHz, between the beats of a response and of a request
    u_rsp.mode = READY_RANDOM;
    u_rsp.ready_percent = 40;
    u_rsp.hold_after_first_beat = 1;
    for (int index = 0; index < 40; index++) begin
      send((index % 3 == 0) ? OP_WRITE : OP_READ, line_address(index % 16, index % 2, index % 2));
    end
    limit = now_ns() + 20000.0;
    while (!u_rsp.holding) begin
      @(negedge ck_fab);
      if (now_ns() > limit) bench_fail("reset_ctl: no two-beat response reached its second beat");
    end
    id = send_with_id(OP_WRITE, line_address(3, 1, 50), 100);
    limit = now_ns() + 20000.0;
    while (!(u_req.active && u_req.beat == 1 && u_req.current.id == 8'(id))) begin
      @(negedge ck_fab);
      if (now_ns() > limit) bench_fail("reset_ctl: the split write was not taken");
    end
    ctl_reset_assert(80.0);
    u_rsp.release_hold();
    u_rsp.mode = READY_ALWAYS;
    send(OP_READ, line_address(0, 0, 0));
    send(OP_FILL, line_address(0, 0, 0));
    ctl_reset_wait();
    mixed_traffic(150, banks, rows, 34, 0);
    wait_quiet(50000.0, "after the first controller reset");

    // at 425 MHz in mid-traffic; the block comes back at 850 MHz and switches itself to 425 MHz
    switch_rate(1);
    mixed_traffic(60, banks, rows, 34, 0);
    ctl_reset_assert(100.0);
    send(OP_WRITE, line_address(1, 0, 1));
    ctl_reset_wait();
    mixed_traffic(60, banks, rows, 34, 0);
    limit = now_ns() + 40000.0;
    do begin
      read_status(status);
      if (now_ns() > limit) bench_fail("reset_ctl: no return to 425 MHz after the controller reset");
    end while (status[2] != 1'b1 || status[3] != 1'b0);
    $display("[%0.1f ns] back at 425 MHz after the controller reset", now_ns());
    mixed_traffic(60, banks, rows, 34, 0);
    wait_quiet(50000.0, "after the second controller reset");

    // during a rate switch, in self-refresh
    mixed_traffic(30, banks, rows, 34, 0);
    program_register(REG_CONTROL, 16'h0002);
    limit = now_ns() + 20000.0;
    while (!u_dram.in_self_refresh) begin
      @(negedge ck_fab);
      if (now_ns() > limit) bench_fail("reset_ctl: the switch to 850 MHz never entered self-refresh");
    end
    ctl_reset_assert(60.0);
    ctl_reset_wait();
    mixed_traffic(60, banks, rows, 34, 0);
    wait_quiet(50000.0, "after the reset in self-refresh");

    // during the initialisation handshake
    ctl_reset_assert(60.0);
    limit = now_ns() + 20000.0;
    while (dfi_init_start !== 1'b1) begin
      @(negedge ck_fab);
      if (now_ns() > limit) bench_fail("reset_ctl: no initialisation handshake after the reset");
    end
    ctl_reset_assert(60.0);
    send(OP_FILL, line_address(2, 0, 9));
    send(OP_READ, line_address(2, 0, 9));
    ctl_reset_wait();
    read_status(status);
    if (status[3:0] != 4'b0011) bench_fail($sformatf("reset_ctl: STATUS %h after the reset, expected 3", status));

    // STATUS during an initialisation that the PHY holds long enough for a ring read
    u_dram.init_hold_cycles = 600;
    ctl_reset_assert(60.0);
    limit = now_ns() + 20000.0;
    while (dfi_init_start !== 1'b1) begin
      @(negedge ck_fab);
      if (now_ns() > limit) bench_fail("reset_ctl: no initialisation handshake after the reset");
    end
    read_status(status);
    if (dfi_init_complete !== 1'b0) bench_fail("reset_ctl: the PHY completed before STATUS was read");
    if (status[1:0] != 2'b00) bench_fail($sformatf("reset_ctl: STATUS %h during initialisation, expected INIT_DONE and CLEAR_DONE low", status));
    u_dram.init_hold_cycles = 0;
    ctl_reset_wait();
    $display("[%0.1f ns] STATUS read %h during initialisation", now_ns(), status);
    mixed_traffic(100, banks, rows, 34, 0);
  endtask

  task automatic run_reset_ring();
    int banks [] = '{0, 4, 8, 12, 4};
    int rows [] = '{0, 1, 2, 3, 5};
    logic [15:0] value;
    logic [15:0] expected;
    int serial;
    bring_up();
    background_traffic(banks, rows, 33);
    #2000;

    // registers that no access uses, written under traffic
    program_register(REG_CLEAR_FIRST, 16'h1234);
    program_register(REG_CLEAR_ROWS, 16'h0040);
    program_register(REG_CONTROL, 16'h0002);
    #1500;

    // reset cuts a read, and a write sent in reset is lost
    fork
      begin
        u_ring.send_packet({2'b10, ring_node_id, 2'b00}, REG_T_RCD, 8'h00, 8'h00, serial);
      end
    join_none
    repeat (2) @(negedge ck_ring);
    #2;
    rst_ring_n = 1'b0;
    $display("[%0.1f ns] rst_ring_n asserted", now_ns());
    #30;
    u_ring.send_in_reset = 1;
    u_ring.send_packet({2'b01, ring_node_id, 2'b00}, REG_CLEAR_ROWS, 8'h77, 8'h00, serial);
    u_ring.send_in_reset = 0;
    #30;
    @(negedge ck_ring);
    rst_ring_n = 1'b1;
    #500;

    // reads return the values in use
    for (int address = 0; address <= 8'h14; address++) begin
      u_ring.read_register(8'(address), value);
      if (8'(address) == REG_STATUS) begin
        if (value != 16'h0003) bench_fail($sformatf("reset_ring: STATUS %h, expected 0003", value));
      end else begin
        void'(u_ring.expected_read(8'(address), expected));
        if (value != expected) bench_fail($sformatf("reset_ring: register %h reads %h, value in use %h", address, value, expected));
      end
    end
    $display("[%0.1f ns] registers after the ring reset hold the values in use", now_ns());
    #1500;
  endtask

  task automatic run_rate_switch();
    int banks [] = '{0, 3, 6, 9, 12, 15};
    int rows [] = '{0, 1, 2, 3, 4, 5};

    // Timing away from the defaults. An odd T_REFI takes the refresh count at 425 MHz through both
    // restart values. Long read and write latencies spread the writes of one access over read
    // windows, so that the last write of one access and the first of the next wait in the write
    // data queue together. A four-activate window holds from the tag clear through every switch.
    bring_up_registers[REG_T_RCD] = 16'd6;
    bring_up_registers[REG_T_WRLAT] = 16'd12;
    bring_up_registers[REG_T_RDLAT] = 16'd30;
    bring_up_registers[REG_T_REFI] = 16'd413;
    bring_up_registers[T_FAW_ADDRESS] = 16'd24;
    bring_up();
    warm_lines(2, 2);
    for (int round = 0; round < 3; round++) begin
      mixed_traffic(60, banks, rows, 34, 0);
      switch_rate(1);
      mixed_traffic(60, banks, rows, 34, 0);
      wait_quiet(40000.0, "traffic at 425 MHz");
      if (round == 0) begin
        check_refresh_pace();
      end
      mixed_traffic(20, banks, rows, 34, 0);
      switch_rate(0);
    end
    wait_quiet(40000.0, "traffic at 850 MHz");
    check_refresh_pace();
    if (u_dram.self_refresh_entries != 6 || u_dram.self_refresh_exits != 6) begin
      bench_fail($sformatf("rate_switch: %0d self-refresh entries and %0d exits for 6 switches", u_dram.self_refresh_entries, u_dram.self_refresh_exits));
    end
    mixed_traffic(60, banks, rows, 34, 0);
  endtask

  task automatic run_ring();
    logic [15:0] value;
    logic [15:0] expected;
    int serial;
    int banks [] = '{1, 2, 5, 9};
    int rows [] = '{0, 3, 5, 7};

    // defaults while every reset is held except the ring's
    power_up_ring();
    for (int address = 0; address < 256; address += (address < 8'h14) ? 1 : 37) begin
      u_ring.read_register(8'(address), value);
      void'(u_ring.expected_read(8'(address), expected));
      if (8'(address) == REG_STATUS) expected = 16'h0000;
      if (value != expected) bench_fail($sformatf("ring: register %h reads %h after reset, default %h", address, value, expected));
    end
    $display("[%0.1f ns] every register reads its default", now_ns());

    // field widths, read-only and unmapped registers
    for (int address = 0; address <= 8'h14; address++) begin
      u_ring.write_register(8'(address), 16'hffff);
      u_ring.read_register(8'(address), value);
      void'(u_ring.expected_read(8'(address), expected));
      if (8'(address) == REG_STATUS) expected = 16'h0000;
      if (value != expected) bench_fail($sformatf("ring: register %h reads %h after writing ffff, expected %h", address, value, expected));
    end
    u_ring.write_register(8'hc3, 16'h5a5a);
    u_ring.read_register(8'hc3, value);
    if (value != 16'h0000) bench_fail("ring: unmapped register kept a write");
    $display("[%0.1f ns] field widths, read-only and unmapped registers behave", now_ns());

    // packets for other nodes, and responses for this node, pass unchanged
    for (int index = 0; index < 24; index++) begin
      logic [3:0] node;
      logic [1:0] op;
      op = 2'(index % 4);
      node = (op == 2'b01 || op == 2'b10) ? ring_node_id + 4'(1 + index % 15) : 4'(random32());
      fork
        begin
          int sent;
          u_ring.send_packet({op, node, 2'b00}, 8'(random32()), 8'(random32()), 8'(random32()), sent);
        end
      join_none
    end
    u_ring.send_packet({2'b11, ring_node_id, 2'b00}, REG_T_RCD, 8'h12, 8'h34, serial);
    u_ring.send_packet({2'b00, ring_node_id, 2'b00}, REG_T_RCD, 8'h56, 8'h78, serial);
    u_ring.read_register(REG_T_RCD, value);
    if (value != 16'h003f) bench_fail("ring: a response packet for this node changed a register");
    $display("[%0.1f ns] %0d foreign packets and responses passed unchanged", now_ns(), 26);

    // registers as the controller will use them, then bring-up
    for (int address = 1; address <= 8'h10; address++) begin
      u_ring.write_register(8'(address), 16'hdead);
    end
    u_ring.load_defaults();
    for (int address = 1; address <= 8'h0e; address++) begin
      u_ring.write_register(8'(address), u_ring.registers[address]);
    end

    // T_FAW keeps the ffff written above, so bring-up and traffic run with a window of 63 cycles
    u_ring.registers[T_FAW_ADDRESS] = 16'h003f;
    u_dram.set_window(63, 0.0);
    u_ring.write_register(REG_CONTROL, 16'h0002);
    bring_up_registers[REG_T_REFI] = 16'd400;
    release_controller();
    read_status(value);
    if (value != 16'h0003) bench_fail($sformatf("ring: STATUS %h after bring-up, expected 0003", value));

    // timing registers written while idle take effect
    program_register(REG_T_RTW, 16'd7);
    program_register(REG_T_WTR, 16'd4);
    program_register(REG_T_RTP, 16'd4);
    #300;
    mixed_traffic(200, banks, rows, 33, 0);
    wait_quiet(40000.0, "traffic with new timing");
    for (int address = 0; address <= 8'h13; address++) begin
      u_ring.read_register(8'(address), value);
      void'(u_ring.expected_read(8'(address), expected));
      if (8'(address) == REG_STATUS) expected = 16'h0003;
      if (value != expected) bench_fail($sformatf("ring: register %h reads %h, expected %h", address, value, expected));
    end

    // In test mode the node runs on ck_scan. The controller and the fabric side are held in reset
    // first, because every domain then runs on ck_scan and the DFI must stay quiet.
    rst_ctl_n = 1'b0;
    rst_fab_n = 1'b0;
    repeat (4) @(negedge ring_clock);
    test_mode = 1'b1;
    repeat (4) @(negedge ring_clock);
    for (int index = 0; index < 6; index++) begin
      logic [3:0] node;
      node = ring_node_id + 4'(1 + index);
      u_ring.send_packet({2'b10, node, 2'b00}, 8'(random32()), 8'(random32()), 8'(random32()), serial);
    end
    u_ring.write_register(REG_CLEAR_FIRST, 16'h0123);
    u_ring.read_register(REG_CLEAR_FIRST, value);
    if (value != 16'h0123) bench_fail($sformatf("ring: CLEAR_FIRST reads %h in test mode, expected 0123", value));
    u_ring.read_register(REG_NODE_INFO, value);
    void'(u_ring.expected_read(REG_NODE_INFO, expected));
    if (value != expected) bench_fail($sformatf("ring: NODE_INFO reads %h in test mode, expected %h", value, expected));
    $display("[%0.1f ns] the ring node runs on ck_scan in test mode", now_ns());
    test_mode = 1'b0;
  endtask

  task automatic run_write_starve();
    int id;
    int read_banks [] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15};
    logic [41:0] target;
    real started;
    real longest;
    bring_up_registers[REG_T_REFI] = 16'd64;
    bring_up();
    warm_lines(clear_rows, 1);
    target = line_address(0, 3, 0);
    read_stream(read_banks, clear_rows, 1, 0);
    #1000;
    longest = 0.0;
    for (int round = 0; round < 5; round++) begin
      started = now_ns();
      id = send_with_id(OP_WRITE, target, 0);
      wait_for_response(id, u_scoreboard.answered[id], 6000.0, "write_starve: write hit in bank 0 under a read stream");
      if (now_ns() - started > longest) longest = now_ns() - started;
      #200;
    end
    $display("[%0.1f ns] 5 write hits to bank 0 finished under the read stream, the longest in %0.1f ns", now_ns(), longest);
    stop_traffic();
    wait_quiet(20000.0, "read stream");
    send(OP_READ, target);
  endtask

  task automatic run_bank_stream();
    int choice;
    logic [41:0] address;
    bring_up_registers[REG_T_REFI] = 16'd48;
    bring_up();
    for (int row_index = 0; row_index < clear_rows; row_index++) begin
      for (int key = 0; key < 4; key++) begin
        send(OP_FILL, line_address(0, row_index, key));
      end
    end
    wait_quiet(40000.0, "bank 0 lines");
    for (int index = 0; index < 260; index++) begin
      choice = random_below(100);
      address = line_address(0, index % clear_rows, (choice < 75) ? random_below(4) : 4 + index / clear_rows);
      send((choice < 75) ? OP_READ : (choice < 90) ? OP_FILL : OP_WRITE, address);
    end
    $display("[%0.1f ns] stride-16 stream issued, %0d REF so far", now_ns(), u_dram.refresh_count);
  endtask

  // read-hit rate with T_FAW written while idle, against the rate that the block keeps at it
  task automatic measure_window(input int window, input real least, input string figure);
    real rate;
    int hit_responses;
    program_register(T_FAW_ADDRESS, 16'(window));
    $display("[%0.1f ns] T_FAW now %0d at %s", now_ns(), window, dfi_frequency === 1'b1 ? "425 MHz" : "850 MHz");
    #500;
    measure_hits(5000, 0, rate, hit_responses);
    $display("FIGURE %s %0.1f", figure, rate);
    if (rate < least) begin
      bench_fail($sformatf("rdlat: %0.1f read hits per 1000 cycles at T_FAW %0d, at least %0.0f asked", rate, window, least));
    end
  endtask

  task automatic run_rdlat();
    real rate;
    real rate_ten;
    int hit_responses;
    bring_up_registers[REG_T_RDLAT] = 16'd15;
    bring_up();
    warm_lines(clear_rows, 2);
    measure_hits(5000, 1, rate, hit_responses);
    program_register(REG_T_RDLAT, 16'd10);
    #500;
    measure_hits(5000, 1, rate_ten, hit_responses);
    if (rate < 250.0 || rate_ten < 250.0) begin
      bench_fail($sformatf("rdlat: %0.1f read hits per 1000 cycles at T_RDLAT 15 and %0.1f at T_RDLAT 10, at least 250 asked", rate, rate_ten));
    end

    // four-activate windows at both rates
    measure_window(15, 250.0, "faw15_hits_per_kcycle_850");
    measure_window(20, 178.0, "faw20_hits_per_kcycle_850");
    switch_rate(1);
    measure_window(14, 250.0, "faw14_hits_per_kcycle_425");
    measure_window(20, 178.0, "faw20_hits_per_kcycle_425");
  endtask

  task automatic run_collide();
    logic [41:0] line;
    logic [41:0] other;
    logic [9:0] covered;
    logic [9:0] found;
    int picked;
    bring_up_registers[REG_CONTROL] = 16'h0000;
    bring_up();

    // one line, back to back
    line = line_address(5, 0, 1);
    send(OP_READ, line);
    send(OP_FILL, line);
    send(OP_READ, line);
    send(OP_WRITE, line);
    send(OP_READ, line);
    send(OP_FILL, line);
    send(OP_READ, line);
    send(OP_WRITE, line);
    send(OP_WRITE, line);
    send(2'd3, line);
    wait_quiet(20000.0, "one line");
    $display("[%0.1f ns] same-line serial done", now_ns());

    // a set filled with dirty lines, then evictions named by later requests
    for (int key = 0; key < 29; key++) begin
      send(OP_WRITE, line_address(6, 4, key));
    end
    send(OP_WRITE, line_address(6, 4, 29));
    send(OP_READ, line_address(6, 4, 0));
    send(OP_READ, line_address(6, 4, 29));
    send(OP_FILL, line_address(6, 4, 0));
    send(OP_READ, line_address(6, 4, 0));
    send(OP_WRITE, line_address(6, 4, 1));
    send(OP_READ, line_address(6, 4, 1));
    wait_quiet(20000.0, "dirty set");
    $display("[%0.1f ns] eviction serial done", now_ns());

    // ages saturate over many allocations in one set, clean and dirty
    for (int key = 0; key < 70; key++) begin
      send((key % 3 == 0) ? OP_WRITE : OP_FILL, line_address(9, 7, 100 + key));
    end
    for (int key = 0; key < 70; key++) begin
      send(OP_READ, line_address(9, 7, 100 + key));
    end
    wait_quiet(40000.0, "ageing");
    $display("[%0.1f ns] ageing serial done", now_ns());

    // two rows of one bank and one row over two banks, interleaved
    for (int index = 0; index < 60; index++) begin
      case (index % 4)
        0: line = line_address(11, 2, index % 7);
        1: line = line_address(11, 3, index % 7);
        2: line = line_address(12, 2, index % 7);
        default: line = line_address(11, 2, (index + 3) % 7);
      endcase
      send((index % 5 == 0) ? OP_READ : (index % 5 < 3) ? OP_WRITE : OP_FILL, line);
    end
    wait_quiet(20000.0, "interleaved sets");

    // more same-set requests than the queue holds, with responses stalled
    u_rsp.mode = READY_STALL;
    for (int index = 0; index < 45; index++) begin
      line = line_address(14, 5, index % 9);
      send_request((index % 3 == 0) ? OP_WRITE : (index % 3 == 1) ? OP_READ : OP_FILL, line, index % 4, -1);
    end
    #3000;
    u_rsp.mode = READY_ALWAYS;
    wait_quiet(30000.0, "queue full of one set");
    $display("[%0.1f ns] full queue of one set done", now_ns());

    // a READ before and after the FILL that brings its line, a WRITE between
    other = line_address(15, 1, 3);
    send(OP_READ, other);
    send(OP_FILL, other);
    send(OP_READ, other);
    send(OP_WRITE, other);
    send(OP_FILL, other);
    send(OP_READ, other);
    wait_quiet(20000.0, "read around fill");

    // Rows outside the tag clear keep their power-up entries, with ages up to 31. Allocate into sets
    // that hold a valid entry of age 28 or more, other than the victim, at each of the ten entry
    // positions. The reference model cannot know these sets, so only the DRAM model checks them.
    covered = '0;
    picked = 0;
    for (int index = 0; covered != '1 && index < 800; index++) begin
      found = saturating_positions(index % 16, clear_rows + 3 + index / 16);
      if ((found & ~covered) != '0) begin
        covered |= found;
        picked++;
        line = line_address(index % 16, clear_rows + 3 + index / 16, 500 + index);
        u_scoreboard.dead_set[line[17:0]] = 1;
        send((picked % 2 == 0) ? OP_WRITE : OP_FILL, line);
      end
    end
    if (covered != '1) begin
      bench_fail($sformatf("collide: no set outside the tag clear ages an entry at positions %b", ~covered));
    end
    wait_quiet(20000.0, "rows outside the tag clear");
    $display("[%0.1f ns] %0d allocations in rows outside the tag clear, ages of 28 and more aged at every entry position", now_ns(), picked);
    if (u_dram.refresh_count != 0) bench_fail("collide: REF issued with CONTROL.REFRESH_EN at 0");
  endtask

  // refresh with ACTs spaced by a long T_RRD, reads kept off due banks
  task automatic run_refresh_rrd();
    int spacing;
    if (!$value$plusargs("t_rrd=%d", spacing)) begin
      spacing = 11;
    end
    bring_up_registers[REG_T_RRD] = 16'(spacing);
    bring_up_registers[REG_T_REFI] = 16'd171;
    bring_up();
    warm_lines(clear_rows, 1);
    $display("[%0.1f ns] T_RRD %0d, T_REFI 171, first REF after SRX to bank %0d, 48 read hits kept open", now_ns(), spacing,
             u_dram.refresh_banks[u_dram.exit_refresh_index]);
    due_free_reads(48, 30000.0);
    report_refresh();
  endtask

  // refresh under a four-activate window, reads over every bank
  task automatic run_refresh_faw();
    int all_banks [] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15};
    bring_up_registers[REG_T_RRD] = 16'd3;
    bring_up_registers[REG_T_REFI] = 16'd107;
    bring_up_registers[T_FAW_ADDRESS] = 16'd42;
    bring_up();
    warm_lines(1, 2);
    $display("[%0.1f ns] T_FAW 42, T_RRD 3, T_REFI 107, 40 read hits kept open over every bank", now_ns());
    report_ref_bound();
    open_limit = 40;
    read_stream(all_banks, 1, 2, 0);
    for (int step = 0; step < 30; step++) begin
      #1000;
      $display("[%0.1f ns] %0d read hits issued, %0d REF", now_ns(), job_issued, u_dram.refresh_count);
    end
    stop_traffic();
    open_limit = 0;
    report_refresh();
  endtask

  // refresh under a four-activate window, reads kept off due banks
  task automatic run_refresh_faw_spread();
    int window;
    if (!$value$plusargs("t_faw=%d", window)) begin
      window = 16 + int'(seed * 64'd29 % 64'd48);
    end
    bring_up_registers[REG_T_REFI] = 16'd156;
    bring_up_registers[T_FAW_ADDRESS] = 16'(window);
    bring_up();
    warm_lines(clear_rows, 1);
    $display("[%0.1f ns] T_FAW %0d, T_REFI 156, 48 read hits kept open", now_ns(), window);
    report_ref_bound();
    due_free_reads(48, 30000.0);
    report_refresh();
  endtask

  // the 64-cycle write rule under random traffic
  task automatic run_write_wait();
    bring_up();
    $display("[%0.1f ns] write wait limit %0d from the last tag landing, slack %0d, gap %0d", now_ns(), u_dram.write_wait_limit,
             u_dram.write_wait_slack, u_dram.write_wait_gap);
    spread_traffic(3000, 200);
  endtask

  // refresh at 425 MHz with a short interval under random traffic
  task automatic run_refresh_slow(input int interval, input int recovery);
    bring_up_registers[REG_CONTROL] = 16'h0003;
    bring_up_registers[REG_T_REFI] = 16'(interval);
    if (recovery != 0) begin
      bring_up_registers[REG_T_RFC] = 16'(recovery);
    end
    bring_up();
    $display("[%0.1f ns] CONTROL 3, T_REFI %0d, T_RFC %0d, random traffic", now_ns(), interval, u_dram.t_rfc);
    spread_traffic(4000, 200);
    report_refresh();
  endtask

  // Longest time without a REF, the banks still waiting included. The run fails unless the
  // DRAM model judged the window with the programmed T_REFI and, with every_bank, saw each bank
  // refreshed since the last SRX.
  task automatic check_refresh_window(input int interval, input bit every_bank);
    real window_ns;
    real longest_ns;
    int longest_bank;
    int refreshed [16];
    window_ns = 2.0 * 16.0 * real'(interval) * 1.176;
    if (u_dram.t_refi != interval || !u_dram.refresh_en) begin
      bench_fail($sformatf("refresh window: the DRAM model judges T_REFI %0d with REFRESH_EN %0d, T_REFI %0d written", u_dram.t_refi,
                           u_dram.refresh_en, interval));
    end
    for (int index = u_dram.exit_refresh_index; index < u_dram.refresh_banks.size(); index++) begin
      refreshed[u_dram.refresh_banks[index]]++;
    end
    for (int bank = 0; bank < 16; bank++) begin
      if (every_bank && refreshed[bank] == 0) begin
        bench_fail($sformatf("refresh window: no REF of bank %0d since the last SRX", bank));
      end
    end
    longest_ns = u_dram.longest_refresh_gap_ns;
    longest_bank = u_dram.longest_refresh_gap_bank;

    // Count waiting banks to one ck_ctl period ago, because the DRAM model takes a REF at the
    // falling edge after its command.
    for (int bank = 0; bank < 16; bank++) begin
      if (now_ns() - ctl_period_ns() - u_dram.last_refresh_ns[bank] > longest_ns) begin
        longest_ns = now_ns() - ctl_period_ns() - u_dram.last_refresh_ns[bank];
        longest_bank = bank;
      end
    end
    $display("[%0.1f ns] refresh window: %0d REF, longest gap %0.1f ns (bank %0d), window %0.1f ns", now_ns(), u_dram.refresh_count,
             longest_ns, longest_bank, window_ns);
    if (longest_ns > window_ns) begin
      bench_fail($sformatf("refresh window: bank %0d went %0.1f ns without a REF, window %0.1f ns", longest_bank, longest_ns, window_ns));
    end
  endtask

  // Refresh window while long accesses hold the banks. Registers are written while rst_ctl_n is 0,
  // so the window is judged from SRX on, the tag clear included.
  task automatic run_refresh_held(input bit rate_lo, input int interval, input int recovery, input int spacing, input int read_latency,
                                  input int window, input int count);
    void'($value$plusargs("t_refi=%d", interval));
    void'($value$plusargs("count=%d", count));
    if ($value$plusargs("clear_rows=%d", clear_rows)) begin
      spread_rows = clear_rows;
    end
    bring_up_registers[REG_CONTROL] = {14'd0, 1'b1, rate_lo};
    bring_up_registers[REG_T_REFI] = 16'(interval);
    bring_up_registers[REG_T_RFC] = 16'(recovery);
    bring_up_registers[REG_T_RRD] = 16'(spacing);
    bring_up_registers[REG_T_RDLAT] = 16'(read_latency);
    if (window != 0) begin
      bring_up_registers[T_FAW_ADDRESS] = 16'(window);
    end
    u_rsp.mode = READY_ALWAYS;
    bring_up();
    $display("[%0.1f ns] %s, T_REFI %0d, T_RFC %0d, T_RRD %0d, T_FAW %0d, T_RDLAT %0d, %0d random requests, up to 200 open", now_ns(),
             rate_lo ? "425 MHz" : "850 MHz", interval, recovery, spacing, window, read_latency, count);
    check_refresh_window(interval, 0);
    spread_traffic(count, 200);
    wait_quiet(900000.0, "held refresh traffic");
    $display("[%0.1f ns] %0d requests answered, longest request to response %0.1f ns (id %0d)", now_ns(), u_scoreboard.responses,
             u_scoreboard.longest_wait_ns, u_scoreboard.longest_wait_id);
    $display("FIGURE refresh_held_responses %0d", u_scoreboard.responses);
    $display("FIGURE refresh_held_longest_wait_ns %0.1f", u_scoreboard.longest_wait_ns);
    check_refresh_window(interval, 1);
  endtask

  // Refresh at one setting of the refresh registers, written while rst_ctl_n is 0. Random READ, WRITE
  // and FILL go to two lines in each of the two cleared rows of every bank, up to 48 open, with
  // responses taken at once. With switches above 0 the rate changes each time switch_every more
  // requests have been issued, under traffic. A register given as 0 keeps its reset value. The run
  // fails when no response arrives for 50 us while requests are open.
  task automatic run_refresh_rule(input bit rate_lo, input int interval, input int recovery, input int spacing, input int window,
                                  input int exit_span, input int read_latency, input int count, input int switch_every, input int switches);
    bit switched;
    bit rate_now;
    int issued;
    void'($value$plusargs("count=%d", count));
    clear_rows = 2;
    spread_rows = 2;
    spread_keys = 2;
    bring_up_registers[REG_CONTROL] = {14'd0, 1'b1, rate_lo};
    bring_up_registers[REG_T_REFI] = 16'(interval);
    if (recovery != 0) bring_up_registers[REG_T_RFC] = 16'(recovery);
    if (spacing != 0) bring_up_registers[REG_T_RRD] = 16'(spacing);
    if (window != 0) bring_up_registers[T_FAW_ADDRESS] = 16'(window);
    if (exit_span != 0) bring_up_registers[REG_T_XS] = 16'(exit_span);
    if (read_latency != 0) bring_up_registers[REG_T_RDLAT] = 16'(read_latency);
    u_rsp.mode = READY_ALWAYS;
    bring_up();
    $display("[%0.1f ns] %s, T_REFI %0d, T_RFC %0d, T_RRD %0d, T_FAW %0d, T_XS %0d, T_RDLAT %0d, %0d random requests over rows %0d and %0d, up to 48 open, %0d rate switches",
             now_ns(), rate_lo ? "425 MHz after the tag clear" : "850 MHz", interval, u_dram.t_rfc, u_dram.t_rrd, u_dram.t_faw, u_dram.t_xs,
             u_dram.t_rdlat, count, clear_first, (clear_first + 1) % 16384, switches);
    report_ref_bound();

    // no response for 50 us with requests open ends the run
    fork
      begin : stall_watch
        int answered;
        real since;
        answered = u_scoreboard.responses;
        since = now_ns();
        forever begin
          #1000;
          if (u_scoreboard.responses != answered || u_scoreboard.open_count() == 0) begin
            answered = u_scoreboard.responses;
            since = now_ns();
          end else if (now_ns() - since > 50000.0) begin
            bench_fail($sformatf("refresh rule: no response for 50 us with %0d requests open, %0d answered, %0d REF", u_scoreboard.open_count(),
                                 u_scoreboard.responses, u_dram.refresh_count));
          end
        end
      end
    join_none

    // traffic, with a rate switch after every switch_every requests
    issued = 0;
    switched = 1;
    rate_now = rate_lo;
    for (int index = 0; index < switches; index++) begin
      spread_traffic(switch_every, 48);
      issued += switch_every;
      while (!switched) begin
        @(negedge ck_fab);
      end
      rate_now = !rate_now;
      switched = 0;
      fork
        begin
          switch_rate(rate_now);
          switched = 1;
        end
      join_none
    end
    spread_traffic(count - issued, 48);
    while (!switched) begin
      @(negedge ck_fab);
    end
    wait_quiet(200000.0, "refresh rule traffic");
    disable stall_watch;
    $display("[%0.1f ns] %0d requests answered, longest request to response %0.1f ns (id %0d)", now_ns(), u_scoreboard.responses,
             u_scoreboard.longest_wait_ns, u_scoreboard.longest_wait_id);
    check_refresh_window(interval, 1);
  endtask

  // Drains at T_RFC = 16 x T_REFI / r - 1 at 425 MHz, T_RRD 2 and T_RDLAT 31, switching between the
  // rates under traffic. Long accesses let banks become late in the drain, and a late REF just
  // before the last access ends holds the sweep for that bank's T_RFC. The run fails unless some
  // sweep waited so.
  task automatic run_refresh_drain_edge();
    run_refresh_rule(0, 32, 255, 2, 0, 0, 31, 900, 100, 8);
    $display("[%0.1f ns] %0d sweeps, %0d late REF before them, %0d sweep REF held by the T_RFC of a late REF", now_ns(), u_dram.sweeps,
             u_dram.sweep_late_refs, u_dram.sweep_rfc_waits);
    $display("FIGURE refresh_drain_edge_rfc_waits %0d", u_dram.sweep_rfc_waits);
    if (u_dram.sweep_rfc_waits == 0) begin
      bench_fail("refresh drain edge: no sweep waited for the T_RFC of a late REF made in its drain");
    end
  endtask

  // Sixteen late REFs after SRX at T_RRD 1 go 2 cycles apart, so at T_XS 225 the last lands in
  // cycle 255 after SRX, the last cycle of the window of 32 x T_REFI. The window leaves 126 cycles
  // from a bank's due point, so the bench run keeps traffic to a few open requests to avoid accesses
  // that hold a row longer than that. With 48 open the window is missed.
  task automatic run_refresh_limit_rrd1(input int open);
    int count;
    count = 300;
    void'($value$plusargs("open=%d", open));
    void'($value$plusargs("count=%d", count));
    clear_rows = 2;
    spread_rows = 2;
    spread_keys = 2;
    bring_up_registers[REG_CONTROL] = {14'd0, 1'b1, 1'b0};
    bring_up_registers[REG_T_REFI] = 16'd8;
    bring_up_registers[REG_T_RRD] = 16'd1;
    bring_up_registers[REG_T_XS] = 16'd225;
    u_rsp.mode = READY_ALWAYS;
    bring_up();
    $display("[%0.1f ns] 850 MHz, T_REFI 8, T_RRD 1, T_XS 225, last of 16 REFs due by cycle %0d after SRX, window %0d cycles",
             now_ns(), u_dram.t_xs + 15 * u_dram.ref_gap_least(), 32 * u_dram.t_refi);
    $display("[%0.1f ns] %0d cycles after SRX checked for a waiting late REF before the first ACT, %0d REF checked for the 2-cycle gap",
             now_ns(), u_dram.exit_run_checks, u_dram.ref_gap_checks);
    report_ref_bound();
    spread_traffic(count, open);
    wait_quiet(200000.0, "refresh limit traffic");
    $display("[%0.1f ns] %0d requests answered, up to %0d open, longest request to response %0.1f ns (id %0d)", now_ns(),
             u_scoreboard.responses, open, u_scoreboard.longest_wait_ns, u_scoreboard.longest_wait_id);
    check_refresh_window(8, 1);
  endtask

  // Rate switches under traffic while granted accesses wait for their ACTs behind the window, so
  // that banks become due with an access waiting. In the drain no bank that is not due activates
  // meanwhile. The run fails unless that hold judged some ACT.
  task automatic run_refresh_drain_hold();
    int interval;
    int recovery;
    int spacing;
    int window;
    int read_latency;
    int switch_every;
    int switches;
    interval = 40;
    recovery = 0;
    spacing = 3;
    window = 63;
    read_latency = 31;
    switch_every = 25;
    switches = 8;
    void'($value$plusargs("t_refi=%d", interval));
    void'($value$plusargs("t_rfc=%d", recovery));
    void'($value$plusargs("t_rrd=%d", spacing));
    void'($value$plusargs("t_faw=%d", window));
    void'($value$plusargs("t_rdlat=%d", read_latency));
    void'($value$plusargs("switch_every=%d", switch_every));
    void'($value$plusargs("switches=%d", switches));
    run_refresh_rule(0, interval, recovery, spacing, window, 0, read_latency, switch_every * switches + 200, switch_every, switches);
    $display("[%0.1f ns] %0d sweeps, %0d ACT of a due bank in a drain, %0d earlier ACTs judged by the due bank's hold", now_ns(), u_dram.sweeps,
             u_dram.due_act_checks, u_dram.due_hold_judged);
    $display("FIGURE refresh_drain_hold_judged %0d", u_dram.due_hold_judged);
    if (u_dram.due_hold_judged == 0) begin
      bench_fail("refresh drain hold: no ACT went while a due bank's access waited for its ACT in a drain");
    end
  endtask

  // Registers written between the ring's release and the controller's, then bring-up. The first
  // REF goes to bank 0, which is ready at the first tick of the programmed T_REFI after SRX and late
  // at the fifth, and must be on the pins within the late bound after that.
  task automatic run_ring_powerup(input int interval);
    logic [15:0] value;
    int exit_span;
    int least;
    int most;
    int since;
    real limit;
    void'($value$plusargs("t_refi=%d", interval));
    if (!$value$plusargs("t_xs=%d", exit_span)) begin
      exit_span = 192;
    end
    clear_first = 0;
    clear_rows = 2;
    u_dram.complete_least = 8;
    u_dram.complete_spread = 21;
    u_ring.release_holdoff = 3;
    power_up_ring(75.0, 0);
    $display("[%0.1f ns] rst_ring_n released", now_ns());
    program_register(REG_T_XS, 16'(exit_span));
    program_register(REG_CLEAR_ROWS, 16'd2);
    if (interval != 0) begin
      program_register(REG_T_REFI, 16'(interval));
    end
    u_ring.read_register(REG_T_XS, value);
    if (value != 16'(exit_span)) bench_fail($sformatf("ring_powerup: T_XS reads %0d, %0d written", value, exit_span));
    u_ring.read_register(REG_CLEAR_ROWS, value);
    if (value != 16'd2) bench_fail($sformatf("ring_powerup: CLEAR_ROWS reads %0d, 2 written", value));
    if (interval != 0) begin
      u_ring.read_register(REG_T_REFI, value);
      if (value != 16'(interval)) bench_fail($sformatf("ring_powerup: T_REFI reads %0d, %0d written", value, interval));
    end
    #20;
    rst_ctl_n = 1'b1;
    rst_fab_n = 1'b1;
    $display("[%0.1f ns] rst_ctl_n released, T_XS %0d, CLEAR_ROWS 2, T_REFI %0d", now_ns(), exit_span, u_dram.t_refi);
    wait_ready(20000.0, "bring-up");
    if (!clear_has_ended() || u_dram.clear_accesses != 32) begin
      bench_fail($sformatf("ring_powerup: %0d tag clear accesses, 2 rows of 16 banks asked", u_dram.clear_accesses));
    end

    // first REF after SRX
    least = u_dram.t_refi - 2;
    most = 5 * u_dram.t_refi + 2 + u_dram.ref_gap_least() + 4;
    limit = now_ns() + real'(most) * period_hi_ns + 1000.0;
    while (u_dram.refresh_cycles.size() <= u_dram.exit_refresh_index) begin
      @(negedge ck_fab);
      if (now_ns() > limit) bench_fail("ring_powerup: no REF after bring-up");
    end
    since = u_dram.refresh_cycles[u_dram.exit_refresh_index] - u_dram.exit_cycle;
    $display("[%0.1f ns] first REF to bank %0d, %0d cycles after SRX, T_REFI %0d", now_ns(), u_dram.refresh_banks[u_dram.exit_refresh_index],
             since, u_dram.t_refi);
    if (u_dram.refresh_banks[u_dram.exit_refresh_index] != 0) begin
      bench_fail($sformatf("ring_powerup: first REF after SRX to bank %0d, bank 0 is ready first", u_dram.refresh_banks[u_dram.exit_refresh_index]));
    end
    if (since < least || since > most) begin
      bench_fail($sformatf("ring_powerup: first REF %0d cycles after SRX, T_REFI %0d asks %0d to %0d", since, u_dram.t_refi, least, most));
    end
    send(OP_FILL, line_address(3, 1, 0));
    send(OP_READ, line_address(3, 1, 0));
  endtask

  // Called 0.15 ns after a falling edge of ck_fab, this asserts rst_fab_n 0.35 ns before the rising
  // edge E1, as if its synchroniser caught it only at the next edge. The port is raised for 20 ps across E1, so the synchroniser, the only logic that
  // samples it there, still sees the old value, while the L3 saw ready and valid forced to 0. With
  // +on_time_capture the port stays low, to show the run passes without the late capture.
  task automatic late_fab_reset(input real hold_ns);
    bit late;
    late = !$test$plusargs("on_time_capture");
    u_scoreboard.on_fab_reset(now_ns(), ctl_period_ns());
    rst_fab_n = 1'b0;
    #0.34;
    if (late) begin
      rst_fab_n = 1'b1;
    end
    #0.02;
    rst_fab_n = 1'b0;
    if (late) begin
      $display("[%0.1f ns] rst_fab_n asserted and caught one ck_fab edge late, %0d requests await a kept EVICT", now_ns(), u_scoreboard.open_count());
    end else begin
      $display("[%0.1f ns] rst_fab_n asserted and caught on time, %0d requests await a kept EVICT", now_ns(), u_scoreboard.open_count());
    end
    #(hold_ns);
    @(negedge ck_fab);
    rst_fab_n = 1'b1;
    u_rsp.mode = READY_ALWAYS;
    u_rsp.release_hold();
  endtask

  // The L3 takes an EVICT's last beat and rst_fab_n falls +repeat_delay ns later (0.5 by default).
  // The block may send that EVICT again before l3_req_ready rises.
  task automatic evict_taken_before_reset();
    real delay;
    real limit;
    if (!$value$plusargs("repeat_delay=%f", delay)) begin
      delay = 0.5;
    end
    for (int key = 0; key < 29; key++) begin
      send(OP_WRITE, line_address(4, 1, key));
    end
    wait_quiet(50000.0, "second dirty set");
    u_rsp.hold_after_first_beat = 1;
    send(OP_WRITE, line_address(4, 1, 29));
    limit = now_ns() + 20000.0;
    while (!(u_rsp.holding && l3_rsp_valid === 1'b1 && l3_rsp_last === 1'b1 && l3_rsp_type === RSP_EVICT)) begin
      @(negedge ck_fab);
      if (now_ns() > limit) bench_fail("reset_fab_late: no second EVICT reached its last beat");
    end
    @(negedge ck_fab);
    u_rsp.release_hold();
    @(posedge ck_fab);
    #(delay);
    u_scoreboard.on_fab_reset(now_ns(), ctl_period_ns());
    rst_fab_n = 1'b0;
    $display("[%0.1f ns] rst_fab_n asserted %0.2f ns after the L3 took the last beat of an EVICT", now_ns(), delay);
    #60;
    @(negedge ck_fab);
    rst_fab_n = 1'b1;
    wait_ready(30000.0, "the drain after a fabric reset just after an EVICT");
    u_scoreboard.on_fab_ready();
    $display("[%0.1f ns] drain ended, %0d EVICT sent again", now_ns(), u_scoreboard.evicts_repeated);
    wait_quiet(20000.0, "after the fabric reset just after an EVICT");
  endtask

  task automatic run_reset_fab_late();
    string side;
    logic [41:0] address;
    logic [511:0] burst;
    logic [47:0] entry;
    logic [13:0] row;
    int id;
    real limit;
    if (!$value$plusargs("late_side=%s", side)) begin
      side = "both";
    end
    bring_up();

    // an EVICT whose last beat is offered with l3_rsp_ready 1 as the reset comes
    if (side != "request") begin
      for (int key = 0; key < 29; key++) begin
        send(OP_WRITE, line_address(2, 1, key));
      end
      wait_quiet(50000.0, "dirty set");
      u_rsp.mode = READY_ALWAYS;
      u_rsp.hold_after_first_beat = 1;
      id = send_with_id(OP_WRITE, line_address(2, 1, 29), 0);
      limit = now_ns() + 20000.0;
      while (!(u_rsp.holding && l3_rsp_valid === 1'b1 && l3_rsp_last === 1'b1 && l3_rsp_type === RSP_EVICT)) begin
        @(negedge ck_fab);
        if (now_ns() > limit) bench_fail("reset_fab_late: no EVICT reached its last beat");
      end
      #100;
      @(negedge ck_fab);
      u_rsp.release_hold();
      #0.15;
      $display("[%0.1f ns] last beat of the EVICT of id %0d offered with l3_rsp_ready 1", now_ns(), l3_rsp_id);
      late_fab_reset(60.0);
      wait_ready(30000.0, "the drain after a late fabric reset");
      foreach (u_scoreboard.outstanding[other]) begin
        if (u_scoreboard.outstanding[other].await_state == u_scoreboard.AWAIT_KEPT_EVICT) begin
          bench_fail($sformatf("reset_fab_late: l3_req_ready rose, but the kept EVICT of id %0d was not sent again, so its dirty line is lost", other));
        end
      end
      u_scoreboard.on_fab_ready();
      $display("[%0.1f ns] the EVICT cut by a late fabric reset was sent whole", now_ns());
      wait_quiet(20000.0, "after the late fabric reset");
      evict_taken_before_reset();
    end

    // a WRITE whose last beat is refused by the forced l3_req_ready
    if (side != "response") begin
      address = line_address(9, 5, 77);
      id = send_with_id(OP_WRITE, address, 40);
      limit = now_ns() + 20000.0;
      while (!(u_req.active && u_req.beat == 1 && u_req.current.id == 8'(id) && u_req.gap_left == 0)) begin
        @(negedge ck_fab);
        if (now_ns() > limit) bench_fail("reset_fab_late: the split write was not taken");
      end
      #0.15;
      $display("[%0.1f ns] last beat of WRITE id %0d offered with l3_req_ready %b", now_ns(), id, l3_req_ready);
      late_fab_reset(60.0);
      wait_ready(30000.0, "the drain after a late fabric reset");
      u_scoreboard.on_fab_ready();
      repeat (2000) @(negedge ck_fab);
      if (u_req.dropped_by_reset == 0) begin
        bench_fail("reset_fab_late: the refused beat was not dropped by the L3 agent");
      end
      row = address[17:4];
      for (int burst_index = 0; burst_index < 3; burst_index++) begin
        burst = u_dram.burst_at({4'd9, row, 5'(burst_index)});
        for (int way = 10 * burst_index; way < 10 * burst_index + 10 && way < WAYS; way++) begin
          entry = burst[48 * (way % 10) +: 48];
          if (entry[24]) begin
            bench_fail($sformatf("reset_fab_late: WRITE id %0d, whose last beat l3_req_ready refused, ran in DRAM (bank 9 row %0d way %0d valid)", id, row, way));
          end
        end
      end
      $display("[%0.1f ns] the WRITE refused by a late fabric reset did not run", now_ns());
    end
  endtask

  // one test by name
  // Measurement runs, outside the bench list. +what picks hits, refresh or reset. The rate is
  // set before rst_ctl_n is released, so a 425 MHz run switches once during bring-up.
  task automatic run_measure();
    string what;
    int rate_mhz;
    if (!$value$plusargs("what=%s", what)) begin
      what = "hits";
    end
    if (!$value$plusargs("rate=%d", rate_mhz)) begin
      rate_mhz = 850;
    end
    if (rate_mhz != 850 && rate_mhz != 425) begin
      bench_fail($sformatf("measure: rate %0d, 850 or 425 asked", rate_mhz));
    end
    case (what)
      "hits": measure_hit_rate(rate_mhz == 425);
      "refresh": measure_refresh_delay(rate_mhz == 425);
      "reset": measure_resets();
      default: bench_fail($sformatf("measure: unknown measurement %s", what));
    endcase
  endtask

  task automatic measure_bring_up(input bit rate_lo);
    logic [15:0] status;
    real limit;
    if (rate_lo) begin
      bring_up_registers[REG_CONTROL] = 16'h0003;
    end
    bring_up();
    limit = now_ns() + 40000.0;
    do begin
      read_status(status);
      if (now_ns() > limit) begin
        bench_fail($sformatf("measure: STATUS %h, rate not settled after bring-up", status));
      end
    end while (status[2] != rate_lo || status[3] != 1'b0);
    if (dfi_frequency !== rate_lo) begin
      bench_fail("measure: dfi_frequency does not show the rate asked");
    end
  endtask

  // READ hits with the queue kept supplied and responses taken at once
  task automatic measure_hit_rate(input bit rate_lo);
    int read_latency;
    int window;
    int cycles;
    string order;
    real rate;
    int hit_responses;
    if (!$value$plusargs("t_rdlat=%d", read_latency)) begin
      read_latency = 9;
    end
    if (!$value$plusargs("t_faw=%d", window)) begin
      window = 0;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 5000;
    end
    if (!$value$plusargs("order=%s", order)) begin
      order = "turn";
    end
    if (order != "turn" && order != "random" && order != "independent") begin
      bench_fail($sformatf("measure: bank order %s, turn, random or independent asked", order));
    end
    bring_up_registers[REG_T_RDLAT] = 16'(read_latency);
    bring_up_registers[T_FAW_ADDRESS] = 16'(window);
    measure_bring_up(rate_lo);
    warm_lines(clear_rows, 2);
    $display("[%0.1f ns] measure hits: %s, T_RDLAT %0d, T_FAW %0d, banks %s, %0d cycles", now_ns(), rate_lo ? "425 MHz" : "850 MHz",
             read_latency, window, order == "turn" ? "in turn" : order == "random" ? "in random order in each round of 16" : "drawn alone for each request",
             cycles);
    if (order == "independent") begin
      measure_independent_hits(cycles, rate);
    end else begin
      measure_hits(cycles, order == "turn", rate, hit_responses);
    end
    if (u_scoreboard.type_count[RSP_MISS] != 0) begin
      bench_fail("measure: a READ of a warmed line missed");
    end
    $display("FIGURE measure_hits %0.1f", rate);
  endtask

  // Read hits whose bank is drawn alone for each request, so that a bank can come up twice in a row.
  // The rate is counted as in measure_hits.
  task automatic measure_independent_hits(input int cycles, output real rate);
    u_rsp.mode = READY_ALWAYS;
    fork
      begin : feed
        forever begin
          @(negedge ck_fab);
          while (direct_queue.size() < 4) begin
            send(OP_READ, line_address(random_below(16), random_below(clear_rows), random_below(2)));
          end
        end
      end
    join_none
    #1000;
    u_dram.window_start();
    while (u_dram.window_cycles < cycles) begin
      @(negedge ck_fab);
    end
    u_dram.window_stop();
    disable feed;
    direct_queue.delete();
    direct_ids.delete();
    wait_quiet(20000.0, "independent read stream");
    rate = 1000.0 * real'(u_dram.window_data_reads) / real'(u_dram.window_cycles);
    $display("[%0.1f ns] %0d data reads at the DFI in %0d cycles, %0.1f per 1000 cycles, T_RDLAT %0d", now_ns(), u_dram.window_data_reads,
             u_dram.window_cycles, rate, u_dram.t_rdlat);
  endtask

  // Time from a bank becoming due to its REF and from becoming late to its REF, by the DRAM model's
  // ages, and the longest REF gap against the window.
  task automatic measure_refresh_delay(input bit rate_lo);
    int interval;
    int count;
    int setting;
    int step_size;
    int due_wait;
    real longest_gap_ns;
    int longest_gap_bank;
    if (!$value$plusargs("t_refi=%d", interval)) begin
      interval = 30;
    end
    if (!$value$plusargs("count=%d", count)) begin
      count = 4000;
    end
    bring_up_registers[REG_T_REFI] = 16'(interval);

    // take other timing registers from the command line
    if ($value$plusargs("t_rfc=%d", setting)) bring_up_registers[REG_T_RFC] = 16'(setting);
    if ($value$plusargs("t_rrd=%d", setting)) bring_up_registers[REG_T_RRD] = 16'(setting);
    if ($value$plusargs("t_rdlat=%d", setting)) bring_up_registers[REG_T_RDLAT] = 16'(setting);
    if ($value$plusargs("t_faw=%d", setting)) bring_up_registers[T_FAW_ADDRESS] = 16'(setting);
    if ($value$plusargs("t_xs=%d", setting)) bring_up_registers[REG_T_XS] = 16'(setting);
    measure_bring_up(rate_lo);
    $display("[%0.1f ns] measure refresh: %s, T_REFI %0d, T_RFC %0d, T_RRD %0d, T_RDLAT %0d, T_FAW %0d, %0d random requests, up to 200 open",
             now_ns(), rate_lo ? "425 MHz" : "850 MHz", interval, u_dram.t_rfc, u_dram.t_rrd, u_dram.t_rdlat, u_dram.t_faw, count);
    spread_traffic(count, 200);
    wait_quiet(100000.0, "refresh traffic");

    // banks still due at the end count to now
    step_size = rate_lo ? 2 : 1;
    due_wait = u_dram.longest_due_wait;
    for (int bank = 0; bank < 16; bank++) begin
      if (u_dram.ages_known && u_dram.due_sure[bank] && (u_dram.cycle - u_dram.due_from[bank]) * step_size > due_wait) begin
        due_wait = (u_dram.cycle - u_dram.due_from[bank]) * step_size;
      end
    end

    // longest gap, with the banks still waiting counted to now
    longest_gap_ns = u_dram.longest_refresh_gap_ns;
    longest_gap_bank = u_dram.longest_refresh_gap_bank;
    for (int bank = 0; bank < 16; bank++) begin
      if (now_ns() - u_dram.last_refresh_ns[bank] > longest_gap_ns) begin
        longest_gap_ns = now_ns() - u_dram.last_refresh_ns[bank];
        longest_gap_bank = bank;
      end
    end
    $display("[%0.1f ns] %0d REF after the last SRX, due to REF at most %0d cycles of 850 MHz, late start to REF at most %0d ck_ctl cycles, ages %0d to %0d at REF",
             now_ns(), u_dram.refresh_banks.size() - u_dram.exit_refresh_index, due_wait, u_dram.longest_late_wait, u_dram.least_ref_age,
             u_dram.most_ref_age);
    $display("[%0.1f ns] longest REF gap %0.1f ns (bank %0d), window %0.1f ns", now_ns(), longest_gap_ns, longest_gap_bank,
             2.0 * 16.0 * real'(interval) * 1.176);
    $display("FIGURE measure_due_wait_cycles %0d", due_wait);
    $display("FIGURE measure_due_wait_ns %0.1f", real'(due_wait) * 1.176);
    $display("FIGURE measure_late_wait_cycles %0d", u_dram.longest_late_wait);
    $display("FIGURE measure_ref_gap_ns %0.1f", longest_gap_ns);
    $display("FIGURE measure_ref_window_ns %0.1f", 2.0 * 16.0 * real'(interval) * 1.176);
  endtask

  // Wait a random part of a few nanoseconds, so that resets meet every clock phase.
  task automatic random_phase();
    #(real'(random_below(4000)) / 1000.0);
  endtask

  // Controller reset at a random phase; returns the time from the assertion to l3_req_ready falling.
  task automatic ctl_reset_phase(input real hold_ns, output real fall_ns, output real release_ns);
    real asserted_ns;
    real limit;
    random_phase();
    ctl_reset_window = 1;
    u_scoreboard.on_ctl_reset();
    rst_ctl_n = 1'b0;
    asserted_ns = now_ns();
    limit = asserted_ns + 100.0;
    while (l3_req_ready !== 1'b0) begin
      #0.01;
      if (now_ns() > limit) begin
        bench_fail("measure: l3_req_ready still 1 100 ns after rst_ctl_n asserted");
      end
    end
    fall_ns = now_ns() - asserted_ns;
    #(hold_ns);
    random_phase();
    rst_ctl_n = 1'b1;
    release_ns = now_ns();
    u_scoreboard.on_ctl_release();
  endtask

  // Steps after a controller reset, seen at the ports: the rising ck_ctl_hi edge, counted from the
  // release, that launched dfi_init_start, cke (SRX), the first ACT and the last tag write of the
  // clear, and l3_req_ready rising in ns. Outputs are sampled at the falling edge after their launch.
  task automatic ctl_release_steps(input real release_ns, output int steps [4], output real ready_ns);
    int edges;
    real limit;
    foreach (steps[index]) begin
      steps[index] = -1;
    end
    ready_ns = -1.0;
    edges = 0;
    limit = release_ns + 200000.0;
    fork
      begin : count_edges
        forever begin
          @(posedge ck_ctl_hi);
          edges++;
        end
      end
    join_none
    while (ready_ns < 0.0) begin
      @(negedge ck_ctl_hi or negedge ck_fab);
      if (ck_ctl_hi === 1'b0) begin
        if (steps[0] < 0 && dfi_init_start === 1'b1) steps[0] = edges;
        if (steps[1] < 0 && dfi_cke_p1 === 1'b1) steps[1] = edges;
        if (steps[1] >= 0 && steps[2] < 0 && dfi_cs_n_p1 === 1'b0 && {dfi_ras_n_p1, dfi_cas_n_p1, dfi_we_n_p1} === 3'b011) begin
          steps[2] = edges;
        end
        if (steps[3] < 0 && clear_has_ended()) steps[3] = edges;
      end
      if (steps[3] >= 0 && l3_req_ready === 1'b1) ready_ns = now_ns() - release_ns;
      if (now_ns() > limit) begin
        bench_fail("measure: no l3_req_ready within 200 us of the controller's release");
      end
    end
    disable count_edges;
    ctl_reset_window = 0;
    u_scoreboard.on_ctl_ready();
  endtask

  // Fabric reset with the block idle (0), with hits and writes queued (1), or with writes that evict
  // dirty lines queued (2); returns the release to l3_req_ready.
  int evict_key = 29;

  task automatic fab_reset_closed(input int queued, output real closed_ns, output int open_at_reset);
    real released_ns;
    real limit;
    if (queued != 0) begin
      u_rsp.mode = READY_STALL;
      for (int index = 0; index < 24; index++) begin
        if (queued == 2 && index % 2 == 0) begin
          send(OP_WRITE, line_address((index % 4 == 0) ? 2 : 7, (index % 4 == 0) ? 1 : 3, evict_key));
          evict_key++;
        end else begin
          send((index % 3 == 0) ? OP_WRITE : OP_READ, line_address(index % 16, index % 2, index % 2));
        end
      end
      limit = now_ns() + 2000.0;
      while (direct_queue.size() != 0 && now_ns() < limit) begin
        @(negedge ck_fab);
      end
      repeat (random_below(300)) @(negedge ck_fab);
    end
    open_at_reset = u_scoreboard.open_count();
    @(negedge ck_fab);
    random_phase();
    u_scoreboard.on_fab_reset(now_ns(), ctl_period_ns());
    rst_fab_n = 1'b0;
    #(60.0);
    random_phase();
    rst_fab_n = 1'b1;
    released_ns = now_ns();
    u_rsp.mode = READY_ALWAYS;
    u_rsp.release_hold();
    limit = released_ns + 30000.0;
    while (l3_req_ready !== 1'b1) begin
      #0.01;
      if (now_ns() > limit) bench_fail("measure: the drain after a fabric reset did not end");
    end
    closed_ns = now_ns() - released_ns;
    u_scoreboard.on_fab_ready();
    wait_quiet(50000.0, "after the fabric reset");
  endtask

  // Reset timings at both rates over many phases
  task automatic measure_resets();
    bit rate_lo;
    int rate_mhz;
    int phases;
    int steps [4];
    int least [4];
    int most [4];
    real ready_ns;
    real fall_ns;
    real release_ns;
    real fall_range [2];
    real ready_range [2];
    real closed_ns;
    real closed_range [3][2];
    int kept_before;
    int open_at_reset;
    logic [15:0] status;
    real limit;
    void'($value$plusargs("rate=%d", rate_mhz));
    rate_lo = rate_mhz == 425;
    if (!$value$plusargs("phases=%d", phases)) begin
      phases = 16;
    end
    void'($value$plusargs("clear_rows=%d", clear_rows));
    measure_bring_up(rate_lo);
    warm_lines(2, 2);

    // fill two sets with dirty lines, so that later writes there evict
    for (int key = 0; key < 29; key++) begin
      send(OP_WRITE, line_address(2, 1, key));
      send(OP_WRITE, line_address(7, 3, key));
    end
    wait_quiet(50000.0, "dirty sets");
    $display("[%0.1f ns] measure resets: %s, CLEAR_ROWS %0d, %0d phases", now_ns(), rate_lo ? "425 MHz" : "850 MHz", clear_rows, phases);
    foreach (least[index]) begin
      least[index] = 1 << 30;
      most[index] = -1;
    end
    fall_range = '{1.0e9, -1.0};
    ready_range = '{1.0e9, -1.0};

    // controller resets, idle block
    for (int phase = 0; phase < phases; phase++) begin
      wait_ready(20000.0, "before a controller reset");
      ctl_reset_phase(60.0 + real'(random_below(40)), fall_ns, release_ns);
      ctl_release_steps(release_ns, steps, ready_ns);
      $display("[%0.1f ns] controller reset %0d: l3_req_ready fell %0.2f ns after assertion; from release, edge %0d init_start, %0d SRX, %0d first ACT, %0d clear end, l3_req_ready %0.1f ns",
               now_ns(), phase, fall_ns, steps[0], steps[1], steps[2], steps[3], ready_ns);
      foreach (steps[index]) begin
        if (steps[index] < least[index]) least[index] = steps[index];
        if (steps[index] > most[index]) most[index] = steps[index];
      end
      if (fall_ns < fall_range[0]) fall_range[0] = fall_ns;
      if (fall_ns > fall_range[1]) fall_range[1] = fall_ns;
      if (ready_ns < ready_range[0]) ready_range[0] = ready_ns;
      if (ready_ns > ready_range[1]) ready_range[1] = ready_ns;

      // the block comes back at 850 MHz and switches itself to 425 MHz
      if (rate_lo) begin
        limit = now_ns() + 40000.0;
        do begin
          read_status(status);
          if (now_ns() > limit) bench_fail("measure: no return to 425 MHz after the controller reset");
        end while (status[2] != 1'b1 || status[3] != 1'b0);
      end
    end

    // fabric resets, idle and with requests queued
    closed_range = '{'{1.0e9, -1.0}, '{1.0e9, -1.0}, '{1.0e9, -1.0}};
    // Keep to 60 fabric resets. A run of 300 stopped sending requests after about 80 resets with
    // traffic, which was not traced.
    for (int phase = 0; phase < 60; phase++) begin
      int kind;
      kept_before = u_scoreboard.kept_evicts_received;
      fab_reset_closed(phase % 3, closed_ns, open_at_reset);
      $display("[%0.1f ns] fabric reset %0d: %0d requests open, %0d kept EVICTs, l3_req_ready %0.2f ns after release", now_ns(), phase,
               open_at_reset, u_scoreboard.kept_evicts_received - kept_before, closed_ns);
      kind = (open_at_reset == 0) ? 0 : phase % 3;
      if (closed_ns < closed_range[kind][0]) closed_range[kind][0] = closed_ns;
      if (closed_ns > closed_range[kind][1]) closed_range[kind][1] = closed_ns;
    end

    $display("FIGURE measure_ctl_ready_fall_ns %0.2f %0.2f", fall_range[0], fall_range[1]);
    $display("FIGURE measure_init_start_edge %0d %0d", least[0], most[0]);
    $display("FIGURE measure_srx_edge %0d %0d", least[1], most[1]);
    $display("FIGURE measure_first_act_edge %0d %0d", least[2], most[2]);
    $display("FIGURE measure_clear_end_edge %0d %0d", least[3], most[3]);
    $display("FIGURE measure_ctl_ready_ns %0.1f %0.1f", ready_range[0], ready_range[1]);
    $display("FIGURE measure_fab_idle_ns %0.2f %0.2f", closed_range[0][0], closed_range[0][1]);
    $display("FIGURE measure_fab_queued_ns %0.2f %0.2f", closed_range[1][0], closed_range[1][1]);
    $display("FIGURE measure_fab_evicting_ns %0.2f %0.2f", closed_range[2][0], closed_range[2][1]);
  endtask

  task automatic run_named(input string name);
    case (name)
      "workload": run_workload();
      "mixed": run_mixed(0);
      "mixed_lo": run_mixed(1);
      "reset_fab": run_reset_fab();
      "reset_ctl": run_reset_ctl();
      "reset_ring": run_reset_ring();
      "rate_switch": run_rate_switch();
      "ring": run_ring();
      "write_starve": run_write_starve();
      "bank_stream": run_bank_stream();
      "rdlat": run_rdlat();
      "collide": run_collide();
      "refresh_rrd": run_refresh_rrd();
      "refresh_faw": run_refresh_faw();
      "refresh_faw_spread": run_refresh_faw_spread();
      "write_wait": run_write_wait();
      "refresh_slow": run_refresh_slow(30, 0);
      "refresh_slow_rfc": run_refresh_slow(45, 78);
      "refresh_held_lo": run_refresh_held(1, 32, 200, 8, 31, 0, 1500);
      "refresh_held_hi": run_refresh_held(0, 16, 200, 8, 31, 0, 1500);
      "refresh_held_rdlat9": run_refresh_held(0, 16, 200, 8, 9, 0, 1500);
      "refresh_clear_edge": run_refresh_held(0, 16, 240, 15, 31, 0, 2000);
      "refresh_edge_hi": run_refresh_held(0, 16, 255, 15, 31, 63, 300);
      "refresh_edge_lo": run_refresh_held(1, 32, 255, 15, 31, 63, 300);
      "refresh_faw_lo": run_refresh_rule(1, 32, 200, 8, 60, 0, 0, 600, 0, 0);
      "refresh_faw_hi": run_refresh_rule(0, 16, 200, 8, 60, 0, 0, 600, 0, 0);
      "refresh_faw_steady": run_refresh_rule(0, 16, 239, 12, 60, 0, 0, 2000, 0, 0);
      "refresh_exit_switch": run_refresh_rule(0, 32, 0, 12, 0, 255, 0, 600, 200, 1);
      "refresh_exit_hi": run_refresh_rule(0, 16, 0, 12, 0, 255, 0, 600, 0, 0);
      "refresh_spacing_hi": run_refresh_rule(0, 16, 240, 15, 0, 0, 0, 400, 0, 0);
      "refresh_largest_hi": run_refresh_rule(0, 16, 255, 15, 63, 0, 0, 400, 0, 0);
      "refresh_largest_lo": run_refresh_rule(1, 32, 255, 15, 63, 0, 0, 400, 0, 0);
      "refresh_limit_rrd": run_refresh_rule(0, 15, 0, 15, 0, 254, 0, 400, 0, 0);
      "refresh_limit_faw": run_refresh_rule(0, 12, 0, 4, 48, 227, 0, 400, 0, 0);
      "refresh_limit_rfc": run_refresh_rule(0, 16, 255, 0, 0, 0, 0, 400, 0, 0);
      "refresh_limit_all": run_refresh_rule(0, 15, 239, 15, 60, 254, 0, 400, 0, 0);
      "refresh_limit_rrd_switch": run_refresh_rule(0, 30, 0, 15, 0, 254, 0, 400, 150, 1);
      "refresh_limit_faw_switch": run_refresh_rule(0, 24, 0, 4, 48, 227, 0, 400, 150, 1);
      "refresh_limit_all_switch": run_refresh_rule(0, 30, 239, 15, 60, 254, 0, 400, 150, 1);
      "refresh_drain": run_refresh_rule(0, 32, 255, 8, 0, 0, 31, 800, 100, 6);
      "refresh_drain_wait": run_refresh_rule(0, 64, 30, 15, 60, 0, 31, 800, 100, 6);
      "refresh_drain_edge": run_refresh_drain_edge();
      "refresh_drain_hold": run_refresh_drain_hold();
      "refresh_limit_rrd1": run_refresh_limit_rrd1(4);
      "refresh_limit_rrd1_busy": run_refresh_limit_rrd1(48);
      "refresh_window_long_lo": run_refresh_held(1, 16, 127, 3, 31, 0, 1500);
      "ring_powerup": run_ring_powerup(0);
      "ring_powerup_refi": run_ring_powerup(600);
      "reset_fab_late": run_reset_fab_late();
      "measure": run_measure();
      default: bench_fail($sformatf("unknown run %s", name));
    endcase
  endtask

  function automatic real watchdog_of(input string name);
    case (name)
      "workload": return 60000.0;
      "rdlat": return 150000.0;
      "refresh_slow", "refresh_slow_rfc": return 250000.0;
      "refresh_held_lo", "refresh_held_hi", "refresh_held_rdlat9", "refresh_clear_edge", "refresh_window_long_lo": return 1500000.0;
      "refresh_edge_hi", "refresh_edge_lo": return 3000000.0;
      "refresh_faw_lo", "refresh_faw_hi", "refresh_faw_steady", "refresh_exit_switch", "refresh_exit_hi", "refresh_spacing_hi",
      "refresh_largest_hi", "refresh_largest_lo", "refresh_limit_rrd", "refresh_limit_faw", "refresh_limit_rfc", "refresh_limit_all",
      "refresh_limit_rrd_switch", "refresh_limit_faw_switch", "refresh_limit_all_switch", "refresh_drain", "refresh_drain_wait",
      "refresh_drain_edge", "refresh_drain_hold", "refresh_limit_rrd1", "refresh_limit_rrd1_busy": return 2000000.0;
      "measure": return 4000000.0;
      default: return 100000.0;
    endcase
  endfunction

  // Return the bench to its power-up state for the next test of a list. Every reset is asserted
  // together by the next bring-up, so the registers return to their defaults.
  task automatic restart_bench();
    bring_up_registers.delete();
    clear_rows = 8;
    clear_first = 16 + random_below(16000);
    tag_base = 24'(random32());
    open_limit = 0;
    spread_rows = 8;
    spread_keys = 3;
    job_kind = JOB_NONE;
    test_mode = 1'b0;
    u_rsp.mode = READY_ALWAYS;
    u_rsp.release_hold();
    u_ring.load_defaults();
    u_ring.release_holdoff = 5;
    u_dram.load_defaults();
    u_model.clear_all();
    u_scoreboard.restart();
    u_req.accepted = 0;
    u_req.dropped_by_reset = 0;
    u_req.blocked_cycles = 0;
    u_rsp.responses = 0;
    u_rsp.partial_dropped = 0;
    u_rsp.stalled_cycles = 0;
    rst_fab_n = 1'b0;
    rst_ctl_n = 1'b0;
    rst_ring_n = 1'b0;
    #100;
  endtask

  // start the runs named by +test, a comma-separated list run one after another
  initial begin
    string names [$];
    string word;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    word = "";
    for (int index = 0; index < test_name.len(); index++) begin
      if (test_name[index] == ",") begin
        names.push_back(word);
        word = "";
      end else begin
        word = {word, test_name.substr(index, index)};
      end
    end
    names.push_back(word);
    watchdog_ns = 0.0;
    foreach (names[index]) begin
      watchdog_ns += watchdog_of(names[index]);
    end
    u_scoreboard.trace = $test$plusargs("trace");
    u_dram.trace = $test$plusargs("dfitrace");
    foreach (names[index]) begin
      test_name = names[index];
      if (index == 0) begin
        seed_random(seed * 64'd1000003 + longint'(test_name.len()) * 64'd7919 + longint'(test_name.getc(0)) * 64'd31);
        clear_first = (test_name == "collide") ? 16380 : 16 + random_below(16000);
        tag_base = 24'(random32());
      end else begin
        restart_bench();
      end
      $display("[%0.1f ns] run %s, seed %0d, ck_ctl_hi %0.3f ns, tag clear rows %0d to %0d", now_ns(), test_name, seed, period_hi_ns,
               clear_first, clear_first + clear_rows - 1);
      run_named(test_name);
      finish_checks();
      $display("[%0.1f ns] run %s passed", now_ns(), test_name);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
