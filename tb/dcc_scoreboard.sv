// Amami-DCC response scoreboard

module dcc_scoreboard;

  timeunit 1ns;
  timeprecision 1ps;

  import dcc_pkg::*;
  import dcc_tb_pkg::*;

  // what may still come back for a request
  localparam int AWAIT_NORMAL = 0;
  localparam int AWAIT_KEPT_EVICT = 1;
  localparam int AWAIT_MAYBE_EVICT = 2;
  localparam int AWAIT_CTL_OLD = 3;
  localparam int AWAIT_NOTHING = 4;

  typedef struct {
    logic [1:0] op;
    logic [41:0] addr;
    logic [1:0] expect_type;
    logic [41:0] expect_addr;
    logic [511:0] expect_data;
    real first_ns;
    real last_ns;
    int await_state;
    bit checked;
    bit queue_may_be_full;
    int serial;
  } outstanding_t;

  outstanding_t outstanding [int];
  int order_of_set [logic [17:0]][$];
  bit id_busy [256];
  int answered [256];
  int next_id = 0;
  int bytes_per_line = 64;
  int serial = 0;

  // sets whose state is unknown after a fabric reset
  bit dead_set [logic [17:0]];

  // fabric reset bookkeeping
  int fab_reset_boundary = -1;
  bit kept_evicts_closed = 1;
  int quarantined [$];
  int maybe_evict_serial [$];
  int maybe_evict_id [int];
  bit maybe_evict_received [int];

  // An EVICT whose last beat the L3 took less than one ck_fab cycle before a fabric reset may be
  // sent whole again before l3_req_ready rises, with the same line.
  real fab_period_ns = 1.0;
  real evict_taken_ns [int];
  logic [41:0] evict_addr [int];
  logic [511:0] evict_data [int];
  logic [41:0] repeat_addr [int];
  logic [511:0] repeat_data [int];

  // controller reset bookkeeping
  bit ctl_dropping = 0;
  real ctl_reset_fall_ns = -1.0;
  real ctl_reset_release_ns = -1.0;

  // statistics
  int accepted = 0;
  int responses = 0;
  int type_count [4];
  int unchecked = 0;
  int dropped_by_ctl_reset = 0;
  int discarded_by_fab_reset = 0;
  int kept_evicts_received = 0;
  int evicts_repeated = 0;
  real longest_wait_ns = 0.0;
  int longest_wait_id = -1;

  // +trace prints every request and response
  bit trace = 0;

  function automatic string type_name(input logic [1:0] rsp_type);
    case (rsp_type)
      RSP_HIT: return "HIT";
      RSP_MISS: return "MISS";
      RSP_DONE: return "DONE";
      default: return "EVICT";
    endcase
  endfunction

  function automatic string op_name(input logic [1:0] op);
    case (op)
      OP_READ: return "READ";
      OP_WRITE: return "WRITE";
      OP_FILL: return "FILL";
      default: return "READ(op 3)";
    endcase
  endfunction

  // identifiers
  function automatic int allocate_id();
    for (int step = 0; step < 256; step++) begin
      int id;
      id = (next_id + step) % 256;
      if (!id_busy[id]) begin
        id_busy[id] = 1;
        next_id = (id + 1) % 256;
        return id;
      end
    end
    return -1;
  endfunction

  function automatic bit is_outstanding(input int id);
    return outstanding.exists(id);
  endfunction

  function automatic int open_count();
    int count;
    count = 0;
    foreach (outstanding[id]) begin
      if (outstanding[id].await_state == AWAIT_NORMAL || outstanding[id].await_state == AWAIT_KEPT_EVICT) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int normal_count();
    int count;
    count = 0;
    foreach (outstanding[id]) begin
      if (outstanding[id].await_state == AWAIT_NORMAL) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit set_is_dead(input logic [17:0] set);
    return dead_set.exists(set);
  endfunction

  // a request's last beat was taken
  function automatic void on_accept(
    input logic [1:0] op,
    input logic [7:0] id,
    input logic [41:0] addr,
    input logic [511:0] data,
    input real first_ns,
    input real last_ns
  );
    outstanding_t entry;
    logic [17:0] set;
    accepted++;
    if (outstanding.exists(int'(id))) begin
      bench_fail($sformatf("scoreboard: id %0d taken while still outstanding", id));
    end
    if (trace) begin
      $display("[%0.3f ns] trace: take %s id %0d addr %h%s", last_ns, op_name(op), id, addr, ctl_dropping ? " (controller in reset)" : "");
    end
    entry.op = op;
    entry.addr = addr;
    entry.first_ns = first_ns;
    entry.last_ns = last_ns;
    entry.serial = serial++;
    entry.checked = 1;
    entry.queue_may_be_full = normal_count() >= QUEUE_DEPTH;
    entry.expect_type = RSP_MISS;
    entry.expect_addr = addr;
    entry.expect_data = '0;
    // a request cut by a controller reset is finished and discarded
    if (ctl_dropping || (last_ns >= ctl_reset_fall_ns && first_ns <= ctl_reset_release_ns)) begin
      entry.await_state = AWAIT_NOTHING;
      dropped_by_ctl_reset++;
      outstanding[int'(id)] = entry;
      return;
    end
    if (!dcc_tb.clear_has_ended()) begin
      bench_fail($sformatf("L3 request: id %0d taken before the tag clear ended", id));
    end
    entry.await_state = AWAIT_NORMAL;
    set = addr[17:0];
    if (dead_set.exists(set)) begin
      entry.checked = 0;
      unchecked++;
    end
    dcc_tb.u_model.apply(op, addr, data, entry.expect_type, entry.expect_addr, entry.expect_data);
    order_of_set[set].push_back(int'(id));
    outstanding[int'(id)] = entry;
  endfunction

  function automatic void compare(input int id, input outstanding_t entry, input logic [1:0] rsp_type,
                                  input logic [41:0] rsp_addr, input logic [511:0] rsp_data);
    if (!entry.checked) begin
      return;
    end
    if (rsp_type != entry.expect_type) begin
      bench_fail($sformatf("scoreboard: %s id %0d addr %h answered %s, expected %s", op_name(entry.op), id, entry.addr,
                           type_name(rsp_type), type_name(entry.expect_type)));
    end
    if (rsp_addr != entry.expect_addr) begin
      bench_fail($sformatf("scoreboard: %s id %0d addr %h answered %s with addr %h, expected %h", op_name(entry.op), id,
                           entry.addr, type_name(rsp_type), rsp_addr, entry.expect_addr));
    end
    if ((rsp_type == RSP_HIT || rsp_type == RSP_EVICT) && rsp_data != entry.expect_data) begin
      for (int i = 0; i < bytes_per_line; i++) begin
        if (rsp_data[8*i +: 8] != entry.expect_data[8*i +: 8]) begin
          bench_fail($sformatf("scoreboard: %s id %0d addr %h %s data byte %0d is %h, expected %h", op_name(entry.op), id,
                               entry.addr, type_name(rsp_type), i, rsp_data[8*i +: 8], entry.expect_data[8*i +: 8]));
        end
      end
    end
  endfunction

  // a response's last beat was taken
  function automatic void on_response(
    input logic [1:0] rsp_type,
    input logic [7:0] id,
    input logic [41:0] rsp_addr,
    input logic [511:0] rsp_data,
    input real first_ns,
    input real last_ns
  );
    outstanding_t entry;
    logic [17:0] set;
    int stale [$];
    if (trace) begin
      $display("[%0.3f ns] trace: answer %s id %0d addr %h", first_ns, type_name(rsp_type), id, rsp_addr);
    end
    responses++;
    type_count[rsp_type]++;
    if (!outstanding.exists(int'(id)) && repeat_addr.exists(int'(id))) begin
      accept_repeat(int'(id), rsp_type, rsp_addr, rsp_data);
      return;
    end
    if (!outstanding.exists(int'(id))) begin
      bench_fail($sformatf("scoreboard: %s response with id %0d, which has no outstanding request", type_name(rsp_type), id));
    end
    entry = outstanding[int'(id)];
    case (entry.await_state)
      AWAIT_NORMAL: begin
        set = entry.addr[17:0];
        if (order_of_set[set].size() == 0 || order_of_set[set][0] != int'(id)) begin
          bench_fail($sformatf("scoreboard: response to id %0d overtook an earlier request to set %h", id, set));
        end
        void'(order_of_set[set].pop_front());
        if (first_ns - entry.last_ns > longest_wait_ns) begin
          longest_wait_ns = first_ns - entry.last_ns;
          longest_wait_id = int'(id);
        end
        if (entry.serial >= fab_reset_boundary && !kept_evicts_closed) begin
          kept_evicts_closed = 1;
          foreach (outstanding[other]) begin
            if (outstanding[other].await_state == AWAIT_KEPT_EVICT) begin
              bench_fail($sformatf("scoreboard: response to id %0d after the fabric reset came before the kept EVICT of id %0d", id, other));
            end
          end
        end
        compare(int'(id), entry, rsp_type, rsp_addr, rsp_data);
      end
      AWAIT_KEPT_EVICT, AWAIT_MAYBE_EVICT: begin
        if (kept_evicts_closed) begin
          bench_fail($sformatf("scoreboard: kept EVICT of id %0d came after a response to a later request", id));
        end
        if (rsp_type != RSP_EVICT) begin
          bench_fail($sformatf("scoreboard: id %0d answered %s after the fabric reset, only EVICT is kept", id, type_name(rsp_type)));
        end
        if (entry.await_state == AWAIT_MAYBE_EVICT && entry.checked) begin
          maybe_evict_received[entry.serial] = 1;
        end
        close_repeats_of_set(rsp_addr[17:0]);
        kept_evicts_received++;
        compare(int'(id), entry, rsp_type, rsp_addr, rsp_data);
      end
      AWAIT_CTL_OLD: begin
        compare(int'(id), entry, rsp_type, rsp_addr, rsp_data);
      end
      default: begin
        bench_fail($sformatf("scoreboard: response to id %0d, taken during a controller reset", id));
      end
    endcase
    foreach (evict_taken_ns[other]) begin
      if (evict_taken_ns[other] < last_ns - 4.0 * fab_period_ns) begin
        stale.push_back(other);
      end
    end
    foreach (stale[index]) begin
      evict_taken_ns.delete(stale[index]);
      evict_addr.delete(stale[index]);
      evict_data.delete(stale[index]);
    end
    if (rsp_type == RSP_EVICT) begin
      evict_taken_ns[int'(id)] = last_ns;
      evict_addr[int'(id)] = rsp_addr;
      evict_data[int'(id)] = rsp_data;
    end
    outstanding.delete(int'(id));
    id_busy[id] = 0;
    answered[id]++;
  endfunction

  // a second copy of an EVICT taken just before the fabric reset
  function automatic void accept_repeat(input int id, input logic [1:0] rsp_type, input logic [41:0] rsp_addr, input logic [511:0] rsp_data);
    if (kept_evicts_closed) begin
      bench_fail($sformatf("scoreboard: EVICT of id %0d sent again after a response to a later request", id));
    end
    if (rsp_type != RSP_EVICT || rsp_addr != repeat_addr[id] || rsp_data != repeat_data[id]) begin
      bench_fail($sformatf("scoreboard: id %0d, an EVICT of addr %h taken just before the fabric reset, came again as %s addr %h with %s line",
                           id, repeat_addr[id], type_name(rsp_type), rsp_addr, rsp_data == repeat_data[id] ? "the same" : "another"));
    end
    $display("[%0.3f ns] scoreboard: EVICT of id %0d addr %h, taken less than a ck_fab cycle before the fabric reset, sent again whole",
             now_ns(), id, rsp_addr);
    evicts_repeated++;
    repeat_addr.delete(id);
    repeat_data.delete(id);
  endfunction

  // Kept EVICTs of one set keep arrival order, so once a later one of the set has come, an earlier
  // one may no longer be repeated.
  function automatic void close_repeats_of_set(input logic [17:0] set);
    int closed [$];
    foreach (repeat_addr[id]) begin
      if (repeat_addr[id][17:0] == set) begin
        closed.push_back(id);
      end
    end
    foreach (closed[index]) begin
      repeat_addr.delete(closed[index]);
      repeat_data.delete(closed[index]);
    end
  endfunction

  // rst_ctl_n falls: nothing open may answer once l3_req_ready returns
  function automatic void on_ctl_reset();
    foreach (outstanding[id]) begin
      if (outstanding[id].await_state != AWAIT_NOTHING) begin
        outstanding[id].await_state = AWAIT_CTL_OLD;
      end
    end
    ctl_dropping = 1;
    ctl_reset_fall_ns = now_ns();
    ctl_reset_release_ns = 1.0e12;
    order_of_set.delete();
    dead_set.delete();
    dcc_tb.u_model.clear_all();
    fab_reset_boundary = -1;
    kept_evicts_closed = 1;
    repeat_addr.delete();
    repeat_data.delete();
    evict_taken_ns.delete();
  endfunction

  function automatic void on_ctl_release();
    ctl_dropping = 0;
    ctl_reset_release_ns = now_ns();
  endfunction

  // l3_req_ready is back after a controller reset
  function automatic void on_ctl_ready();
    int finished [$];
    foreach (outstanding[id]) begin
      if (outstanding[id].await_state == AWAIT_CTL_OLD || outstanding[id].await_state == AWAIT_NOTHING) begin
        finished.push_back(id);
      end
    end
    foreach (finished[index]) begin
      outstanding.delete(finished[index]);
      id_busy[finished[index]] = 0;
      dropped_by_ctl_reset++;
    end
  endfunction

  // rst_fab_n falls: queued requests finish, only their EVICTs come back
  function automatic void on_fab_reset(input real reset_ns, input real ctl_period_ns);
    int discarded [$];
    bit certain;
    check_kept_prefix();
    fab_reset_boundary = serial;
    kept_evicts_closed = 0;
    repeat_addr.delete();
    repeat_data.delete();
    foreach (evict_taken_ns[id]) begin
      if (reset_ns - evict_taken_ns[id] < fab_period_ns && !outstanding.exists(id)) begin
        repeat_addr[id] = evict_addr[id];
        repeat_data[id] = evict_data[id];
        id_busy[id] = 1;
        quarantined.push_back(id);
      end
    end
    evict_taken_ns.delete();
    evict_addr.delete();
    evict_data.delete();
    foreach (outstanding[id]) begin
      if (outstanding[id].await_state != AWAIT_NORMAL) begin
        continue;
      end
      // the crossing bound holds only if the queue had a free entry when the request was taken
      certain = (reset_ns - outstanding[id].last_ns) >= 16.0 * ctl_period_ns && !outstanding[id].queue_may_be_full;
      // a READ leaves its set as it was, whether it ran or not
      if (!certain && (outstanding[id].op == OP_WRITE || outstanding[id].op == OP_FILL)) begin
        dead_set[outstanding[id].addr[17:0]] = 1;
      end
      if (!outstanding[id].checked || outstanding[id].expect_type == RSP_EVICT) begin
        outstanding[id].await_state = (certain && outstanding[id].checked) ? AWAIT_KEPT_EVICT : AWAIT_MAYBE_EVICT;
        if (outstanding[id].checked && !certain) begin
          maybe_evict_serial.push_back(outstanding[id].serial);
          maybe_evict_id[outstanding[id].serial] = id;
        end
      end else begin
        discarded.push_back(id);
      end
    end
    foreach (discarded[index]) begin
      outstanding.delete(discarded[index]);
      quarantined.push_back(discarded[index]);
      discarded_by_fab_reset++;
    end
    order_of_set.delete();
  endfunction

  // the drain has ended; discarded identifiers may be used again
  function automatic void on_fab_ready();
    repeat_addr.delete();
    repeat_data.delete();
    foreach (quarantined[index]) begin
      id_busy[quarantined[index]] = 0;
    end
    quarantined.delete();
  endfunction

  // requests reach the queue in arrival order, so the ones a fabric reset let finish are a prefix of those taken before it
  function automatic void check_kept_prefix();
    int latest_received;
    latest_received = -1;
    foreach (maybe_evict_received[serial_number]) begin
      if (serial_number > latest_received) begin
        latest_received = serial_number;
      end
    end
    foreach (maybe_evict_serial[index]) begin
      if (maybe_evict_serial[index] < latest_received && !maybe_evict_received.exists(maybe_evict_serial[index])) begin
        bench_fail($sformatf("scoreboard: the kept EVICT of id %0d is missing, though id %0d, taken later before the same fabric reset, came back",
                             maybe_evict_id[maybe_evict_serial[index]], maybe_evict_id[latest_received]));
      end
    end
    maybe_evict_serial.delete();
    maybe_evict_id.delete();
    maybe_evict_received.delete();
  endfunction

  // bookkeeping and statistics at power-up, for the next test of a list
  function automatic void restart();
    if (open_count() != 0) begin
      bench_fail("scoreboard: a test ended with requests open");
    end
    check_kept_prefix();
    outstanding.delete();
    order_of_set.delete();
    dead_set.delete();
    for (int id = 0; id < 256; id++) begin
      id_busy[id] = 0;
    end
    quarantined.delete();
    fab_reset_boundary = -1;
    kept_evicts_closed = 1;
    repeat_addr.delete();
    repeat_data.delete();
    evict_taken_ns.delete();
    evicts_repeated = 0;
    ctl_dropping = 0;
    ctl_reset_fall_ns = -1.0;
    ctl_reset_release_ns = -1.0;
    accepted = 0;
    responses = 0;
    type_count = '{0, 0, 0, 0};
    unchecked = 0;
    dropped_by_ctl_reset = 0;
    discarded_by_fab_reset = 0;
    kept_evicts_received = 0;
    longest_wait_ns = 0.0;
    longest_wait_id = -1;
  endfunction

  // every request answered, or dropped as a reset allows
  function automatic void final_check();
    foreach (outstanding[id]) begin
      if (outstanding[id].await_state == AWAIT_NORMAL || outstanding[id].await_state == AWAIT_KEPT_EVICT) begin
        bench_fail($sformatf("scoreboard: %s id %0d addr %h never answered", op_name(outstanding[id].op), id, outstanding[id].addr));
      end
    end
    check_kept_prefix();
  endfunction

endmodule
