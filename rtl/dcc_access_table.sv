// Access table, one entry per bank

module dcc_access_table
  import dcc_pkg::*;
#(
  parameter int CONTEXT_W = 2
) (
  input  logic ck_ctl,
  input  logic rst_ctl,

  // grant and completion
  input  logic acc_valid,
  input  acc_t acc,
  output logic acc_ready,
  output logic done_valid,
  output logic [BANK_W-1:0] done_bank,

  // requests towards the command unit and the write engine
  output logic [BANKS-1:0] act_request,
  output logic [BANKS-1:0] pre_request,
  output logic [BANKS-1:0] start_request,
  output logic [BANKS-1:0] job_request,
  input  logic [BANKS-1:0] bank_due,
  input  logic [BANKS-1:0] drain_due,
  output logic [BANKS-1:0] due_older,
  input  logic context_available_next,
  input  logic [CONTEXT_W-1:0] context_next,
  output logic write_overdue,
  output logic columns_busy,
  output logic context_take,
  output logic [CONTEXT_W-1:0] context_take_index,

  // events
  input  logic act_valid,
  input  logic [BANKS-1:0] act_grant,
  input  logic [BANKS-1:0] pre_grant,
  input  logic [BANKS-1:0] start_grant,
  input  logic result_valid,
  input  logic [BANK_W-1:0] result_bank,
  input  logic result_hit,
  input  logic [WAY_W-1:0] result_way,
  input  logic result_evict,
  input  logic [TAG_W-1:0] result_victim_tag,
  input  logic landed_valid,
  input  logic [BANK_W-1:0] landed_bank,
  input  logic [BANKS-1:0] job_take_grant,
  input  logic job_done,
  input  logic [BANK_W-1:0] job_bank,
  input  logic line_release_valid,
  input  logic [BANK_W-1:0] line_release_bank,

  // entry fields
  output logic [BANKS-1:0][ROW_W-1:0] bank_row,
  output logic [BANKS-1:0][TAG_W-1:0] bank_tag,
  output logic [BANKS-1:0][1:0] bank_op,
  output logic [BANKS-1:0][CONTEXT_W-1:0] bank_context,
  output logic [BANKS-1:0][LINE_W-1:0] bank_rline,
  output logic [BANKS-1:0][LINE_W-1:0] bank_wline,
  output logic [BANKS-1:0] bank_hit,
  output logic [BANKS-1:0][WAY_W-1:0] bank_way,

  // responses and write-buffer lines
  output logic rsp_post_valid,
  output rsp_hdr_t rsp_post,
  output logic wline_free_valid,
  output logic [LINE_W-1:0] wline_free_idx
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_ACT,
    PHASE_START,
    PHASE_TAGS,
    PHASE_WRITE,
    PHASE_WRITING,
    PHASE_FINISH
  } phase_t;

  phase_t [BANKS-1:0] phase;
  logic [BANKS-1:0][ID_W-1:0] bank_id;
  logic [BANKS-1:0] need_data;
  logic [BANKS-1:0] data_in;
  logic [BANKS-1:0] rsp_posted;
  logic [BANKS-1:0] pre_done;
  logic [BANKS-1:0] wline_pending;
  logic [BANKS-1:0][1:0] rsp_type;

  // The scheduler grants only banks with no access in flight, so every grant is taken at once.
  always_ff @(posedge ck_ctl) begin
    if (rst_ctl) begin
      acc_ready <= 1'b0;
    end else begin
      acc_ready <= 1'b1;
    end
  end

  // find accesses that take a tag context at their ACT
  logic [BANKS-1:0] needs_context;
  logic [BANKS-1:0] act_waiting;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      needs_context[b] = bank_op[b] == OP_WRITE || bank_op[b] == OP_FILL;
      act_waiting[b] = phase[b] == PHASE_ACT;
    end
  end

  // An access that may write tags takes its context with its ACT, so that it can start as soon
  // as its row is open. The tag unit marks the context busy a cycle later.
  logic context_take_q;
  logic [CONTEXT_W-1:0] context_take_index_q;

  always_ff @(posedge ck_ctl) begin
    if (rst_ctl) begin
      context_take_q <= 1'b0;
      context_take_index_q <= '0;
    end else begin
      context_take_q <= |(act_grant & needs_context);
      context_take_index_q <= context_next;
    end
  end

  assign context_take = context_take_q;
  assign context_take_index = context_take_index_q;

  // Banks that stay unrefreshed fall due in the order of their last REFs, which is mostly rising, so those
  // above the bank that fell due last are taken to have waited longest. Their mask is rebuilt at each new
  // due bank, and it is empty when bank 15 fell due last.
  logic [BANKS-1:0] due_last_q;
  logic [BANKS-1:0] due_rise;
  logic [BANKS-1:0] due_older_q;

  assign due_rise = bank_due & ~due_last_q;

  always_ff @(posedge ck_ctl) begin
    if (rst_ctl) begin
      due_last_q <= '0;
      due_older_q <= '1;
    end else begin
      due_last_q <= bank_due;
      if (|due_rise) begin
        for (int b = 0; b < BANKS; b++) begin
          due_older_q[b] <= |(due_rise & ((BANKS'(1) << b) - BANKS'(1)));
        end
      end
    end
  end

  assign due_older = due_older_q;

  // Decide a cycle ahead which banks may ask for an ACT, so that the ACT pick sees one flop
  // per bank. In a rate switch's drain, while a due bank waits for its ACT, only due banks may
  // activate, so the drain serves the due banks first; of those, the banks that fell due before the
  // pointer wrapped go first, so the pick serves the oldest. Outside the drain a due bank takes no ACT
  // before its REF, and other banks activate as usual. An access that needs a context waits for a free
  // one, and not in the cycle after any ACT, because a context taken then is not yet marked busy.
  logic [BANKS-1:0] granted_now;
  logic [BANKS-1:0] act_next;
  logic [BANKS-1:0] context_next_needed;
  logic [BANKS-1:0] act_turn;
  logic [BANKS-1:0] act_request_q;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      granted_now[b] = acc_valid && acc_ready && acc.bank == BANK_W'(b);
      act_next[b] = granted_now[b] || (act_waiting[b] && !act_grant[b]);
      context_next_needed[b] = granted_now[b] ? (acc.op == OP_WRITE || acc.op == OP_FILL) : needs_context[b];
    end
  end

  always_comb begin
    if (|(act_waiting & drain_due & due_older_q)) begin
      act_turn = drain_due & due_older_q;
    end else if (|(act_waiting & drain_due)) begin
      act_turn = drain_due;
    end else begin
      act_turn = '1;
    end
  end

  always_ff @(posedge ck_ctl) begin
    if (rst_ctl) begin
      act_request_q <= '0;
    end else begin
      act_request_q <= act_next & act_turn & (~context_next_needed | {BANKS{context_available_next && !act_valid}});
    end
  end

  // request row commands, tag starts and write jobs
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      act_request[b] = act_request_q[b];
      pre_request[b] = phase[b] == PHASE_FINISH && !pre_done[b];
      start_request[b] = phase[b] == PHASE_START;
      job_request[b] = phase[b] == PHASE_WRITE;
    end
  end

  // Time the writes of each access. An access enters PHASE_WRITE 4 cycles after its last tag burst
  // is on the pins, so each count starts at 4 and gives the cycles since that burst. The overdue flag
  // is raised at 62 because it and the hold in the command unit each take a register, and the hold
  // must stand at 64.
  localparam int WAIT_W = 6;
  localparam int WAIT_START = 4;
  localparam int WAIT_LIMIT = 62;

  logic [BANKS-1:0] writes_waiting;
  logic [BANKS-1:0] wait_long;
  logic [BANKS-1:0] access_busy;
  logic [BANKS-1:0][WAIT_W-1:0] write_wait;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      writes_waiting[b] = (phase[b] == PHASE_WRITE || phase[b] == PHASE_WRITING) && bank_op[b] != OP_CLEAR;
      wait_long[b] = writes_waiting[b] && write_wait[b] >= WAIT_W'(WAIT_LIMIT);
      access_busy[b] = phase[b] == PHASE_TAGS || phase[b] == PHASE_WRITE || phase[b] == PHASE_WRITING;
    end
  end

  always_ff @(posedge ck_ctl) begin
    if (rst_ctl) begin
      write_wait <= {BANKS{WAIT_W'(WAIT_START)}};
      write_overdue <= 1'b0;
      columns_busy <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (!writes_waiting[b]) begin
          write_wait[b] <= WAIT_W'(WAIT_START);
        end else if (write_wait[b] != '1) begin
          write_wait[b] <= write_wait[b] + WAIT_W'(1);
        end
      end
      write_overdue <= |wait_long;
      columns_busy <= |access_busy;
    end
  end

  // pick one response, one line release and one completion per cycle
  logic [BANKS-1:0] rsp_ready;
  logic [BANKS-1:0] done_ready;
  logic rsp_any;
  logic [BANKS-1:0] rsp_onehot;
  logic [BANK_W-1:0] rsp_bank;
  logic wline_any;
  logic [BANKS-1:0] wline_onehot;
  logic [BANK_W-1:0] wline_bank;
  logic done_any;
  logic [BANKS-1:0] done_onehot;
  logic [BANK_W-1:0] done_pick;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      rsp_ready[b] = phase[b] == PHASE_FINISH && !rsp_posted[b] && (!need_data[b] || data_in[b]);
      done_ready[b] = phase[b] == PHASE_FINISH && rsp_posted[b] && pre_done[b] && !wline_pending[b];
    end
  end

  dcc_priority_encoder #(
    .WIDTH (BANKS)
  ) u_rsp_pick (
    .request (rsp_ready),
    .found (rsp_any),
    .onehot (rsp_onehot),
    .index (rsp_bank)
  );

  dcc_priority_encoder #(
    .WIDTH (BANKS)
  ) u_wline_pick (
    .request (wline_pending),
    .found (wline_any),
    .onehot (wline_onehot),
    .index (wline_bank)
  );

  dcc_priority_encoder #(
    .WIDTH (BANKS)
  ) u_done_pick (
    .request (done_ready),
    .found (done_any),
    .onehot (done_onehot),
    .index (done_pick)
  );

  always_ff @(posedge ck_ctl) begin
    if (rst_ctl) begin
      rsp_post_valid <= 1'b0;
      rsp_post <= '0;
      wline_free_valid <= 1'b0;
      wline_free_idx <= '0;
      done_valid <= 1'b0;
      done_bank <= '0;
    end else begin
      rsp_post_valid <= rsp_any;
      rsp_post.rtype <= rsp_type[rsp_bank];
      rsp_post.id <= bank_id[rsp_bank];
      rsp_post.addr <= {bank_tag[rsp_bank], bank_row[rsp_bank], rsp_bank};
      rsp_post.line <= bank_rline[rsp_bank];
      wline_free_valid <= wline_any;
      wline_free_idx <= bank_wline[wline_bank];
      done_valid <= done_any;
      done_bank <= done_pick;
    end
  end

  // Entry fields need no reset because every grant loads them before any use.
  always_ff @(posedge ck_ctl) begin
    for (int b = 0; b < BANKS; b++) begin
      if (acc_valid && acc_ready && acc.bank == BANK_W'(b)) begin
        bank_op[b] <= acc.op;
        bank_id[b] <= acc.id;
        bank_tag[b] <= acc.tag;
        bank_row[b] <= acc.row;
        bank_wline[b] <= acc.wline;
        bank_rline[b] <= acc.rline;
      end
      if (result_valid && result_bank == BANK_W'(b) && bank_op[b] != OP_READ && result_evict && !result_hit) begin
        bank_tag[b] <= result_victim_tag;
      end
    end
  end

  // step each entry through its access
  always_ff @(posedge ck_ctl) begin
    if (rst_ctl) begin
      phase <= {BANKS{PHASE_IDLE}};
      bank_context <= '0;
      bank_hit <= '0;
      bank_way <= '0;
      need_data <= '0;
      data_in <= '0;
      rsp_posted <= '0;
      pre_done <= '0;
      wline_pending <= '0;
      rsp_type <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (acc_valid && acc_ready && acc.bank == BANK_W'(b)) begin
          phase[b] <= PHASE_ACT;
          need_data[b] <= 1'b0;
          data_in[b] <= 1'b0;
          rsp_posted[b] <= acc.op == OP_CLEAR;
          pre_done[b] <= 1'b0;
          wline_pending[b] <= 1'b0;
        end
        if (act_grant[b]) begin
          phase[b] <= (bank_op[b] == OP_CLEAR) ? PHASE_WRITE : PHASE_START;
          if (needs_context[b]) begin
            bank_context[b] <= context_next;
          end
        end
        if (start_grant[b]) begin
          phase[b] <= PHASE_TAGS;
        end
        if (result_valid && result_bank == BANK_W'(b)) begin
          bank_hit[b] <= result_hit;
          bank_way[b] <= result_way;
          if (bank_op[b] == OP_READ) begin
            phase[b] <= PHASE_FINISH;
            need_data[b] <= result_hit;
            rsp_type[b] <= result_hit ? RSP_HIT : RSP_MISS;
          end else if (bank_op[b] == OP_FILL && result_hit) begin
            phase[b] <= PHASE_FINISH;
            rsp_type[b] <= RSP_DONE;
            wline_pending[b] <= 1'b1;
          end else begin
            phase[b] <= PHASE_WRITE;
            need_data[b] <= !result_hit && result_evict;
            rsp_type[b] <= (!result_hit && result_evict) ? RSP_EVICT : RSP_DONE;
          end
        end
        if (job_take_grant[b]) begin
          phase[b] <= PHASE_WRITING;
        end
        if (job_done && job_bank == BANK_W'(b)) begin
          phase[b] <= PHASE_FINISH;
        end
        if (landed_valid && landed_bank == BANK_W'(b)) begin
          data_in[b] <= 1'b1;
        end
        if (line_release_valid && line_release_bank == BANK_W'(b)) begin
          wline_pending[b] <= 1'b1;
        end
        if (pre_grant[b]) begin
          pre_done[b] <= 1'b1;
        end
        if (rsp_onehot[b]) begin
          rsp_posted[b] <= 1'b1;
        end
        if (wline_onehot[b]) begin
          wline_pending[b] <= 1'b0;
        end
        if (done_onehot[b]) begin
          phase[b] <= PHASE_IDLE;
        end
      end
    end
  end

endmodule
