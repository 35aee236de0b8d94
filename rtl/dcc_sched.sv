// Request queue and scheduler

module dcc_sched
  import dcc_pkg::*;
(
  input  logic ck_ctl,
  input  logic rst_ctl,
  input  logic scan_en,
  input  cfg_t cfg,

  // request headers from the intake
  input  logic hdr_valid,
  input  req_hdr_t hdr_data,
  output logic hdr_pop,

  // response lines
  input  logic rline_avail,
  input  logic [LINE_W-1:0] rline_idx,
  output logic rline_take,

  // grant to the access path
  output logic acc_valid,
  output acc_t acc,
  input  logic acc_ready,

  // completion from the access path
  input  logic done_valid,
  input  logic [BANK_W-1:0] done_bank,

  // bank engine
  input  logic [BANKS-1:0] bank_block,
  output logic [BANKS-1:0] bank_busy,
  input  logic grant_halt,
  input  logic clear_start,
  output logic clear_done,

  // fabric reset drain
  input  logic fab_drain,
  output logic queue_empty
);

  localparam int DEPTH = QUEUE_DEPTH;
  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;
  localparam int SET_W = ROW_W + BANK_W;

  // Bit of the age triangle for entries first < second, set when first is older.
  function automatic int pair_index(int first, int second);
    return first * (2 * DEPTH - first - 1) / 2 + second - first - 1;
  endfunction

  // entry state
  logic [DEPTH-1:0] valid_q;
  logic [DEPTH-1:0][DEPTH-1:0] depend_q;
  logic [PAIRS-1:0] first_older_q;
  logic [DEPTH-1:0] eligible_q;

  // Payload registers have no reset because valid_q qualifies every use.
  // Per-entry state is packed, so that synthesis keeps one register per entry and bit instead of merging the entries
  // into wide memory words, whose flops then no longer carry the entry's name.
  logic [DEPTH-1:0][1:0] entry_op;
  logic [DEPTH-1:0][ID_W-1:0] entry_id;
  logic [DEPTH-1:0][TAG_W-1:0] entry_tag;
  logic [DEPTH-1:0][ROW_W-1:0] entry_row;
  logic [DEPTH-1:0][BANK_W-1:0] entry_bank;
  logic [DEPTH-1:0][LINE_W-1:0] entry_wline;

  // header stage
  logic [DEPTH-1:0] first_free_q;
  logic any_free_q;
  logic header_valid_q;
  logic [SET_W-1:0] header_set_q;
  logic [DEPTH-1:0] header_slot_q;

  // grant and reservation
  logic acc_valid_q;
  acc_t acc_q;
  logic [BANKS-1:0] bank_busy_q;
  logic [BANKS-1:0] bank_block_q;
  logic queue_empty_q;

  // tag clear
  logic clear_started_q;
  logic clear_active_q;
  logic clear_done_q;
  logic [ROW_W-1:0] clear_row_q;
  logic [ROW_W:0] clear_rows_left_q;
  logic [BANK_W-1:0] clear_bank_q;
  logic [BANKS-1:0] clear_held_q;

  // combinational terms
  logic [DEPTH-1:0] free_slots;
  logic [DEPTH-1:0] first_free;
  logic [DEPTH-1:0] insert;
  logic [DEPTH-1:0] match;
  logic [DEPTH-1:0] older [DEPTH];
  logic [DEPTH-1:0] eligible;
  logic [DEPTH-1:0] winner;
  logic [DEPTH-1:0] grant_entry;
  logic [DEPTH-1:0] valid_next;
  logic [BANKS-1:0] bank_free;
  logic [BANKS-1:0] bank_taken;
  logic [BANKS-1:0] bank_released;
  logic queue_go;
  logic clear_go;
  logic [1:0] pick_op;
  logic [ID_W-1:0] pick_id;
  logic [TAG_W-1:0] pick_tag;
  logic [ROW_W-1:0] pick_row;
  logic [BANK_W-1:0] pick_bank;
  logic [LINE_W-1:0] pick_wline;
  logic [BANK_W-1:0] grant_bank;

  // find the lowest free entry
  always_comb begin
    logic taken;
    taken = 1'b0;
    free_slots = ~(valid_q | insert);
    for (int i = 0; i < DEPTH; i++) begin
      first_free[i] = free_slots[i] && !taken;
      taken = taken || free_slots[i];
    end
  end

  // The free entry is chosen a cycle ahead. Entries freed in that cycle are
  // seen one cycle later, and the entry being inserted is excluded.
  always_ff @(posedge ck_ctl) begin
    if (rst_ctl) begin
      first_free_q <= '0;
      any_free_q <= 1'b0;
    end else begin
      first_free_q <= first_free;
      any_free_q <= |free_slots;
    end
  end

  // pop a header every other cycle at most
  assign hdr_pop = hdr_valid && !fab_drain && !header_valid_q && any_free_q;

  // write the payload into the free entry at the pop
  for (genvar i = 0; i < DEPTH; i++) begin : g_payload
    always_ff @(posedge ck_ctl) begin
      if (hdr_pop && first_free_q[i]) begin
        entry_op[i] <= (hdr_data.op == OP_CLEAR) ? OP_READ : hdr_data.op;
        entry_id[i] <= hdr_data.id;
        entry_tag[i] <= hdr_data.addr[ROW_W+BANK_W +: TAG_W];
        entry_row[i] <= hdr_data.addr[BANK_W +: ROW_W];
        entry_bank[i] <= hdr_data.addr[BANK_W-1:0];
        entry_wline[i] <= hdr_data.wline;
      end
    end
  end

  // register the set index and the chosen entry
  always_ff @(posedge ck_ctl) begin
    if (rst_ctl) begin
      header_valid_q <= 1'b0;
    end else begin
      header_valid_q <= hdr_pop;
    end
  end

  // The set and slot registers need no reset, header_valid_q qualifies them.
  always_ff @(posedge ck_ctl) begin
    if (hdr_pop) begin
      header_set_q <= hdr_data.addr[SET_W-1:0];
      header_slot_q <= first_free_q;
    end
  end

  // compare the registered set with every entry
  assign insert = header_valid_q ? header_slot_q : '0;

  for (genvar i = 0; i < DEPTH; i++) begin : g_match
    assign match[i] = valid_q[i] && ({entry_row[i], entry_bank[i]} == header_set_q);
  end

  // An entry is freed at its grant, so the whole queue holds waiting requests.
  // The bank reservation keeps a younger request to the same set back until
  // the granted access is done.
  assign valid_next = (valid_q & ~grant_entry) | insert;

  // update valid bits
  always_ff @(posedge ck_ctl) begin
    if (rst_ctl) begin
      valid_q <= '0;
    end else begin
      valid_q <= valid_next;
    end
  end

  // build and clear dependency vectors
  for (genvar i = 0; i < DEPTH; i++) begin : g_depend
    localparam logic [DEPTH-1:0] SELF = DEPTH'(1) << i;

    always_ff @(posedge ck_ctl) begin
      if (rst_ctl) begin
        depend_q[i] <= '0;
      end else if (insert[i]) begin
        depend_q[i] <= match & ~grant_entry & ~SELF;
      end else begin
        depend_q[i] <= depend_q[i] & ~grant_entry & ~SELF;
      end
    end
  end

  // make a new entry younger than every other
  always_ff @(posedge ck_ctl) begin
    if (rst_ctl) begin
      first_older_q <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        for (int j = 0; j < DEPTH; j++) begin
          if (j > i && insert[j]) begin
            first_older_q[pair_index(i, j)] <= 1'b1;
          end else if (j > i && insert[i]) begin
            first_older_q[pair_index(i, j)] <= 1'b0;
          end
        end
      end
    end
  end

  // expand the triangle into older-than vectors
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (j < i) begin
          older[i][j] = first_older_q[pair_index(j, i)];
        end else if (j > i) begin
          older[i][j] = !first_older_q[pair_index(i, j)];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

  // register the refresh block from the bank engine
  always_ff @(posedge ck_ctl) begin
    if (rst_ctl) begin
      bank_block_q <= '0;
    end else begin
      bank_block_q <= bank_block;
    end
  end

  // find banks open to new grants
  assign bank_free = ~bank_busy_q & ~bank_block_q;

  // register the eligibility vector
  for (genvar i = 0; i < DEPTH; i++) begin : g_eligible
    assign eligible[i] = valid_q[i] && !(|depend_q[i]) && bank_free[entry_bank[i]];
  end

  always_ff @(posedge ck_ctl) begin
    if (rst_ctl) begin
      eligible_q <= '0;
    end else begin
      eligible_q <= eligible;
    end
  end

  // pick the oldest eligible entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_winner
    assign winner[i] = eligible_q[i] && !(|(eligible_q & older[i]));
  end

  // The output register is full in the cycle after every grant, so the
  // eligibility vector behind the next grant already sees the previous one.
  assign queue_go = !acc_valid_q && !grant_halt && !clear_active_q && rline_avail && (|eligible_q);
  assign grant_entry = queue_go ? winner : '0;
  assign rline_take = queue_go;

  // select the winner's payload
  always_comb begin
    pick_op = '0;
    pick_id = '0;
    pick_tag = '0;
    pick_row = '0;
    pick_bank = '0;
    pick_wline = '0;
    for (int i = 0; i < DEPTH; i++) begin
      pick_op = pick_op | (entry_op[i] & {2{winner[i]}});
      pick_id = pick_id | (entry_id[i] & {ID_W{winner[i]}});
      pick_tag = pick_tag | (entry_tag[i] & {TAG_W{winner[i]}});
      pick_row = pick_row | (entry_row[i] & {ROW_W{winner[i]}});
      pick_bank = pick_bank | (entry_bank[i] & {BANK_W{winner[i]}});
      pick_wline = pick_wline | (entry_wline[i] & {LINE_W{winner[i]}});
    end
  end

  // issue the next clear access in bank order
  assign clear_go = clear_active_q && !acc_valid_q && !grant_halt && bank_free[clear_bank_q];

  // hold the grant until the access path takes it
  always_ff @(posedge ck_ctl) begin
    if (rst_ctl) begin
      acc_valid_q <= 1'b0;
    end else begin
      acc_valid_q <= queue_go || clear_go || (acc_valid_q && !acc_ready);
    end
  end

  // The access register has no reset, acc_valid_q qualifies it.
  always_ff @(posedge ck_ctl) begin
    if (queue_go) begin
      acc_q.op <= pick_op;
      acc_q.id <= pick_id;
      acc_q.tag <= pick_tag;
      acc_q.row <= pick_row;
      acc_q.bank <= pick_bank;
      acc_q.wline <= pick_wline;
      acc_q.rline <= rline_idx;
    end else if (clear_go) begin
      acc_q.op <= OP_CLEAR;
      acc_q.id <= '0;
      acc_q.tag <= '0;
      acc_q.row <= clear_row_q;
      acc_q.bank <= clear_bank_q;
      acc_q.wline <= '0;
      acc_q.rline <= '0;
    end
  end

  // reserve the granted bank until its access is done
  assign grant_bank = queue_go ? pick_bank : clear_bank_q;

  always_comb begin
    bank_taken = '0;
    bank_released = '0;
    if (queue_go || clear_go) begin
      bank_taken[grant_bank] = 1'b1;
    end
    if (done_valid) begin
      bank_released[done_bank] = 1'b1;
    end
  end

  always_ff @(posedge ck_ctl) begin
    if (rst_ctl) begin
      bank_busy_q <= '0;
    end else begin
      bank_busy_q <= (bank_busy_q | bank_taken) & ~bank_released;
    end
  end

  // step the clear over banks, then rows
  always_ff @(posedge ck_ctl) begin
    if (rst_ctl) begin
      clear_started_q <= 1'b0;
      clear_active_q <= 1'b0;
      clear_row_q <= '0;
      clear_rows_left_q <= '0;
      clear_bank_q <= '0;
    end else if (clear_start) begin
      clear_started_q <= 1'b1;
      clear_active_q <= |cfg.clear_rows;
      clear_row_q <= cfg.clear_first;
      clear_rows_left_q <= cfg.clear_rows;
      clear_bank_q <= '0;
    end else if (clear_go) begin
      clear_bank_q <= clear_bank_q + 1'b1;
      if (&clear_bank_q) begin
        clear_row_q <= clear_row_q + 1'b1;
        clear_rows_left_q <= clear_rows_left_q - 1'b1;
        if (clear_rows_left_q == (ROW_W+1)'(1)) begin
          clear_active_q <= 1'b0;
        end
      end
    end
  end

  // track clear accesses in flight
  always_ff @(posedge ck_ctl) begin
    if (rst_ctl) begin
      clear_held_q <= '0;
    end else begin
      clear_held_q <= (clear_held_q | (clear_go ? bank_taken : '0)) & ~bank_released;
    end
  end

  // report the end of the clear
  always_ff @(posedge ck_ctl) begin
    if (rst_ctl) begin
      clear_done_q <= 1'b0;
    end else if (clear_started_q && !clear_active_q && !(|clear_held_q)) begin
      clear_done_q <= 1'b1;
    end
  end

  // Report an empty queue once no request waits or runs. It lags by one cycle,
  // which only delays the end of a drain.
  always_ff @(posedge ck_ctl) begin
    if (rst_ctl) begin
      queue_empty_q <= 1'b1;
    end else begin
      queue_empty_q <= !(|valid_q) && !header_valid_q && !hdr_pop && !(|(bank_busy_q & ~clear_held_q));
    end
  end

  assign acc_valid = acc_valid_q;
  assign acc = acc_q;
  assign bank_busy = bank_busy_q;
  assign clear_done = clear_done_q;
  assign queue_empty = queue_empty_q;

endmodule
