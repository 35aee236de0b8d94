-- Amami-DCC message-level protocol model

const
  IDS: 2;
  SETS: 2;
  TAGS: 2;
  VALUES: 2;
  WLINES: 1;
  RLINES: 1;
  SLOTS: 2;
  HDEPTH: 2;
  DDEPTH: 2;
  RESETS: 2;

type
  Id: scalarset(IDS);
  WLine: scalarset(WLINES);
  RLine: scalarset(RLINES);
  Slot: scalarset(SLOTS);
  SetIdx: scalarset(SETS);
  Tag: scalarset(TAGS);
  Value: scalarset(VALUES);
  Op: enum {READ, WRITE, FILL};
  RType: enum {HIT, MISS, DONE, EVICT};

  Way: record
    valid: boolean;
    dirty: boolean;
    tag: Tag;
    value: Value;
  end;

  -- the tag is the victim's for EVICT, the value is HIT or victim data
  Outcome: record
    rtype: RType;
    tag: Tag;
    value: Value;
  end;

  -- op and value are held only between the two request beats
  -- L_ORPHAN: forgotten by a fabric reset, an EVICT may still come back
  L3State: enum {L_IDLE, L_SEND, L_WAIT, L_RECV, L_ORPHAN};
  L3Entry: record
    state: L3State;
    op: Op;
    set: SetIdx;
    tag: Tag;
    value: Value;
    queued: boolean;
    expect: Outcome;
  end;

  Header: record
    id: Id;
    op: Op;
    set: SetIdx;
    tag: Tag;
    wline: WLine;
    value: Value;
  end;

  QState: enum {Q_EMPTY, Q_WAIT, Q_GRANT};
  QEntry: record
    state: QState;
    id: Id;
    op: Op;
    set: SetIdx;
    tag: Tag;
    wline: WLine;
    rline: RLine;
    dep: array[Slot] of boolean;
    older: array[Slot] of boolean;
  end;

  -- R_SENT: in the descriptor FIFO or on the port, R_KEPT: EVICT held by a drain
  RState: enum {R_NONE, R_SENT, R_KEPT};
  Response: record
    state: RState;
    rtype: RType;
    id: Id;
    set: SetIdx;
    tag: Tag;
  end;

  Descriptor: record
    rtype: RType;
    id: Id;
    set: SetIdx;
    tag: Tag;
    line: RLine;
  end;

  FabPhase: enum {F_RUN, F_RESET, F_WAIT, F_RESEND};
  CtlPhase: enum {C_RUN, C_INIT};

var
  -- L3 agent with ghost expectations
  l3: array[Id] of L3Entry;
  rsp_before: array[Id] of array[Id] of boolean;

  -- intake and write buffer (ck_fab)
  in_busy: boolean;
  in_discard: boolean;
  in_id: Id;
  in_line: WLine;
  wl_free: array[WLine] of boolean;
  wbuf: array[WLine] of Value;

  -- header FIFO
  hq: array[0..HDEPTH-1] of Header;
  hq_count: 0..HDEPTH;

  -- scheduler queue and cache (ck_ctl)
  q: array[Slot] of QEntry;
  mem: array[SetIdx] of Way;
  ref: array[SetIdx] of Way;

  -- response lines (ck_ctl pool and header store)
  rl_free: array[RLine] of boolean;
  rstore: array[RLine] of Response;
  rbuf: array[RLine] of Value;

  -- descriptor FIFO
  dq: array[0..DDEPTH-1] of Descriptor;
  dq_count: 0..DDEPTH;

  -- response port (ck_fab)
  rp_busy: boolean;
  rp: Descriptor;

  -- line releases in flight
  wl_release: array[WLine] of boolean;
  rl_release: array[RLine] of boolean;

  -- resets
  fab_phase: FabPhase;
  drain_request: boolean;
  drain: boolean;
  drain_rsp_reset: boolean;
  ctl_phase: CtlPhase;
  fab_ctl_ok: boolean;
  fab_ctl_done: boolean;
  resets_left: 0..RESETS;

-- Cache functions

function is_hit(w: Way; tag: Tag): boolean;
begin
  return w.valid & w.tag = tag;
end;

function outcome(w: Way; op: Op; tag: Tag): Outcome;
var
  result: Outcome;
begin
  undefine result;
  if op = READ then
    if is_hit(w, tag) then
      result.rtype := HIT;
      result.value := w.value;
    else
      result.rtype := MISS;
    end;
  elsif !is_hit(w, tag) & w.valid & w.dirty then
    result.rtype := EVICT;
    result.tag := w.tag;
    result.value := w.value;
  else
    result.rtype := DONE;
  end;
  return result;
end;

procedure access(var w: Way; op: Op; tag: Tag; value: Value);
begin
  if op = WRITE then
    w.valid := true;
    w.dirty := true;
    w.tag := tag;
    w.value := value;
  elsif op = FILL & !is_hit(w, tag) then
    w.valid := true;
    w.dirty := false;
    w.tag := tag;
    w.value := value;
  end;
end;

procedure clear_way(var w: Way);
begin
  undefine w;
  w.valid := false;
end;

-- Ownership functions

function wline_holders(l: WLine): 0..8;
var
  count: 0..8;
begin
  count := 0;
  if wl_free[l] then
    count := count + 1;
  end;
  if wl_release[l] then
    count := count + 1;
  end;
  if in_busy & in_line = l then
    count := count + 1;
  end;
  for k: 0..HDEPTH-1 do
    if k < hq_count & hq[k].op != READ then
      if hq[k].wline = l then
        count := count + 1;
      end;
    end;
  end;
  for s: Slot do
    if q[s].state != Q_EMPTY & q[s].op != READ then
      if q[s].wline = l then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function rline_holders(l: RLine): 0..8;
var
  count: 0..8;
begin
  count := 0;
  if rl_free[l] & ctl_phase = C_RUN then
    count := count + 1;
  end;
  if rstore[l].state != R_NONE then
    count := count + 1;
  elsif rp_busy & rp.line = l then
    count := count + 1;
  end;
  for s: Slot do
    if q[s].state = Q_GRANT then
      if q[s].rline = l then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function quiet(): boolean;
begin
  return fab_phase = F_RUN & ctl_phase = C_RUN & fab_ctl_ok & !drain & !drain_request;
end;

function queue_empty(): boolean;
begin
  return forall s: Slot do q[s].state = Q_EMPTY end;
end;

-- L3 checks

procedure unorder(i: Id);
begin
  for j: Id do
    rsp_before[i][j] := false;
    rsp_before[j][i] := false;
  end;
end;

procedure forget(i: Id);
begin
  unorder(i);
  undefine l3[i];
  l3[i].state := L_IDLE;
end;

procedure check_response(d: Descriptor; data: Value);
begin
  assert l3[d.id].state = L_WAIT | l3[d.id].state = L_RECV | l3[d.id].state = L_ORPHAN "response for a request not outstanding";
  assert l3[d.id].state != L_ORPHAN | d.rtype = EVICT "response other than EVICT after a fabric reset";
  assert l3[d.id].queued "response for a request never queued";
  assert d.rtype = l3[d.id].expect.rtype "wrong response type";
  if d.rtype = HIT then
    assert data = l3[d.id].expect.value "HIT data is not the line's last data";
  elsif d.rtype = EVICT then
    assert d.set = l3[d.id].set "EVICT of the wrong set";
    assert d.tag = l3[d.id].expect.tag "EVICT of the wrong victim";
    assert data = l3[d.id].expect.value "EVICT data is not the victim's last data";
  else
    assert d.set = l3[d.id].set & d.tag = l3[d.id].tag "response address does not echo the request";
  end;
end;

procedure forget_orphans();
begin
  for i: Id do
    if l3[i].state = L_ORPHAN then
      forget(i);
    end;
  end;
end;

-- Descriptor FIFO

procedure push_descriptor(l: RLine);
begin
  assert dq_count < DDEPTH "descriptor FIFO overflow";
  dq[dq_count].rtype := rstore[l].rtype;
  dq[dq_count].id := rstore[l].id;
  dq[dq_count].set := rstore[l].set;
  dq[dq_count].tag := rstore[l].tag;
  dq[dq_count].line := l;
  dq_count := dq_count + 1;
end;

procedure pop_descriptor();
begin
  for k: 0..DDEPTH-2 do
    dq[k] := dq[k + 1];
  end;
  undefine dq[DDEPTH - 1];
  dq_count := dq_count - 1;
end;

procedure clear_fifos();
begin
  undefine hq;
  hq_count := 0;
  undefine dq;
  dq_count := 0;
end;

startstate
begin
  for i: Id do
    undefine l3[i];
    l3[i].state := L_IDLE;
    for j: Id do
      rsp_before[i][j] := false;
    end;
  end;
  in_busy := false;
  in_discard := false;
  undefine in_id;
  undefine in_line;
  for l: WLine do
    wl_free[l] := true;
    wl_release[l] := false;
  end;
  undefine wbuf;
  undefine hq;
  hq_count := 0;
  for s: Slot do
    undefine q[s];
    q[s].state := Q_EMPTY;
  end;
  for s: SetIdx do
    clear_way(mem[s]);
    clear_way(ref[s]);
  end;
  for l: RLine do
    rl_free[l] := true;
    rl_release[l] := false;
    undefine rstore[l];
    rstore[l].state := R_NONE;
  end;
  undefine rbuf;
  undefine dq;
  dq_count := 0;
  rp_busy := false;
  undefine rp;
  fab_phase := F_RUN;
  drain_request := false;
  drain := false;
  drain_rsp_reset := false;
  ctl_phase := C_RUN;
  fab_ctl_ok := true;
  fab_ctl_done := false;
  resets_left := RESETS;
end;

-- Request port

function intake_ready(): boolean;
begin
  return fab_phase = F_RUN & fab_ctl_ok & !in_busy & hq_count < HDEPTH;
end;

ruleset i: Id; s: SetIdx; t: Tag do
  rule "L3 sends READ"
    l3[i].state = L_IDLE & intake_ready()
  ==>
  begin
    l3[i].state := L_WAIT;
    l3[i].set := s;
    l3[i].tag := t;
    l3[i].queued := false;
    hq[hq_count].id := i;
    hq[hq_count].op := READ;
    hq[hq_count].set := s;
    hq[hq_count].tag := t;
    hq_count := hq_count + 1;
  end;
end;

ruleset i: Id; o: Op; s: SetIdx; t: Tag; v: Value; l: WLine do
  rule "L3 sends first beat of WRITE or FILL"
    o != READ & l3[i].state = L_IDLE & intake_ready() & wl_free[l]
  ==>
  begin
    l3[i].state := L_SEND;
    l3[i].op := o;
    l3[i].set := s;
    l3[i].tag := t;
    l3[i].value := v;
    l3[i].queued := false;
    wl_free[l] := false;
    wbuf[l] := v;
    in_busy := true;
    in_id := i;
    in_line := l;
  end;
end;

rule "L3 sends second beat"
  in_busy & fab_phase = F_RUN
==>
begin
  if in_discard then
    forget(in_id);
    undefine wbuf[in_line];
    wl_free[in_line] := true;
  else
    assert hq_count < HDEPTH "header FIFO overflow";
    hq[hq_count].id := in_id;
    hq[hq_count].op := l3[in_id].op;
    hq[hq_count].set := l3[in_id].set;
    hq[hq_count].tag := l3[in_id].tag;
    hq[hq_count].wline := in_line;
    hq[hq_count].value := l3[in_id].value;
    hq_count := hq_count + 1;
    l3[in_id].state := L_WAIT;
    undefine l3[in_id].op;
    undefine l3[in_id].value;
  end;
  in_busy := false;
  in_discard := false;
  undefine in_id;
  undefine in_line;
end;

ruleset l: WLine do
  rule "write-buffer line release arrives"
    wl_release[l] & fab_phase = F_RUN
  ==>
  begin
    wl_release[l] := false;
    wl_free[l] := true;
  end;
end;

-- Scheduler

ruleset k: Slot do
  rule "scheduler pops a header"
    hq_count > 0 & ctl_phase = C_RUN & !drain & q[k].state = Q_EMPTY
  ==>
  var
    h: Header;
  begin
    h := hq[0];
    for n: 0..HDEPTH-2 do
      hq[n] := hq[n + 1];
    end;
    undefine hq[HDEPTH - 1];
    hq_count := hq_count - 1;

    for s: Slot do
      q[k].dep[s] := q[s].state != Q_EMPTY & q[s].set = h.set;
      q[k].older[s] := q[s].state != Q_EMPTY & q[s].set = h.set;
    end;
    q[k].state := Q_WAIT;
    q[k].id := h.id;
    q[k].op := h.op;
    q[k].set := h.set;
    q[k].tag := h.tag;
    if h.op != READ then
      q[k].wline := h.wline;
    end;

    -- Record what the request must get, in arrival order
    assert l3[h.id].state = L_WAIT | l3[h.id].state = L_ORPHAN "header of a request not outstanding";
    if l3[h.id].state = L_ORPHAN then
      l3[h.id].queued := true;
      l3[h.id].expect := outcome(ref[h.set], h.op, h.tag);
    elsif l3[h.id].state = L_WAIT then
      for j: Id do
        rsp_before[h.id][j] := (l3[j].state = L_WAIT | l3[j].state = L_RECV) & l3[j].queued & l3[j].set = h.set;
      end;
      l3[h.id].queued := true;
      l3[h.id].expect := outcome(ref[h.set], h.op, h.tag);
    end;
    if h.op != READ then
      access(ref[h.set], h.op, h.tag, h.value);
    end;
  end;
end;

ruleset k: Slot; l: RLine do
  rule "scheduler grants"
    ctl_phase = C_RUN & q[k].state = Q_WAIT & rl_free[l]
    & (forall s: Slot do !q[k].dep[s] end)
    & (forall s: Slot do !(q[s].state = Q_GRANT & q[s].set = q[k].set) end)
  ==>
  begin
    q[k].state := Q_GRANT;
    q[k].rline := l;
    rl_free[l] := false;
  end;
end;

-- Access path, at this level one step

ruleset k: Slot do
  rule "access executes and posts its response"
    q[k].state = Q_GRANT
  ==>
  var
    result: Outcome;
    data: Value;
    l: RLine;
  begin
    assert forall s: Slot do !q[k].older[s] end "same-set requests executed out of arrival order";

    -- Update the cache from the write buffer and release its line
    l := q[k].rline;
    result := outcome(mem[q[k].set], q[k].op, q[k].tag);
    if q[k].op != READ then
      data := wbuf[q[k].wline];
      undefine wbuf[q[k].wline];
      wl_release[q[k].wline] := true;
      access(mem[q[k].set], q[k].op, q[k].tag, data);
    end;

    -- Post the response
    rstore[l].rtype := result.rtype;
    rstore[l].id := q[k].id;
    rstore[l].set := q[k].set;
    if result.rtype = EVICT then
      rstore[l].tag := result.tag;
    else
      rstore[l].tag := q[k].tag;
    end;
    if result.rtype = HIT | result.rtype = EVICT then
      rbuf[l] := result.value;
    end;
    if !drain | (result.rtype = EVICT & drain_rsp_reset) then
      rstore[l].state := R_SENT;
      push_descriptor(l);
    elsif result.rtype = EVICT then
      rstore[l].state := R_KEPT;
    else
      assert l3[q[k].id].state = L_ORPHAN "drain discards a response the L3 waits for";
      assert l3[q[k].id].expect.rtype = result.rtype "drain discards a response that should be an EVICT";
      forget(q[k].id);
      undefine rstore[l];
      rstore[l].state := R_NONE;
      undefine rbuf[l];
      rl_free[l] := true;
    end;

    -- Retire the entry and wake younger same-set entries
    undefine q[k];
    q[k].state := Q_EMPTY;
    for s: Slot do
      if q[s].state != Q_EMPTY then
        q[s].dep[k] := false;
        q[s].older[k] := false;
      end;
    end;
  end;
end;

ruleset l: RLine do
  rule "response line release arrives"
    rl_release[l] & ctl_phase = C_RUN
  ==>
  begin
    assert !rl_free[l] & rstore[l].state = R_SENT "release of a line that holds no response";
    rl_release[l] := false;
    undefine rstore[l];
    rstore[l].state := R_NONE;
    undefine rbuf[l];
    rl_free[l] := true;
  end;
end;

-- Response port

function port_open(): boolean;
begin
  return (fab_phase = F_RUN | fab_phase = F_RESEND | (fab_phase = F_WAIT & drain_rsp_reset)) & fab_ctl_ok;
end;

rule "L3 takes first response beat"
  dq_count > 0 & !rp_busy & port_open()
==>
var
  d: Descriptor;
begin
  d := dq[0];
  pop_descriptor();
  check_response(d, rbuf[d.line]);
  assert forall j: Id do !rsp_before[d.id][j] end "same-set responses out of arrival order";
  if d.rtype = HIT | d.rtype = EVICT then
    rp_busy := true;
    rp := d;
    l3[d.id].state := L_RECV;
  else
    forget(d.id);
    rl_release[d.line] := true;
  end;
end;

rule "L3 takes second response beat"
  rp_busy & fab_phase != F_RESET
==>
begin
  check_response(rp, rbuf[rp.line]);
  forget(rp.id);
  rl_release[rp.line] := true;
  rp_busy := false;
  undefine rp;
end;

-- Fabric reset

rule "rst_fab_n asserted"
  fab_phase = F_RUN & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  fab_phase := F_RESET;
  drain_request := true;
  in_busy := false;
  in_discard := false;
  undefine in_id;
  undefine in_line;
  rp_busy := false;
  undefine rp;
  for i: Id do
    if l3[i].state = L_SEND then
      forget(i);
    elsif l3[i].state = L_WAIT | l3[i].state = L_RECV then
      unorder(i);
      l3[i].state := L_ORPHAN;
    end;
  end;
end;

rule "rst_fab_n released"
  fab_phase = F_RESET
==>
begin
  fab_phase := F_WAIT;
end;

rule "controller sees the fabric reset"
  drain_request
==>
begin
  drain_request := false;
  drain := true;
  drain_rsp_reset := false;
end;

rule "response side resets during the drain"
  drain & !drain_rsp_reset & fab_phase = F_WAIT & forall l: RLine do !rl_release[l] end
==>
begin
  undefine dq;
  dq_count := 0;
  for l: RLine do
    if rstore[l].state != R_NONE & rstore[l].rtype = EVICT then
      rstore[l].state := R_SENT;
      push_descriptor(l);
    elsif rstore[l].state != R_NONE then
      assert l3[rstore[l].id].state = L_ORPHAN "drain discards a response the L3 waits for";
      forget(rstore[l].id);
      undefine rstore[l];
      rstore[l].state := R_NONE;
      undefine rbuf[l];
      rl_free[l] := true;
    end;
  end;
  drain_rsp_reset := true;
end;

rule "drain ends"
  drain & drain_rsp_reset & queue_empty() & fab_phase = F_WAIT
==>
begin
  for k: 0..HDEPTH-1 do
    if k < hq_count then
      forget(hq[k].id);
    end;
  end;
  undefine hq;
  hq_count := 0;
  for l: WLine do
    wl_release[l] := false;
    wl_free[l] := true;
  end;
  undefine wbuf;
  drain := false;
  drain_rsp_reset := false;
  fab_phase := F_RESEND;
end;

rule "kept EVICTs are all sent"
  fab_phase = F_RESEND & dq_count = 0 & !rp_busy
==>
begin
  fab_phase := F_RUN;
end;

-- Controller reset

rule "rst_ctl_n pulse"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  for s: Slot do
    undefine q[s];
    q[s].state := Q_EMPTY;
  end;
  for s: SetIdx do
    clear_way(mem[s]);
    clear_way(ref[s]);
  end;
  for l: RLine do
    rl_free[l] := true;
    undefine rstore[l];
    rstore[l].state := R_NONE;
  end;
  drain_request := false;
  drain := false;
  drain_rsp_reset := false;
  ctl_phase := C_INIT;
end;

rule "fabric side sees the controller reset"
  ctl_phase = C_INIT & fab_ctl_ok
==>
begin
  fab_ctl_ok := false;
  fab_ctl_done := false;
  in_discard := in_busy;
  for i: Id do
    if l3[i].state = L_WAIT | l3[i].state = L_ORPHAN then
      forget(i);
    end;
  end;
end;

rule "fabric side finishes after the controller reset"
  !fab_ctl_ok & !fab_ctl_done & !in_busy & !rp_busy & fab_phase != F_RESET
==>
begin
  clear_fifos();
  for l: WLine do
    wl_release[l] := false;
    wl_free[l] := true;
  end;
  undefine wbuf;
  for l: RLine do
    rl_release[l] := false;
  end;
  forget_orphans();
  fab_phase := F_RUN;
  drain_request := false;
  drain := false;
  drain_rsp_reset := false;
  fab_ctl_done := true;
end;

rule "controller initialisation and tag clear end"
  ctl_phase = C_INIT & !fab_ctl_ok & fab_ctl_done
==>
begin
  ctl_phase := C_RUN;
end;

rule "fabric side sees the controller accepting"
  ctl_phase = C_RUN & !fab_ctl_ok & fab_ctl_done
==>
begin
  fab_ctl_ok := true;
  fab_ctl_done := false;
end;

-- Ownership invariants

invariant "no write-buffer line has two owners"
  forall l: WLine do wline_holders(l) <= 1 end;

invariant "no response line has two owners"
  forall l: RLine do rline_holders(l) <= 1 end;

invariant "no line is lost outside a reset"
  !quiet() | (forall l: WLine do wline_holders(l) = 1 end) & (forall l: RLine do rline_holders(l) = 1 end);

invariant "a free write-buffer line holds no data"
  forall l: WLine do !wl_free[l] | isundefined(wbuf[l]) end;

invariant "the queue holds no READ of a write-buffer line"
  forall s: Slot do q[s].state = Q_EMPTY | q[s].op != READ | isundefined(q[s].wline) end;

invariant "no request forgotten by a fabric reset is open once the port reopens"
  fab_phase != F_RUN | ctl_phase = C_INIT | forall i: Id do l3[i].state != L_ORPHAN end;

liveness "every request is answered or dropped"
  forall i: Id do l3[i].state = L_IDLE end;
