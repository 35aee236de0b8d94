// Command unit

module dcc_cmd
  import dcc_pkg::*;
#(
  parameter int CONTEXT_W = 2
) (
  input  logic ck_ctl,
  input  logic rst_ctl,
  input  logic rst_ctl_n,
  input  logic [4:0] t_rdlat,
  input  logic [4:0] t_wrlat,
  input  logic [4:0] t_wtr,
  input  logic [4:0] t_rtw,

  // bank engine
  input  logic [BANKS-1:0] act_ok,
  input  logic [BANKS-1:0] rd_ok,
  input  logic [BANKS-1:0] wr_ok,
  input  logic [BANKS-1:0] pre_ok,
  input  logic window_ok,
  output logic cmd_act_valid,
  output logic [BANK_W-1:0] cmd_act_bank,
  output logic cmd_pre_valid,
  output logic [BANK_W-1:0] cmd_pre_bank,
  output logic cmd_rd_valid,
  output logic [BANK_W-1:0] cmd_rd_bank,
  output logic cmd_wr_valid,
  output logic [BANK_W-1:0] cmd_wr_bank,
  input  logic maint_valid,
  input  logic [1:0] maint_kind,
  input  logic [BANK_W-1:0] maint_bank,
  output logic maint_ack,
  input  logic cke,

  // access table
  input  logic [BANKS-1:0] act_request,
  input  logic [BANKS-1:0] pre_request,
  input  logic [BANKS-1:0] start_request,
  input  logic [BANKS-1:0] bank_due,
  input  logic [BANKS-1:0] due_older,
  input  logic [BANKS-1:0][ROW_W-1:0] bank_row,
  input  logic [BANKS-1:0][TAG_W-1:0] bank_tag,
  input  logic [BANKS-1:0][1:0] bank_op,
  input  logic [BANKS-1:0][CONTEXT_W-1:0] bank_context,
  input  logic [BANKS-1:0][LINE_W-1:0] bank_rline,
  output logic [BANKS-1:0] act_grant,
  output logic [BANKS-1:0] pre_grant,
  output logic [BANKS-1:0] start_grant,
  output logic start_valid,

  // data read from the tag unit
  input  logic data_read_valid,
  input  logic [BANK_W-1:0] data_read_bank,
  input  logic [COL_W-1:0] data_read_column,
  input  logic data_slot_empty,

  // write engine
  input  logic write_overdue,
  input  logic columns_busy,
  input  logic write_request,
  input  logic [BANK_W-1:0] write_bank,
  input  logic [COL_W-1:0] write_column,
  output logic write_grant,

  // read return tracker head
  input  logic return_valid,
  output logic head_valid,
  output logic head_is_data,
  output logic [BANK_W-1:0] head_bank,
  output logic [1:0] head_burst,
  output logic [TAG_W-1:0] head_tag,
  output logic [1:0] head_op,
  output logic [CONTEXT_W-1:0] head_context,
  output logic [LINE_W-1:0] head_rline,

  // DFI command
  output logic [13:0] dfi_address_p0,
  output logic [13:0] dfi_address_p1,
  output logic [3:0] dfi_bank_p0,
  output logic [3:0] dfi_bank_p1,
  output logic dfi_cs_n_p0,
  output logic dfi_cs_n_p1,
  output logic dfi_ras_n_p0,
  output logic dfi_ras_n_p1,
  output logic dfi_cas_n_p0,
  output logic dfi_cas_n_p1,
  output logic dfi_we_n_p0,
  output logic dfi_we_n_p1,
  output logic dfi_cke_p0,
  output logic dfi_cke_p1,
  output logic dfi_rddata_en_p0,
  output logic dfi_rddata_en_p1
);

  // The map reaches the data slot of the largest read latency (3 + 31 + 5) plus one.
  localparam int MAP_DEPTH = 48;
  localparam int MAP_W = $clog2(MAP_DEPTH);
  localparam int TRACKER_DEPTH = 32;
  localparam int TRACKER_W = $clog2(TRACKER_DEPTH);

  // derive tag-read offsets and slot positions from the latencies
  logic [1:0] offset1;
  logic [1:0] offset2;
  logic [1:0] offset1_q;
  logic [1:0] offset2_q;
  logic [MAP_W-1:0] data_position_q;
  logic [6:0] write_window_q;
  logic [MAP_DEPTH-1:0] window_mask_q;
  logic [4:0] t_rtw_q;
  logic long_latency_q;

  always_comb begin
    case (t_rdlat[1:0])
      2'd3: begin
        offset1 = 2'd1;
        offset2 = 2'd3;
      end
      2'd2: begin
        offset1 = 2'd2;
        offset2 = 2'd3;
      end
      default: begin
        offset1 = 2'd1;
        offset2 = 2'd2;
      end
    endcase
  end

  always_ff @(posedge ck_ctl) begin
    if (rst_ctl) begin
      offset1_q <= 2'd1;
      offset2_q <= 2'd2;
      data_position_q <= MAP_W'(DEF_T_RDLAT + 7);
      write_window_q <= 7'(DEF_T_WRLAT + 1 + DEF_T_WTR);
      window_mask_q <= '0;
      t_rtw_q <= 5'(DEF_T_RTW);
      long_latency_q <= 1'b0;
    end else begin
      offset1_q <= offset1;
      offset2_q <= offset2;
      data_position_q <= MAP_W'(offset2) + MAP_W'(t_rdlat) + MAP_W'(5);
      write_window_q <= 7'(t_wrlat) + 7'(t_wtr) + 7'd1;
      for (int i = 0; i < MAP_DEPTH; i++) begin
        window_mask_q[i] <= (7'(i) <= 7'(t_wrlat) + 7'(t_wtr) + 7'd1);
      end
      t_rtw_q <= t_rtw;
      long_latency_q <= t_rdlat > 5'd30;
    end
  end

  // booking map, bit i is the slot i cycles ahead
  logic [MAP_DEPTH-1:0] booked;
  logic [MAP_DEPTH-1:0] data_booked;
  logic [5:0] read_age;
  logic [6:0] write_age;

  // check the four slots of a start in the next cycle
  logic slots_free;

  assign slots_free = !booked[1]
                    && !booked[MAP_W'(offset1_q) + MAP_W'(1)]
                    && !booked[MAP_W'(offset2_q) + MAP_W'(1)]
                    && !booked[data_position_q]
                    && !data_booked[data_position_q - MAP_W'(1)]
                    && !data_booked[data_position_q + MAP_W'(1)];

  // allow a write only clear of booked reads and after the read turnaround
  logic window_clear;

  assign window_clear = !(|(booked & window_mask_q));
  assign write_grant = write_request && wr_ok[write_bank] && window_clear && (read_age >= 6'(t_rtw_q));

  // Hold new tag reads once a write is overdue. The hold lasts until the booked reads have issued and
  // no access reads tags or waits to write, so it drains the writes of every access started before it.
  logic starve_hold;

  always_ff @(posedge ck_ctl) begin
    if (rst_ctl) begin
      starve_hold <= 1'b0;
    end else begin
      starve_hold <= (starve_hold || write_overdue) && (columns_busy || (|booked));
    end
  end

  // reserve tracker entries when the read latency exceeds its depth
  logic [5:0] reserved;
  logic tracker_room;

  assign tracker_room = !long_latency_q || (reserved <= 6'(TRACKER_DEPTH - 4));

  // Starts keep to a four-cycle frame so that the three tag slots and the data slot of successive
  // accesses interleave on the four residues instead of fragmenting the column bus.
  logic [1:0] frame;

  always_ff @(posedge ck_ctl) begin
    if (rst_ctl) begin
      frame <= '0;
    end else begin
      frame <= frame + 2'd1;
    end
  end

  // Pick a bank to start its tag reads. A bank due for refresh starts ahead of the round robin,
  // because its REF waits for the access, and of the due banks the one due longest goes first.
  // The pointer stays put then, so the bank passed over keeps its turn.
  logic start_any;
  logic [BANKS-1:0] start_onehot;
  logic [BANK_W-1:0] start_bank;
  logic start_allowed;
  logic turn_any;
  logic [BANKS-1:0] turn_onehot;
  logic [BANK_W-1:0] turn_bank;
  logic due_start_any;
  logic [BANKS-1:0] due_start_onehot;
  logic [BANK_W-1:0] due_start_bank;
  logic older_start_any;
  logic [BANKS-1:0] older_start_onehot;
  logic [BANK_W-1:0] older_start_bank;

  dcc_round_robin #(
    .WIDTH (BANKS)
  ) u_start_pick (
    .clk (ck_ctl),
    .rst (rst_ctl),
    .request (start_request & rd_ok),
    .advance (start_valid && !due_start_any),
    .grant_valid (turn_any),
    .grant_onehot (turn_onehot),
    .grant_index (turn_bank)
  );

  dcc_priority_encoder #(
    .WIDTH (BANKS)
  ) u_due_start_pick (
    .request (start_request & rd_ok & bank_due),
    .found (due_start_any),
    .onehot (due_start_onehot),
    .index (due_start_bank)
  );

  dcc_priority_encoder #(
    .WIDTH (BANKS)
  ) u_older_start_pick (
    .request (start_request & rd_ok & bank_due & due_older),
    .found (older_start_any),
    .onehot (older_start_onehot),
    .index (older_start_bank)
  );

  always_comb begin
    start_any = turn_any;
    if (older_start_any) begin
      start_onehot = older_start_onehot;
      start_bank = older_start_bank;
    end else if (due_start_any) begin
      start_onehot = due_start_onehot;
      start_bank = due_start_bank;
    end else begin
      start_onehot = turn_onehot;
      start_bank = turn_bank;
    end
  end

  assign start_allowed = frame == 2'd0 && slots_free && (write_age >= write_window_q) && !starve_hold && tracker_room && !write_grant;
  assign start_valid = start_any && start_allowed;
  assign start_grant = start_allowed ? start_onehot : '0;

  // book the slots and track read and write ages
  always_ff @(posedge ck_ctl) begin
    if (rst_ctl) begin
      booked <= '0;
      data_booked <= '0;
      read_age <= '1;
      write_age <= '1;
      reserved <= '0;
    end else begin
      booked <= booked >> 1;
      data_booked <= data_booked >> 1;
      if (start_valid) begin
        booked[0] <= 1'b1;
        booked[MAP_W'(offset1_q)] <= 1'b1;
        booked[MAP_W'(offset2_q)] <= 1'b1;
        booked[data_position_q - MAP_W'(1)] <= 1'b1;
        data_booked[data_position_q - MAP_W'(1)] <= 1'b1;
      end
      if (booked[0]) begin
        read_age <= 6'd1;
      end else if (read_age != '1) begin
        read_age <= read_age + 6'd1;
      end
      if (write_grant) begin
        write_age <= 7'd1;
      end else if (write_age != '1) begin
        write_age <= write_age + 7'd1;
      end
      reserved <= reserved + (start_valid ? 6'd4 : 6'd0) - 6'(return_valid && head_valid) - 6'(data_slot_empty);
    end
  end

  // plan the three tag reads of the started access
  logic [3:0] plan_valid;
  logic [3:0][1:0] plan_burst;
  logic [BANK_W-1:0] tag_bank;

  always_ff @(posedge ck_ctl) begin
    if (rst_ctl) begin
      plan_valid <= '0;
      plan_burst <= '0;
      tag_bank <= '0;
    end else begin
      plan_valid <= plan_valid >> 1;
      plan_burst <= plan_burst >> 2;
      if (start_valid) begin
        plan_valid[0] <= 1'b1;
        plan_burst[0] <= 2'd0;
        plan_valid[offset1_q] <= 1'b1;
        plan_burst[offset1_q] <= 2'd1;
        plan_valid[offset2_q] <= 1'b1;
        plan_burst[offset2_q] <= 2'd2;
        tag_bank <= start_bank;
      end
    end
  end

  // select the column command of this cycle
  logic tag_issue;
  logic column_read;
  logic [BANK_W-1:0] column_bank;
  logic [COL_W-1:0] column_address;

  assign tag_issue = plan_valid[0];
  assign column_read = tag_issue || data_read_valid;

  always_comb begin
    if (tag_issue) begin
      column_bank = tag_bank;
      column_address = COL_W'(plan_burst[0]);
    end else if (data_read_valid) begin
      column_bank = data_read_bank;
      column_address = data_read_column;
    end else begin
      column_bank = write_bank;
      column_address = write_column;
    end
  end

  assign cmd_rd_valid = column_read;
  assign cmd_rd_bank = column_bank;
  assign cmd_wr_valid = write_grant;
  assign cmd_wr_bank = write_bank;

  // load the phase-0 command register
  logic p0_cs_n;
  logic p0_ras_n;
  logic p0_cas_n;
  logic p0_we_n;
  logic rddata_en;

  always_ff @(posedge ck_ctl) begin
    if (rst_ctl) begin
      dfi_address_p0 <= '0;
      dfi_bank_p0 <= '0;
      p0_cs_n <= 1'b1;
      p0_ras_n <= 1'b1;
      p0_cas_n <= 1'b1;
      p0_we_n <= 1'b1;
      rddata_en <= 1'b0;
    end else begin
      dfi_address_p0 <= (column_read || write_grant) ? 14'(column_address) : '0;
      dfi_bank_p0 <= (column_read || write_grant) ? column_bank : '0;
      p0_cs_n <= !(column_read || write_grant);
      p0_ras_n <= 1'b1;
      p0_cas_n <= !(column_read || write_grant);
      p0_we_n <= !write_grant;
      rddata_en <= column_read;
    end
  end

  // Pick a row command with maintenance first, then activate, then precharge, each to the lowest
  // bank. Every bank asks for one of each per access, so the fixed order starves none, and the
  // valids come from plain reductions because they return to the bank engine in the same cycle.
  // Activates go first because tRRD already spaces them, which leaves cycles for precharges.
  logic pre_any;
  logic [BANKS-1:0] pre_onehot;
  logic [BANK_W-1:0] pre_pick;
  logic act_any;
  logic [BANKS-1:0] act_onehot;
  logic [BANK_W-1:0] act_pick;
  logic act_go;
  logic row_grant;
  logic row_is_act;
  logic [BANK_W-1:0] row_bank;
  logic [BANK_W-1:0] address_bank;

  dcc_priority_encoder #(
    .WIDTH (BANKS)
  ) u_pre_pick (
    .request (pre_request & pre_ok),
    .found (pre_any),
    .onehot (pre_onehot),
    .index (pre_pick)
  );

  dcc_priority_encoder #(
    .WIDTH (BANKS)
  ) u_act_pick (
    .request (act_request & act_ok),
    .found (act_any),
    .onehot (act_onehot),
    .index (act_pick)
  );

  // Hold a chosen ACT while the four-activate window is full or a REF waits, and let a PRE go instead.
  // The row address keeps release 1.3's select, which names the ACT's bank whenever an ACT goes, so
  // that the ECO reuses the routed address mux.
  assign act_go = act_any && window_ok;
  assign cmd_act_valid = !maint_valid && act_go;
  assign cmd_pre_valid = !maint_valid && !act_go && pre_any;
  assign row_grant = cmd_act_valid || cmd_pre_valid;
  assign row_is_act = act_go;
  assign row_bank = act_go ? act_pick : pre_pick;
  assign address_bank = act_any ? act_pick : pre_pick;
  assign cmd_pre_bank = pre_pick;
  assign cmd_act_bank = act_pick;
  assign pre_grant = cmd_pre_valid ? pre_onehot : '0;
  assign act_grant = cmd_act_valid ? act_onehot : '0;
  assign maint_ack = maint_valid;

  // load the phase-1 command register
  logic p1_cs_n;
  logic p1_ras_n;
  logic p1_cas_n;
  logic p1_we_n;
  logic cke_q;
  logic maint_command;

  assign maint_command = maint_valid && (maint_kind == MAINT_REF || maint_kind == MAINT_SRE);

  always_ff @(posedge ck_ctl) begin
    if (rst_ctl) begin
      dfi_address_p1 <= '0;
      dfi_bank_p1 <= '0;
      p1_cs_n <= 1'b1;
      p1_ras_n <= 1'b1;
      p1_cas_n <= 1'b1;
      p1_we_n <= 1'b1;
      cke_q <= 1'b0;
    end else begin
      cke_q <= cke;
      if (maint_valid) begin
        dfi_address_p1 <= '0;
        dfi_bank_p1 <= (maint_kind == MAINT_REF) ? maint_bank : '0;
        p1_cs_n <= !maint_command;
        p1_ras_n <= !maint_command;
        p1_cas_n <= !maint_command;
        p1_we_n <= 1'b1;
      end else if (row_grant) begin
        dfi_address_p1 <= row_is_act ? bank_row[address_bank] : '0;
        dfi_bank_p1 <= row_bank;
        p1_cs_n <= 1'b0;
        p1_ras_n <= 1'b0;
        p1_cas_n <= 1'b1;
        p1_we_n <= row_is_act;
      end else begin
        dfi_address_p1 <= '0;
        dfi_bank_p1 <= '0;
        p1_cs_n <= 1'b1;
        p1_ras_n <= 1'b1;
        p1_cas_n <= 1'b1;
        p1_we_n <= 1'b1;
      end
    end
  end

  // force select and clock enable off at once in reset
  assign dfi_cs_n_p0 = p0_cs_n || !rst_ctl_n;
  assign dfi_cs_n_p1 = p1_cs_n || !rst_ctl_n;
  assign dfi_ras_n_p0 = p0_ras_n;
  assign dfi_ras_n_p1 = p1_ras_n;
  assign dfi_cas_n_p0 = p0_cas_n;
  assign dfi_cas_n_p1 = p1_cas_n;
  assign dfi_we_n_p0 = p0_we_n;
  assign dfi_we_n_p1 = p1_we_n;
  assign dfi_cke_p0 = cke_q && rst_ctl_n;
  assign dfi_cke_p1 = cke_q && rst_ctl_n;
  assign dfi_rddata_en_p0 = rddata_en && rst_ctl_n;
  assign dfi_rddata_en_p1 = rddata_en && rst_ctl_n;

  // record every column read in issue order
  logic [TRACKER_DEPTH-1:0] entry_is_data;
  logic [TRACKER_DEPTH-1:0][BANK_W-1:0] entry_bank;
  logic [TRACKER_DEPTH-1:0][1:0] entry_burst;
  logic [TRACKER_W-1:0] write_pointer;
  logic [TRACKER_W-1:0] read_pointer;
  logic [TRACKER_W:0] count;
  logic pop;
  logic [TRACKER_W-1:0] next_pointer;
  logic [BANK_W-1:0] next_bank;

  assign pop = return_valid && head_valid;
  assign next_pointer = read_pointer + TRACKER_W'(pop);
  assign next_bank = entry_bank[next_pointer];

  always_ff @(posedge ck_ctl) begin
    if (rst_ctl) begin
      entry_is_data <= '0;
      entry_bank <= '0;
      entry_burst <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (column_read) begin
        entry_is_data[write_pointer] <= !tag_issue;
        entry_bank[write_pointer] <= column_bank;
        entry_burst[write_pointer] <= plan_burst[0];
        write_pointer <= write_pointer + TRACKER_W'(1);
      end
      read_pointer <= next_pointer;
      count <= count + (TRACKER_W+1)'(column_read) - (TRACKER_W+1)'(pop);
    end
  end

  // The head is reloaded from the entries every cycle so that the tag compare sees registered
  // fields. An entry pushed into an empty tracker reaches the head one cycle late, which is safe
  // because its burst returns two or more cycles after the read issues.
  always_ff @(posedge ck_ctl) begin
    if (rst_ctl) begin
      head_valid <= 1'b0;
      head_is_data <= 1'b0;
      head_bank <= '0;
      head_burst <= '0;
      head_tag <= '0;
      head_op <= '0;
      head_context <= '0;
      head_rline <= '0;
    end else begin
      head_valid <= count > (TRACKER_W+1)'(pop);
      head_is_data <= entry_is_data[next_pointer];
      head_bank <= next_bank;
      head_burst <= entry_burst[next_pointer];
      head_tag <= bank_tag[next_bank];
      head_op <= bank_op[next_bank];
      head_context <= bank_context[next_bank];
      head_rline <= bank_rline[next_bank];
    end
  end

endmodule
