-- Amami-DCC scheduler and access path, cycle by cycle

-- The refresh runs (REFI 4, with FAW 6 or 0) do not finish within five minutes at full size, so
-- they have two queue entries, two response lines and one tag context. They leave out a third
-- access in flight, and a third queued request, while the window or a late REF holds ACTs or a due
-- bank's access waits for its REF, and two tag writes open at once. The run at FAW 6 also sets
-- READY_STAGE false, so there a bank's REF meets the window only once the bank is due. The runs
-- without refresh keep the full size.

const
  BANKS: 3;
  ENTRIES: 3;
  RLINES: 3;
  TAG_CONTEXTS: 2;

  -- T_RDLAT scaled to 1 keeps the default's residue (9 mod 4 = 1)
  RDLAT: 1;
  TAG_1: 1;
  TAG_2: 2;
  DATA_SLOT: TAG_2 + RDLAT + 4;
  MAP_SLOTS: DATA_SLOT + 1;

  -- T_WRLAT + 1 + T_WTR and T_RTW at their defaults
  WRITE_TO_READ: 8;
  READ_TO_WRITE: 4;
  WRITES_PER_ACCESS: 2;

  -- anti-starvation threshold in cycles from the last tag burst, scaled from 64
  BURST_TO_WRITES: DATA_SLOT - TAG_2 - RDLAT;
  STARVE: 8;

  -- After the hold the booked reads drain, then the read-to-write turn, then the writes of one
  -- older access can go first.
  WAIT_BOUND: STARVE + DATA_SLOT + READ_TO_WRITE + WRITES_PER_ACCESS;

  -- T_FAW, 0 for no window
  FAW: 0;

  -- The window counts three commands here, not four. With three banks and one row command per
  -- cycle, four fill a window only when two REFs fall inside it, while one REF with two ACTs
  -- fills a window of three.
  WINDOW: 3;

  -- least cycles between two steps of refresh age, 0 for no refresh
  REFI: 0;

  -- Let a bank be ready for a while before it is due, as when its T_RFC ends after age 12. With false
  -- every bank turns ready and due at once.
  READY_STAGE: true;

  -- T_FAW + T_RRD + 4 with T_RRD at one cycle
  REF_BOUND: FAW + 5;

type
  Bank: scalarset(BANKS);
  Entry: scalarset(ENTRIES);
  Op: enum {READ, WRITE};
  Phase: enum {P_IDLE, P_ACT, P_TAGWAIT, P_PATTERN, P_WRITES, P_PRE, P_DONE};
  SlotKind: enum {S_FREE, S_TAG, S_DATA};
  Arrival: enum {A_NONE, A_READ, A_WRITE};
  Stage: enum {R_NOT_READY, R_READY, R_DUE_FIRST, R_DUE, R_LATE};

  QueueEntry: record
    valid: boolean;
    granted: boolean;
    op: Op;
    bank: Bank;
    older: array[Entry] of boolean;
    dep: array[Entry] of boolean;
    before: array[Entry] of boolean;
  end;

  Context: record
    phase: Phase;
    entry: Entry;
    op: Op;
    timer: 0..DATA_SLOT;
    need_data: boolean;
    tag_context: boolean;
    writes_left: 0..WRITES_PER_ACCESS;
    wait: 0..WAIT_BOUND + 1;
  end;

  Booking: record
    kind: SlotKind;
    bank: Bank;
  end;

var
  -- scheduler
  queue: array[Entry] of QueueEntry;
  bank_busy: array[Bank] of boolean;
  acc_valid: boolean;
  acc_entry: Entry;

  -- access path
  ctx: array[Bank] of Context;
  slot_map: array[0..MAP_SLOTS-1] of Booking;
  since_write: 0..WRITE_TO_READ;
  since_read: 0..READ_TO_WRITE;
  tag_contexts_used: 0..TAG_CONTEXTS;
  starve_hold: boolean;

  -- response lines
  rl_free: 0..RLINES;
  rl_taken: 0..RLINES;
  rl_posted: 0..RLINES;

  -- four-activate window, newest age first
  window_age: array[0..WINDOW-1] of 0..FAW;
  window_open: boolean;

  -- refresh
  refresh_stage: array[Bank] of Stage;
  refresh_gap: 0..REFI;
  refresh_first: boolean;
  ref_valid: boolean;
  ref_bank: Bank;
  ref_wait: 0..REF_BOUND + 1;
  ref_over_act: boolean;

-- Utility functions

function is_older(a: Entry; b: Entry): boolean;
begin
  return queue[a].older[b];
end;

function starving(): boolean;
begin
  return starve_hold | exists b: Bank do ctx[b].phase = P_WRITES & ctx[b].wait >= STARVE end;
end;

function columns_busy(): boolean;
begin
  return exists b: Bank do ctx[b].phase = P_PATTERN | ctx[b].phase = P_WRITES end;
end;

function can_start(b: Bank): boolean;
begin
  return ctx[b].phase = P_TAGWAIT
    & !starving()
    & since_write >= WRITE_TO_READ
    & slot_map[0].kind = S_FREE
    & slot_map[TAG_1].kind = S_FREE
    & slot_map[TAG_2].kind = S_FREE
    & slot_map[DATA_SLOT].kind = S_FREE;
end;

function can_write(b: Bank): boolean;
begin
  return ctx[b].phase = P_WRITES
    & since_read >= READ_TO_WRITE
    & forall k: 0..WRITE_TO_READ-1 do slot_map[k].kind = S_FREE end;
end;

-- The row is closed before the ACT and after the PRE
function row_closed(b: Bank): boolean;
begin
  return ctx[b].phase = P_IDLE | ctx[b].phase = P_ACT | ctx[b].phase = P_DONE;
end;

-- Refresh stages, each one including the later ones
function bank_ready(b: Bank): boolean;
begin
  return refresh_stage[b] != R_NOT_READY;
end;

function bank_due(b: Bank): boolean;
begin
  return refresh_stage[b] = R_DUE_FIRST | refresh_stage[b] = R_DUE | refresh_stage[b] = R_LATE;
end;

-- The grant block is registered, so it holds a due bank from the cycle after it became due
function due_held(b: Bank): boolean;
begin
  return refresh_stage[b] = R_DUE | refresh_stage[b] = R_LATE;
end;

function bank_late(b: Bank): boolean;
begin
  return refresh_stage[b] = R_LATE;
end;

-- A due bank takes no ACT until its REF. The model has no rate switch, whose drain lets it.
function act_ready(b: Bank): boolean;
begin
  return ctx[b].phase = P_ACT & !bank_due(b) & (ctx[b].op = READ | tag_contexts_used < TAG_CONTEXTS);
end;

-- Due banks start their tag reads first, then the oldest access
function starts_before(b: Bank; c: Bank): boolean;
begin
  return (bank_due(b) & !bank_due(c)) | (bank_due(b) = bank_due(c) & is_older(ctx[b].entry, ctx[c].entry));
end;

function eligible(e: Entry): boolean;
begin
  return queue[e].valid & !queue[e].granted
    & !bank_busy[queue[e].bank]
    & !due_held(queue[e].bank)
    & (forall f: Entry do !queue[e].dep[f] end)
    & rl_free > 0;
end;

function contexts_held(): 0..BANKS;
var
  count: 0..BANKS;
begin
  count := 0;
  for b: Bank do
    if ctx[b].phase != P_IDLE then
      if ctx[b].tag_context then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- A late bank's REF goes before any ACT, in the first cycle that its spacing allows
function late_waiting(b: Bank): boolean;
begin
  return bank_late(b) & row_closed(b);
end;

-- A ready bank may be refreshed while its row is closed, whether or not an access is granted to it
function ready_waiting(b: Bank): boolean;
begin
  return bank_ready(b) & (ctx[b].phase = P_IDLE | ctx[b].phase = P_ACT);
end;

function refresh_waiting(b: Bank): boolean;
begin
  return ready_waiting(b) | late_waiting(b);
end;

function window_room(k: 0..WINDOW-1): boolean;
begin
  if FAW = 0 then
    return true;
  end;
  return window_age[k] + 1 >= FAW;
end;

-- A late bank's REF is requested on the window of the next cycle. A ready bank's REF needs the
-- window's place and its spacing already in the request's own cycle, with no late REF first, so it
-- takes only a place that no ACT took. Its spacing leaves out the cycle after the PRE, as in the RTL
-- at T_RP of 2 or more.
-- A REF is requested a cycle ahead, so the bank being refreshed now is no candidate.
function refresh_candidate(b: Bank): boolean;
begin
  if ref_valid & ref_bank = b then
    return false;
  end;
  if late_waiting(b) then
    return window_room(WINDOW - 1);
  end;
  return ready_waiting(b) & window_open & !refresh_first;
end;

procedure idle_context(b: Bank);
begin
  undefine ctx[b];
  ctx[b].phase := P_IDLE;
end;

startstate
begin
  for e: Entry do
    undefine queue[e];
    queue[e].valid := false;
  end;
  for b: Bank do
    bank_busy[b] := false;
    idle_context(b);
  end;
  acc_valid := false;
  undefine acc_entry;
  for k: 0..MAP_SLOTS-1 do
    undefine slot_map[k];
    slot_map[k].kind := S_FREE;
  end;
  since_write := WRITE_TO_READ;
  since_read := READ_TO_WRITE;
  tag_contexts_used := 0;
  starve_hold := false;
  rl_free := RLINES;
  rl_taken := 0;
  rl_posted := 0;
  for k: 0..WINDOW-1 do
    if FAW = 0 then
      undefine window_age[k];
    else
      window_age[k] := FAW;
    end;
  end;
  window_open := true;
  for b: Bank do
    refresh_stage[b] := R_NOT_READY;
  end;
  if REFI = 0 then
    undefine refresh_gap;
  else
    refresh_gap := REFI;
  end;
  refresh_first := false;
  ref_valid := false;
  undefine ref_bank;
  if REFI = 0 then
    undefine ref_wait;
  else
    ref_wait := 0;
  end;
  undefine ref_over_act;
end;

-- Advance one bank's refresh stage between two cycles, at most once per REFI cycles
ruleset age_bank: Bank do
  rule "age"
    REFI != 0 & refresh_stage[age_bank] != R_LATE & refresh_gap = REFI
    & (READY_STAGE | refresh_stage[age_bank] != R_NOT_READY)
  ==>
  begin
    switch refresh_stage[age_bank]
    case R_NOT_READY:
      refresh_stage[age_bank] := R_READY;
    case R_READY:
      refresh_stage[age_bank] := R_DUE_FIRST;
    else
      refresh_stage[age_bank] := R_LATE;
    end;
    refresh_gap := 0;
  end;

  -- A bank whose T_RFC ended 4 ticks or more before it turns ready is due at once, as every bank is
  -- after a restart of the ages
  rule "ready and due at once"
    REFI != 0 & refresh_stage[age_bank] = R_NOT_READY & refresh_gap = REFI
  ==>
  begin
    refresh_stage[age_bank] := R_DUE_FIRST;
    refresh_gap := 0;
  end;
end;

-- ref_pick chooses among several REF candidates, and follows arrival_bank when there is none
-- The last three terms leave out choices that give the same step as another, to keep the liveness
-- proof short: the arrival bank without an arrival, a miss without a tag compare, and a release
-- without a line to release.
ruleset arrival: Arrival; arrival_bank: Bank; arrival_entry: Entry; hit: boolean; release: boolean; ref_pick: Bank do
  rule "clock"
    (arrival = A_NONE | !queue[arrival_entry].valid)
    & (refresh_candidate(ref_pick) | (ref_pick = arrival_bank & !exists c: Bank do refresh_candidate(c) end))
    & (arrival != A_NONE | arrival_bank = ref_pick)
    & (hit | exists b: Bank do ctx[b].phase = P_PATTERN & ctx[b].timer = TAG_2 + RDLAT + 1 end)
    & (!release | rl_posted > 0 | exists b: Bank do ctx[b].phase = P_DONE end)
  ==>
  var
    column_used: boolean;
    read_issued: boolean;
    write_bank: Bank;
    write_found: boolean;
    start_bank: Bank;
    start_found: boolean;
    row_bank: Bank;
    row_found: boolean;
    done_bank: Bank;
    done_found: boolean;
    grant_entry: Entry;
    grant_found: boolean;
    e: Entry;
    window_ok: boolean;
    room_idle: boolean;
    room_after: boolean;
    refresh_request: boolean;
    late_still_waiting: boolean;
    refresh_owed: boolean;
    act_wanted: boolean;
    act_held: boolean;
    counted: boolean;
    refreshed: boolean;
  begin
    column_used := false;
    read_issued := false;
    counted := false;
    refreshed := false;

    -- Sample the window and the refresh state at the start of the cycle
    window_ok := window_open & !refresh_first;
    room_idle := window_room(WINDOW - 1);
    room_after := window_room(WINDOW - 2);
    refresh_request := refresh_candidate(ref_pick);
    late_still_waiting := exists c: Bank do late_waiting(c) & !(ref_valid & ref_bank = c) end;
    -- Judge the REF bound by the row alone, apart from the REF rule
    refresh_owed := exists c: Bank do bank_late(c) & row_closed(c) & !(ref_valid & ref_bank = c) end;
    act_wanted := !ref_valid & window_ok & exists b: Bank do act_ready(b) end;
    act_held := !window_open & exists b: Bank do act_ready(b) end;

    -- Issue the booked read of this cycle
    if slot_map[0].kind != S_FREE then
      assert ctx[slot_map[0].bank].phase = P_PATTERN "booked read without its access";
      if slot_map[0].kind = S_DATA then
        assert ctx[slot_map[0].bank].timer = TAG_2 + RDLAT + 4 & ctx[slot_map[0].bank].need_data "data read not 4 cycles after the last tag burst";
      end;
      assert since_write >= WRITE_TO_READ "booked read inside a write-to-read window";
      column_used := true;
      read_issued := true;
    end;

    -- Pick the oldest write whose window is clear
    write_found := false;
    undefine write_bank;
    for b: Bank do
      if can_write(b) then
        if !write_found then
          write_bank := b;
          write_found := true;
        elsif is_older(ctx[b].entry, ctx[write_bank].entry) then
          write_bank := b;
        end;
      end;
    end;

    -- Otherwise start the oldest tag-read pattern that fits the map
    start_found := false;
    undefine start_bank;
    if !write_found then
      for b: Bank do
        if can_start(b) then
          if !start_found then
            start_bank := b;
            start_found := true;
          elsif starts_before(b, start_bank) then
            start_bank := b;
          end;
        end;
      end;
    end;
    if start_found then
      assert !exists c: Bank do
          c != start_bank & can_start(c) & bank_due(c) & !bank_due(start_bank)
        end "tag reads started ahead of a due bank's open row";
    end;

    -- Pick the oldest ACT unless a REF holds the slot
    row_found := false;
    undefine row_bank;
    for b: Bank do
      if !ref_valid & window_ok & act_ready(b) then
        if !row_found then
          row_bank := b;
          row_found := true;
        elsif is_older(ctx[b].entry, ctx[row_bank].entry) then
          row_bank := b;
        end;
      end;
    end;

    -- Otherwise pick the oldest PRE
    -- An ACT held by the window, a late REF, its own bank's refresh or the tag contexts lets a PRE
    -- take the slot.
    if !row_found then
      for b: Bank do
        if !ref_valid & ctx[b].phase = P_PRE then
          if !row_found then
            row_bank := b;
            row_found := true;
          elsif is_older(ctx[b].entry, ctx[row_bank].entry) then
            row_bank := b;
          end;
        end;
      end;
    end;

    -- Check that an ACT takes a free row slot
    assert (row_found & ctx[row_bank].phase = P_ACT) | ref_valid | !window_ok
      | !exists b: Bank do
          ctx[b].phase = P_ACT & !bank_due(b) & (ctx[b].op = READ | tag_contexts_used < TAG_CONTEXTS)
        end "ACT held back from a free row slot";
    if row_found & !ref_valid then
      if ctx[row_bank].phase = P_ACT then
        assert !bank_due(row_bank) "ACT of a due bank's access ahead of its REF";
        cover "an ACT goes while a due bank's access waits"
          REFI = 0 | exists c: Bank do c != row_bank & ctx[c].phase = P_ACT & due_held(c) end;
        assert ctx[row_bank].op = READ | tag_contexts_used < TAG_CONTEXTS "ACT of a tag write without a free tag context";
      end;
    end;

    -- Pick the oldest finished access
    done_found := false;
    undefine done_bank;
    for b: Bank do
      if ctx[b].phase = P_DONE then
        if !done_found then
          done_bank := b;
          done_found := true;
        elsif is_older(ctx[b].entry, ctx[done_bank].entry) then
          done_bank := b;
        end;
      end;
    end;

    -- Grant the oldest eligible entry
    grant_found := false;
    undefine grant_entry;
    if !acc_valid | ctx[queue[acc_entry].bank].phase = P_IDLE then
      for f: Entry do
        if eligible(f) then
          if !grant_found then
            grant_entry := f;
            grant_found := true;
          elsif is_older(f, grant_entry) then
            grant_entry := f;
          end;
        end;
      end;
    end;

    -- Advance every context by one cycle
    for b: Bank do
      switch ctx[b].phase
      case P_PATTERN:
        if ctx[b].timer = TAG_2 + RDLAT + 1 then
          ctx[b].need_data := hit;
        end;
        if ctx[b].timer = DATA_SLOT then
          if ctx[b].op = READ then
            ctx[b].phase := P_PRE;
          else
            ctx[b].writes_left := WRITES_PER_ACCESS;
            ctx[b].wait := BURST_TO_WRITES;
            ctx[b].phase := P_WRITES;
          end;
          undefine ctx[b].timer;
          undefine ctx[b].need_data;
        else
          ctx[b].timer := ctx[b].timer + 1;
        end;
      case P_WRITES:
        if write_found & write_bank = b then
          assert !column_used "write collides with a booked read";
          assert since_read >= READ_TO_WRITE "write too soon after a read";
          column_used := true;
          ctx[b].writes_left := ctx[b].writes_left - 1;
          if ctx[b].writes_left = 0 then
            ctx[b].tag_context := false;
            tag_contexts_used := tag_contexts_used - 1;
            undefine ctx[b].writes_left;
            undefine ctx[b].wait;
            ctx[b].phase := P_PRE;
          end;
        end;
        if ctx[b].phase = P_WRITES & ctx[b].wait <= WAIT_BOUND then
          ctx[b].wait := ctx[b].wait + 1;
        end;
      else
      end;
    end;

    -- Shift the map one slot
    for k: 0..MAP_SLOTS-2 do
      slot_map[k] := slot_map[k + 1];
    end;
    undefine slot_map[MAP_SLOTS - 1];
    slot_map[MAP_SLOTS - 1].kind := S_FREE;

    -- Drop a data slot that the tag compare found unneeded
    for b: Bank do
      if ctx[b].phase = P_PATTERN then
        if ctx[b].timer = TAG_2 + RDLAT + 2 & !ctx[b].need_data then
          assert slot_map[DATA_SLOT - ctx[b].timer].kind = S_DATA "data slot lost before the compare";
          undefine slot_map[DATA_SLOT - ctx[b].timer];
          slot_map[DATA_SLOT - ctx[b].timer].kind := S_FREE;
        end;
      end;
    end;

    -- Start a pattern and book its reads
    if start_found then
      assert !column_used "tag read collides with a booked read";
      column_used := true;
      read_issued := true;
      for k: 0..MAP_SLOTS-2 do
        if k = TAG_1 - 1 | k = TAG_2 - 1 | k = DATA_SLOT - 1 then
          assert slot_map[k].kind = S_FREE "column slot booked twice";
          if k = DATA_SLOT - 1 then
            slot_map[k].kind := S_DATA;
          else
            slot_map[k].kind := S_TAG;
          end;
          slot_map[k].bank := start_bank;
        end;
      end;
      ctx[start_bank].phase := P_PATTERN;
      ctx[start_bank].timer := 1;
    end;

    -- Hold new tag reads from an overdue write until every started access has issued its reads and writes
    starve_hold := (starve_hold | starving()) & columns_busy();

    -- Update the bus turnaround counters
    if write_found then
      since_write := 1;
    elsif since_write < WRITE_TO_READ then
      since_write := since_write + 1;
    end;
    if read_issued then
      since_read := 1;
    elsif since_read < READ_TO_WRITE then
      since_read := since_read + 1;
    end;

    -- Issue the registered REF or the row command
    if ref_valid then
      refresh_stage[ref_bank] := R_NOT_READY;
      refreshed := true;
      counted := true;
    elsif row_found then
      if ctx[row_bank].phase = P_ACT then
        if REFI != 0 then
          assert ref_wait = 0 "ACT ahead of a late bank's waiting REF";
        end;
        counted := true;
        ctx[row_bank].phase := P_TAGWAIT;
        if ctx[row_bank].op = WRITE then
          ctx[row_bank].tag_context := true;
          tag_contexts_used := tag_contexts_used + 1;
        end;
      else
        ctx[row_bank].phase := P_DONE;
      end;
    end;

    -- Age the window and compare its next oldest a cycle ahead
    if FAW != 0 then
      if counted then
        assert window_age[WINDOW - 1] >= FAW "more than WINDOW ACT or REF commands within FAW cycles";
        for k: 1..WINDOW-1 do
          window_age[WINDOW - k] := window_age[WINDOW - k - 1];
        end;
        window_age[0] := 0;
        window_open := room_after;
      else
        window_open := room_idle;
      end;
      for k: 0..WINDOW-1 do
        if window_age[k] < FAW then
          window_age[k] := window_age[k] + 1;
        end;
      end;
    end;

    -- Register the REF request, dropped after any counted command
    ref_valid := refresh_request & !counted;
    if ref_valid then
      assert bank_late(ref_pick) | !act_wanted "a ready REF takes a place that an ACT could take";
      ref_bank := ref_pick;
      ref_over_act := !bank_late(ref_pick) & act_held;
    else
      undefine ref_bank;
      undefine ref_over_act;
    end;

    -- Let a late bank's REF waiting since the last cycle go before any ACT, whatever the window
    refresh_first := late_still_waiting;

    -- Count the cycles that a late bank with a closed row has waited since the wait began or since
    -- the previous REF
    if REFI != 0 then
      if !refresh_owed then
        ref_wait := 0;
      elsif refreshed then
        ref_wait := 1;
      elsif ref_wait <= REF_BOUND then
        ref_wait := ref_wait + 1;
      end;
    end;
    if REFI != 0 & refresh_gap < REFI then
      refresh_gap := refresh_gap + 1;
    end;

    -- Retire the finished access and post its response
    if done_found then
      e := ctx[done_bank].entry;
      assert queue[e].valid & queue[e].granted & queue[e].bank = done_bank "done for an access not granted";
      for f: Entry do
        if queue[f].valid then
          queue[f].older[e] := false;
          queue[f].dep[e] := false;
          queue[f].before[e] := false;
        end;
      end;
      undefine queue[e];
      queue[e].valid := false;
      bank_busy[done_bank] := false;
      idle_context(done_bank);
      rl_taken := rl_taken - 1;
      rl_posted := rl_posted + 1;
    end;

    -- Accept the held grant
    if acc_valid then
      if ctx[queue[acc_entry].bank].phase = P_IDLE then
        ctx[queue[acc_entry].bank].phase := P_ACT;
        ctx[queue[acc_entry].bank].entry := acc_entry;
        ctx[queue[acc_entry].bank].op := queue[acc_entry].op;
        ctx[queue[acc_entry].bank].tag_context := false;
        acc_valid := false;
        undefine acc_entry;
      end;
    end;

    -- Load the grant and take its response line
    if grant_found then
      assert forall f: Entry do !queue[grant_entry].before[f] end "same-set requests granted out of arrival order";
      assert !due_held(queue[grant_entry].bank) "new access to a due bank";
      cover "a bank takes a grant in its first due cycle"
        REFI = 0 | refresh_stage[queue[grant_entry].bank] = R_DUE_FIRST;
      assert rl_free > 0 "response line overbooked";
      queue[grant_entry].granted := true;
      bank_busy[queue[grant_entry].bank] := true;
      for f: Entry do
        if queue[f].valid then
          queue[f].before[grant_entry] := false;
        end;
      end;
      rl_free := rl_free - 1;
      rl_taken := rl_taken + 1;
      acc_valid := true;
      acc_entry := grant_entry;
    end;

    -- Release a response line that the L3 has taken
    if release & rl_posted > 0 then
      rl_posted := rl_posted - 1;
      rl_free := rl_free + 1;
    end;

    -- Queue the arriving header behind every entry
    if arrival != A_NONE then
      for f: Entry do
        queue[arrival_entry].older[f] := false;
        queue[arrival_entry].dep[f] := queue[f].valid & queue[f].bank = arrival_bank;
        queue[arrival_entry].before[f] := queue[f].valid & !queue[f].granted & queue[f].bank = arrival_bank;
        if queue[f].valid then
          queue[f].older[arrival_entry] := true;
        end;
      end;
      queue[arrival_entry].valid := true;
      queue[arrival_entry].granted := false;
      queue[arrival_entry].bank := arrival_bank;
      if arrival = A_READ then
        queue[arrival_entry].op := READ;
      else
        queue[arrival_entry].op := WRITE;
      end;
    end;

    -- End the first due cycle
    for b: Bank do
      if refresh_stage[b] = R_DUE_FIRST then
        refresh_stage[b] := R_DUE;
      end;
    end;
  end;
end;

-- Booking map against the contexts

invariant "every booked slot belongs to its context's pattern"
  forall k: 0..MAP_SLOTS-1 do
    slot_map[k].kind = S_FREE
    | (ctx[slot_map[k].bank].phase = P_PATTERN
       & (slot_map[k].kind = S_TAG -> (ctx[slot_map[k].bank].timer + k = TAG_1 | ctx[slot_map[k].bank].timer + k = TAG_2))
       & (slot_map[k].kind = S_DATA -> ctx[slot_map[k].bank].timer + k = DATA_SLOT))
  end;

invariant "every pattern read still ahead is booked"
  forall b: Bank do
    ctx[b].phase != P_PATTERN
    | ((ctx[b].timer <= TAG_1 -> slot_map[TAG_1 - ctx[b].timer].kind = S_TAG & slot_map[TAG_1 - ctx[b].timer].bank = b)
       & (ctx[b].timer <= TAG_2 -> slot_map[TAG_2 - ctx[b].timer].kind = S_TAG & slot_map[TAG_2 - ctx[b].timer].bank = b)
       & ((ctx[b].timer <= TAG_2 + RDLAT + 1 | ctx[b].need_data) -> slot_map[DATA_SLOT - ctx[b].timer].kind = S_DATA & slot_map[DATA_SLOT - ctx[b].timer].bank = b))
  end;

invariant "data slots at least two cycles apart"
  forall k: 0..MAP_SLOTS-2 do !(slot_map[k].kind = S_DATA & slot_map[k + 1].kind = S_DATA) end;

invariant "at most one access per bank"
  forall b: Bank do
    (ctx[b].phase = P_IDLE | (queue[ctx[b].entry].valid & queue[ctx[b].entry].bank = b & bank_busy[b]))
  end;

invariant "tag contexts counted"
  tag_contexts_used = contexts_held();

invariant "an access that writes tags holds a tag context from its ACT to its last write"
  forall b: Bank do
    ctx[b].phase = P_IDLE
    | (ctx[b].tag_context
       = (ctx[b].op = WRITE & (ctx[b].phase = P_TAGWAIT | ctx[b].phase = P_PATTERN | ctx[b].phase = P_WRITES)))
  end;

invariant "response lines conserved"
  rl_free + rl_taken + rl_posted = RLINES;

invariant "a waiting write issues within the bound"
  forall b: Bank do ctx[b].phase != P_WRITES | ctx[b].wait <= WAIT_BOUND end;

-- Window and refresh

invariant "a late bank's REF issues within the bound"
  REFI = 0 | ref_wait <= REF_BOUND;

invariant "a REF is requested only for a ready bank with a closed row"
  !ref_valid | (bank_ready(ref_bank) & row_closed(ref_bank));

invariant "only a late bank's REF holds back ACTs"
  !refresh_first | exists b: Bank do late_waiting(b) end;

invariant "a ready REF takes no window place that an ACT waits for"
  !ref_valid | !ref_over_act;

liveness "the queue drains"
  forall e: Entry do !queue[e].valid end;

liveness "every ready bank is refreshed"
  forall b: Bank do refresh_stage[b] = R_NOT_READY end;

-- Cases that the window's runs must reach

cover "a full window holds an ACT"
  FAW = 0 | exists b: Bank do ctx[b].phase = P_ACT & !window_open end;

cover "a late bank's REF holds an ACT"
  FAW = 0 | REFI = 0 | exists b: Bank do ctx[b].phase = P_ACT & window_open & refresh_first end;

cover "a PRE goes while an ACT is held"
  FAW = 0
  | exists b: Bank do exists c: Bank do
      ctx[b].phase = P_ACT & ctx[c].phase = P_PRE & !(window_open & !refresh_first) & !ref_valid
    end end;

cover "a REF waits for the window"
  FAW = 0 | REFI = 0 | exists b: Bank do refresh_waiting(b) & !window_room(WINDOW - 1) end;

cover "two REFs wait at once"
  REFI = 0 | exists b: Bank do exists c: Bank do b != c & refresh_waiting(b) & refresh_waiting(c) end end;

cover "a REF goes ahead of its bank's ACT"
  REFI = 0 | (ref_valid & ctx[ref_bank].phase = P_ACT);

cover "a ready REF goes ahead of an ACT that its bank may take"
  REFI = 0 | !READY_STAGE | (ref_valid & ctx[ref_bank].phase = P_ACT & !bank_due(ref_bank));

cover "a due bank is refreshed before it is late"
  REFI = 0 | (ref_valid & bank_due(ref_bank) & !bank_late(ref_bank));

cover "an ACT goes in the first cycle of a late bank's wait"
  REFI = 0
  | (window_open & !refresh_first & ref_wait = 0
     & (exists b: Bank do act_ready(b) end)
     & exists c: Bank do late_waiting(c) & !(ref_valid & ref_bank = c) end);

cover "a late bank's REF waits for an open row"
  REFI = 0 | exists b: Bank do bank_late(b) & !row_closed(b) end;

cover "a due bank's open row starts first"
  REFI = 0
  | exists b: Bank do exists c: Bank do
      ctx[b].phase = P_TAGWAIT & ctx[c].phase = P_TAGWAIT & bank_due(b) & !bank_due(c) & can_start(b)
    end end;

-- Cases of the tag contexts and the write hold

cover "a tag write waits at its ACT for a tag context"
  exists b: Bank do ctx[b].phase = P_ACT & ctx[b].op = WRITE & tag_contexts_used = TAG_CONTEXTS end;

-- Only the writes of a second started access can keep the hold past the overdue write, and the
-- runs with one tag context never start two.
cover "the hold outlasts the overdue write"
  TAG_CONTEXTS = 1
  | (starve_hold & !exists b: Bank do ctx[b].phase = P_WRITES & ctx[b].wait >= STARVE end);
