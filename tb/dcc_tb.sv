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
      REG_CONTROL: begin
        if (value[1] && !u_dram.refresh_en) begin
          u_dram.restart_refresh_windows();
        end
        u_dram.refresh_en = value[1];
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
  task automatic power_up_ring();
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
    #100;
    @(negedge ck_ring);
    rst_ring_n = 1'b1;
    repeat (6) @(negedge ck_ring);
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

  // wait for the last responses, run the end checks and pass
  task automatic finish_run();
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
    $display("[%0.1f ns] DRAM: smallest margin to each timing rule, in cycles:%s; %0d precharges of closed banks", now_ns(), u_dram.margins(),
             u_dram.closed_bank_precharges);
    $display("[%0.1f ns] L3: %0d cycles with a request beat offered and not taken, %0d with a response beat offered and not taken",
             now_ns(), u_req.blocked_cycles, u_rsp.stalled_cycles);
    $display("BENCH PASS");
    $finish;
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
    bring_up();
    warm_lines(2, 2);
    for (int round = 0; round < 3; round++) begin
      mixed_traffic(60, banks, rows, 34, 0);
      switch_rate(1);
      mixed_traffic(60, banks, rows, 34, 0);
      wait_quiet(40000.0, "traffic at 425 MHz");
      mixed_traffic(20, banks, rows, 34, 0);
      switch_rate(0);
    end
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
    for (int address = 0; address <= 8'h12; address++) begin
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
  endtask

  task automatic run_collide();
    logic [41:0] line;
    logic [41:0] other;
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
    if (u_dram.refresh_count != 0) bench_fail("collide: REF issued with CONTROL.REFRESH_EN at 0");
  endtask

  // start the run named by +test

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    u_scoreboard.trace = $test$plusargs("trace");
    u_dram.trace = $test$plusargs("dfitrace");
    seed_random(seed * 64'd1000003 + longint'(test_name.len()) * 64'd7919 + longint'(test_name.getc(0)) * 64'd31);
    clear_first = (test_name == "collide") ? 16380 : 16 + random_below(16000);
    tag_base = 24'(random32());
    $display("[%0.1f ns] run %s, seed %0d, ck_ctl_hi %0.3f ns, tag clear rows %0d to %0d", now_ns(), test_name, seed, period_hi_ns,
             clear_first, clear_first + clear_rows - 1);
    case (test_name)
      "workload": begin
        watchdog_ns = 60000.0;
        run_workload();
      end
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
      default: bench_fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
