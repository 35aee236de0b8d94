Protocol models
===============

Two Murphi models check the request protocol of Amami-DCC before and beside the RTL. The message model follows
requests, write-buffer lines, response lines and the three resets at the level of whole messages. The pipeline
model steps the scheduler and the access path cycle by cycle, with the column-slot booking map that holds the
tag-to-data latency at 4 cycles. Both are small, at the smallest size at which requests collide, so every
reachable state is explored.

You run both with ``make model``, which calls ``model/run.sh``. It needs Debian's ``rumur`` package, gcc and
patch. The script translates each model with rumur, compiles the verifier with ``gcc -O2 -mcx16``, and runs it on
``MODEL_THREADS`` threads (4 by default) with a limit of 300 s. It fails on a missing tool, a model that does not
compile, a violated invariant or assertion, a deadlock, a liveness failure, a cover that is not reached, a run
that reaches the limit, and a log without a verdict. Logs and counterexample traces are written to
``build/model/``. The runs are not part of CI.

``bash model/run.sh faults`` checks the checker. It plants each fault of ``model/faults/`` in a copy of its model
and fails unless that run stops with the fault's own error (`Planted faults`_).

.. table:: Results of ``make model``

   ===================================  =========  ======  =========
   run                                  states     time    verdict
   ===================================  =========  ======  =========
   messages                             1,509,801  35 s    no error
   pipeline, T_RDLAT 1                  41,697     32 s    no error
   pipeline, T_RDLAT 2                  43,015     36 s    no error
   pipeline, refresh at T_FAW 6         486,412    145 s   no error
   pipeline, refresh at T_FAW 0         268,247    69 s    no error
   ===================================  =========  ======  =========

These figures were measured on the 15-core build machine with 4 threads (``MODEL_THREADS=4``, the default), while
other jobs shared the machine. Most of a pipeline run's time goes to the liveness proof, which rumur runs on one
thread, so more threads shorten it little. The run at T_FAW 6 has no ready stage before due (`What the model
leaves out`_).

Message model
-------------

``model/dcc_messages.m`` has an L3 agent, the intake with its write buffer, the header FIFO, the scheduler queue
with its dependency bits, the cache, the response-line pool with its header store, the descriptor FIFO, the L3
response port, the line releases that cross back, and both resets. The cache stands in for the DRAM. An access
(write-buffer read, cache update, response post and done) is one step at this level.

.. table:: Size of the message model

   ===========================  ==========================================
   item                         size
   ===========================  ==========================================
   request ids                  2
   sets                         2, in two banks, one way each
   tags and data values         2 each
   write-buffer lines           1
   response lines               1
   queue entries                2
   header and descriptor FIFOs  2 entries each
   resets in one trace          up to 2, of either kind, at any step
   ===========================  ==========================================

It checks the following.

* No write-buffer or response line has two owners, and outside a reset every line has exactly one (free, held by
  the intake, a header, a queue entry, a posted response, or a release in flight). A free write-buffer line holds
  no data, and reading a released line is an error because its content is undefined.
* Each request's expected response is computed against a reference cache when its header enters the queue, which
  is its arrival order. HIT data must be the line's last WRITE or FILL data, and an EVICT must carry the victim's
  address and last data. A FILL hit leaves the line unchanged.
* Same-set accesses execute, and their responses leave, in arrival order.
* Every request is answered exactly once. A response for a request that is not outstanding, or of the wrong type,
  is an error. A request may go unanswered only where a reset drops it. A drain may discard a response only if it
  is not an EVICT.
* Nothing deadlocks, and from every state all requests can still be answered or dropped (a liveness property).

The writer had to decide the following.

* Grants pick any eligible entry, not the oldest, so that same-set order rests on the dependency bits alone.
* Releases cross as messages that may be delayed without bound. The L3 is reset with ``rst_fab_n`` and is told
  of requests dropped by ``rst_ctl_n`` when the ck_fab side sees that reset.
* After ``rst_ctl_n`` the line of a response that the port is still sending stays the port's until its last beat.
* An EVICT that has been posted but not released when ``rst_fab_n`` asserts is kept, whether it is in the
  descriptor FIFO, on the port or posted during the drain. Dropping it would lose a dirty line.
* When both resets overlap, the reset handshake of the controller reset also ends a fabric drain.

Findings of the message model
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The model found four faults in the reset rules as first written. Each rule below is the one that the model now
checks and that the specification states. Each trace is the one that the checker printed, and the name is its
case in the testbench's ``collide`` run.

.. table:: Faults found by the message model

   ==============================  =========================================================================
   case                            trace and rule broken
   ==============================  =========================================================================
   ``ctl_reset_stale_header``      A FILL completes both beats and its header waits in the header FIFO.
                                   ``rst_ctl_n`` pulses, and the ck_fab side sees it and drops the request.
                                   Initialisation and the tag clear end before the ck_fab side has reset its
                                   halves, and the scheduler pops the stale header. The ck_fab side then
                                   frees every write-buffer line, including the one that the queued FILL
                                   still needs. A line has two owners. In the block the ck_fab side is held
                                   up this long when the L3 keeps ``l3_rsp_ready`` low on beat 1 of a HIT,
                                   and the tag clear is short (CLEAR_ROWS 0).
   ``fab_reset_evict_id``          Two WRITEs to one set with different tags. The second evicts the first's
                                   dirty line and posts an EVICT. ``rst_fab_n`` asserts before the L3 takes
                                   it. After the drain the EVICT is sent again with the old id, which the
                                   reset L3 no longer has outstanding and may already have reused.
   ``fab_reset_evict_twice``       As above, but the L3 takes both beats of the EVICT just before
                                   ``rst_fab_n`` asserts, while the line's release is still crossing. The
                                   reset loses the release, the EVICT still counts as kept, and it is sent a
                                   second time.
   ``fab_reset_drain_deadlock``    Three READs to one set, with two response lines. Two MISSes wait in the
                                   descriptor FIFO holding both lines, and the third READ waits in the queue
                                   for a line. ``rst_fab_n`` asserts. The drain waits for the queue to empty,
                                   but the lines are freed only when the drain ends, so it never ends. The
                                   same happens when kept EVICTs hold every line.
   ==============================  =========================================================================

The fixes are the following.

* ``ctl_reset_stale_header``. After ``rst_ctl_n`` the header FIFO, the descriptor FIFO and the line-release state
  are reset on both sides by a handshake. The ck_fab side first finishes the request and the response whose first
  beats were taken, then resets its halves, frees every write-buffer line and acknowledges. The controller takes no
  header and no line release, and ``ctl_accepting`` stays low, until the acknowledgement arrives. The intake raises
  ``l3_req_ready`` only when the response port has finished too.
* ``fab_reset_evict_id``. The block sends the kept EVICTs before ``l3_req_ready`` rises, and the L3 takes every
  response that arrives between its reset and the rise of ``l3_req_ready`` as the write-back of a victim, whatever
  its id. Only EVICTs arrive in that time.
* ``fab_reset_evict_twice``. ``rst_fab_n`` does not reset the ck_fab side's line-release toggles. A drain never
  resets the response-line release state, and the controller takes releases throughout the drain. An EVICT is sent
  again only if its line has not been released.
* ``fab_reset_drain_deadlock``. The drain is split. As soon as the ck_fab side leaves reset, the descriptor FIFO is
  reset on both sides, the lines of every posted response other than an EVICT are freed, and the kept EVICTs are
  sent. Later EVICTs of the drain are sent as they are posted. When the queue is empty, the header FIFO and the
  write-buffer lines are reset, and ``l3_req_ready`` rises once every EVICT has been sent.

Sizes and what the model leaves out
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Larger sizes were run and found too slow for the 300 s limit. Three request ids with one reset took 274 s and
6.2 million states. Two ids with two write-buffer lines took 177 s and 5.0 million states. Two ids with two
response lines passed 36 million states without finishing in 300 s. The model therefore never holds two
responses in the descriptor FIFO at once.

The model leaves out ``rst_ring_n``, which has no effect on traffic, and the register ring. A set has one way, so
victim choice and ages are left to the reference model and the testbench. A line is one data value, so beats are
never torn. Initialisation, the tag clear, refresh and rate switches appear only as delays. Crossings are
unordered delays with no cycle counts, so the crossing bound of 16 ck_ctl cycles is not used. The L3 reuses an id
only after its response.

Pipeline model
--------------

``model/dcc_pipeline.m`` advances the whole unit by one ck_ctl cycle per step. Each step takes a nondeterministic
arrival (nothing, a READ or a WRITE to any bank), the tag compare's outcome, whether the L3 frees a response line,
and which bank a REF names when several can go. Between two steps one bank can move on by one refresh stage, or
from not ready straight to due. The
model holds the scheduler's queue with its age matrix and dependency bits, the per-bank reservation, the grant
register, one access context per bank, the column-slot booking map, the bus turnaround counters, the hold for an
overdue write, the tag contexts, the response-line pool, the four-activate window, and each bank's refresh stage.

An access runs ACT, three tag reads, the data read in its booked slot when it is needed (READ hit or dirty
victim), the writes of a WRITE, PRE and done. The last tag burst returns T_RDLAT cycles after the last tag read,
and the data read issues exactly 4 cycles later. A WRITE takes a tag context with its ACT and frees it with its
last write. Its ACT waits until a context is free.

A bank is not ready, ready, due or late. The banks move on in any order and at most once in REFI cycles between
them, and a REF makes its bank not ready. A bank can step from not ready straight to due, as every bank does after
a restart of the ages and whenever its T_RFC ended at least 4 ticks before age 16, which is the case at the
defaults. With ``READY_STAGE`` true it can also be ready for a while first, as with a T_RFC that ends after age 12.

A ready bank's REF may go while its row is closed, that is before the ACT of its access or after the PRE. It is
requested only in a cycle in which the window has a place, no late REF waits and no ACT goes, and not in the cycle
after the bank's PRE, and it goes in the next cycle. A due bank takes no ACT. From the cycle after it became due it
also takes no new grant, although it can still take one in its first due cycle. An access granted before its bank
became due therefore waits at its ACT for the REF, while the other banks take their ACTs as usual. Of the open
rows that can start their tag reads, a due bank's starts first. A late bank's REF is requested on the window of the
next cycle, also in the cycle after the PRE, and once it has waited a cycle it goes before any ACT.

.. table:: Size and timing of the pipeline model

   ===============================  ==============================================================
   item                             value
   ===============================  ==============================================================
   banks                            3, one row each, and 2 in the runs of the liveness faults
   queue entries                    3, and 2 in the refresh runs
   response lines                   3, and 2 in the refresh runs
   tag contexts                     2, and 1 in the refresh runs
   T_RDLAT                          1 (tag reads at 0, 1, 2 and data at 7) and 2 (0, 2, 3 and 9)
   T_WRLAT + 1 + T_WTR              8
   T_RTW                            4
   T_RCD                            1
   writes of a WRITE                2
   anti-starvation threshold        8 cycles from the access's last tag burst
   refresh                          none, or one bank moving on a stage at most every 4 cycles
   ready stage before due           at T_FAW 0 only
   T_FAW                            0, or 6 with three commands per window
   T_RRD and T_RP                   1 and 2
   ===============================  ==============================================================

A T_RDLAT of 1 keeps the default's residue (9 mod 4), and 2 keeps that of 10, so the slot patterns are those of
the design. T_WRLAT + 1 + T_WTR and T_RTW keep their default values. The anti-starvation threshold is scaled from
64 to 8, and like the design's it counts from the cycle in which the access's last tag burst returns. The window
counts three commands instead of four, because with three banks one REF and two ACTs already fill a window of
three.

It checks the following.

* Every booked slot belongs to exactly one access's pattern, and every read of a pattern still to come is booked.
  A second booking of a slot, or a tag read or write on a booked slot, is an error.
* The data read issues in its booked slot, 4 cycles after the last tag burst. Booked data slots are at least two
  cycles apart, so the response buffer can take each burst in two writes.
* Every read is at least T_WRLAT + 1 + T_WTR after the last write, and every write at least T_RTW after the last
  read.
* At most one access per bank is in flight, grants follow arrival order within a set, and response lines are
  conserved and never taken when none is free.
* Every write of an access is on the pins within the threshold, the data slot's offset, T_RTW and the two writes
  of one older access, counted from its last tag burst (21 cycles at T_RDLAT 1, 23 at T_RDLAT 2), however the
  reads arrive.
* A WRITE holds a tag context from its ACT to its last write, so no open row waits for one, and a READ holds none.
  An ACT of a WRITE while no context is free is an error.
* A due bank takes no ACT, and from the cycle after it became due it takes no new access. No tag reads of a bank
  that is not due start while a due bank's open row could start.
* An ACT of a bank that is not due takes the row slot whenever no REF holds the slot, the window and the late REFs
  allow an ACT, and a tag context is free for a WRITE. A due bank's waiting access therefore holds back no ACT of
  another bank.
* A REF goes only to a ready bank whose row is closed. The REF of a bank that is not late is requested only in a
  cycle in which no ACT could go, so it takes no place that an ACT wanted then, and it takes no window place that
  an ACT waits for. Only a late bank's REF holds back ACTs.
* No ACT goes while a late bank with a closed row has waited since the cycle before, with or without a window, and
  such a bank's REF issues within T_FAW + T_RRD + 4 cycles of the cycle in which its row was closed, or of the REF
  before it. No more than three ACT or REF commands fall within T_FAW cycles. A due bank's REF therefore never
  waits for an access that has not activated, and a late bank's REF waits for at most the rest of one open row.
* Nothing deadlocks, and from every state the queue can drain and every ready bank can be refreshed.
* Each run reaches every case named as a cover in the model, or it fails. Among them are a WRITE waiting at its
  ACT for a context, an ACT of another bank while a due bank's access waits at its ACT, a due bank's row starting
  ahead of another, a ready REF going ahead of an ACT that its own bank may take, a due bank refreshed before it
  is late, an ACT in the first cycle of a late bank's wait, a grant to a bank in its first due cycle, and the
  overdue-write hold standing after the overdue write has issued.

The writer had to decide the following.

* An access books all four column slots (three tag reads and the data read) when it issues its first tag read.
  It starts only when all four are free, T_WRLAT + 1 + T_WTR has passed since the last write and no hold for an
  overdue write stands. Booking the data slot only at the last tag read would let an earlier access's booking
  take a later tag read's fixed offset.
* When the compare finds the data read unneeded (READ miss, or no dirty victim), its slot is freed one cycle
  after the last tag burst.
* A write issues only when no read is booked in the next T_WRLAT + 1 + T_WTR slots and T_RTW has passed since the
  last read. When a write and a new tag-read pattern could both go, the write goes.
* Writes and done each go oldest first, one per cycle. Row commands go one per cycle, an ACT before a PRE as in
  the command unit, and each oldest first. Pattern starts go to due banks first, and oldest first among them and
  among the rest.
* The hold starts in the cycle in which a waiting write's count reaches the threshold and lasts until no access
  reads tags or waits to write.
* A bank's row counts as closed while its access waits for its ACT and from its PRE until the access is done, as
  in the RTL, which looks only at the open row and the bank's ACT timer. The REF bound therefore starts for a late
  bank whose access has not activated just as for an idle one.
* The RTL requests a ready bank's REF on the spacing and the window of the request's own cycle, and a late bank's
  on those of the next cycle. The model has no bank timers, so for the spacing the two differ only in the cycle
  after the PRE, where a late REF may be requested and a ready REF may not, as in the RTL with T_RP of 2 or more.
* The first due cycle is a stage of its own, which the next clock step ends. The RTL registers the grant block, so
  it holds from the next cycle, while the bank's own ACT is held from the first.
* The REF pick is free among the banks whose REF can go, so the model covers every order. The order of the
  specification (the bank refreshed longest ago first, so a late bank ahead of one that is not late) is left to
  the testbench, whose DRAM model checks it at every REF.
* The specification leaves free the order among due banks at the tag-read start. The model takes the oldest
  access, where the RTL takes first the banks that became due before its mask of the last one was rebuilt. No due
  bank takes an ACT outside a rate switch, so their order at the ACT does not arise.
* Only a WRITE takes a tag context, as only accesses that write tags take one in the RTL. The model takes it in
  the ACT's own cycle. The RTL marks it busy a cycle later and so asks for no such ACT in the cycle after any ACT.
* A set is a whole bank, so the dependency bits coincide with the bank reservation, and per-set order follows
  from grants in age order.
* The model has 3 banks and 3 response lines. With 2 of either, the waiting write's own access takes one, and no
  read stream can keep the map full past it.
* The clock step leaves out choices that give the same step as another: the arrival bank without an arrival, a
  miss without a tag compare, and a release without a line to release. Every state is still reached, and the
  runs fire 28 to 41% of the rules that they fired with every choice, which shortens the liveness proof.

Findings of the pipeline model
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The pipeline model found no fault in the booking, window, refresh, tag-context and anti-starvation rules. The
longest time from an access's last tag burst to its last write is 21 cycles at T_RDLAT 1 and 23 at T_RDLAT 2,
with the threshold at 8. At the default registers the same terms give 64 + 15 + 4 = 83 cycles, plus the writes of
the accesses waiting ahead.

Under the earlier refresh rule it found one case that the specification's wording left open. A ready bank's REF
was requested once T_RRD and the bank's own spacing allowed it in the cycle of the request, but the window was
checked for the REF's own cycle. When an ACT waited for a full window, a ready REF requested in the cycle before the
window's next place opened took that place, and the ACT waited up to T_FAW cycles more. In the trace three REFs fill
the window while a READ waits at its ACT, and a fourth REF, of a bank that is not late, takes the window's next
place. The specification now asks for the window's place in the request's own cycle, as ``refresh_open`` in the
RTL does with ``window_ok_q``. The model follows it, and the invariant "a ready REF takes no window place that an
ACT waits for" holds. The fault ``ready_ref_next_place`` restores the earlier rule and breaks it.

Planted faults
^^^^^^^^^^^^^^

Each property that guards a rule was checked against a fault planted in a copy of the model, and
``bash model/run.sh faults`` repeats every one of them. The table gives the error that the checker stopped with and
the length of its trace, in clock steps and steps in which a bank moves on a refresh stage. The checker runs on
several threads, so a trace can come out a few steps longer or shorter from one run to the next.

.. list-table:: Faults planted in the models
   :header-rows: 1
   :widths: 40 18 42

   * - Fault
     - Run
     - Verdict and trace
   * - ``grant_any_order``: the message model's grant ignores the dependency bits
     - messages
     - "same-set requests executed out of arrival order", 6 steps
   * - ``context_at_start``: a WRITE is activated without a free context and takes one at its first tag read
     - T_RDLAT 1
     - the tag-context invariant, 4 steps
   * - ``hold_oldest_writes``: the hold counts only the writes of the oldest waiting access
     - T_RDLAT 1
     - the write bound, 50 steps
   * - ``hold_while_overdue``: the hold lasts only while a write is overdue
     - T_RDLAT 1
     - cover "the hold outlasts the overdue write" not hit, no other error
   * - ``due_bank_granted``: a due bank takes new grants
     - refresh at T_FAW 0
     - "new access to a due bank", 6 + 2 steps
   * - ``due_act_allowed``: a due bank's access takes its ACT before the REF
     - refresh at T_FAW 0
     - "ACT of a due bank's access ahead of its REF", 5 + 2 steps
   * - ``due_access_holds_acts``: a due bank's waiting access holds back the ACTs of the banks that are not due
     - refresh at T_FAW 0
     - "ACT held back from a free row slot", 35 + 7 steps
   * - ``start_oldest_first``: tag reads start oldest first, due banks included
     - refresh at T_FAW 0
     - "tag reads started ahead of a due bank's open row", 36 + 4 steps
   * - ``ref_open_row``: a REF is requested whatever the state of the bank's row
     - refresh at T_FAW 0
     - the invariant on the REF request, 5 + 2 steps
   * - ``ref_after_act``: a REF request is dropped only after a REF, not after an ACT
     - refresh at T_FAW 0
     - "a ready REF takes a place that an ACT could take", 5 + 2 steps
   * - ``ready_ref_first``: a ready bank's waiting REF holds back ACTs as a late bank's does
     - refresh at T_FAW 0
     - "only a late bank's REF holds back ACTs", 1 + 1 steps
   * - ``ref_first_with_window``: a late bank's waiting REF holds back ACTs only with a window set
     - refresh at T_FAW 0
     - "ACT ahead of a late bank's waiting REF", 19 + 5 steps
   * - ``ref_after_access``: a REF waits until no access is granted to its bank
     - refresh at T_FAW 0
     - the REF bound, 14 + 3 steps
   * - ``ref_ignores_window``: a REF is requested without a place in the window
     - refresh at T_FAW 6
     - "more than WINDOW ACT or REF commands within FAW cycles", 7 + 2 steps
   * - ``ready_ref_next_place``: a ready REF is requested on the window's place in the next cycle, as a late REF is
     - refresh at T_FAW 6
     - "a ready REF takes no window place that an ACT waits for", 19 + 4 steps
   * - ``dependency_kept``: a finished access leaves its dependency bit set in the entries behind it
     - refresh at T_FAW 0, two banks
     - liveness "the queue drains", 23 + 4 steps
   * - ``ref_keeps_ready``: a REF leaves its bank ready
     - refresh at T_FAW 0, two banks
     - liveness "every ready bank is refreshed", 24 + 4 steps

In ``ref_after_access`` a READ is granted to a bank in its first due cycle, so it waits at its ACT for the REF,
and the bank becomes late. The REF then waits for the access and the access for the REF, until the bound runs
out.

``due_access_holds_acts`` breaks the check of the row slot, and it would also leave the cover of an ACT going while
a due bank's access waits unreached. It breaks neither liveness property. rumur proves a liveness property by
showing that a state in which it holds can be reached from every state, and a path on which no further bank becomes
due always lets the held ACT go. With the check and the cover taken out, the faulty model passes at two banks.

``hold_while_overdue`` shows that in this model the write bound holds without the hold's drain of the started
accesses. The drain is kept because the specification states it.

Each liveness property has its own fault, checked at T_FAW 0 with two banks, because a liveness verdict needs the
whole proof. On the model before the straight step to due, with three banks, the refresh fault's proof still had
928,000 constraints left after 370 s. In ``dependency_kept`` a finished access leaves its dependency bit set in the
entries behind it, which keeps the next access to that bank in the queue for ever. Refresh goes on, so the checker
finds no deadlock but a state from which the queue cannot drain. In ``ref_keeps_ready`` a REF leaves its bank
ready, so no state is reached in which every bank is not ready, while the queue still drains. A fault that keeps a
late bank's REF from going breaks the REF bound first.

What the model leaves out
^^^^^^^^^^^^^^^^^^^^^^^^^

The model leaves out ``grant_halt``, CLEAR accesses, FILL, self-refresh and the rate switch with its drain, which
refreshes every bank once before SRE, the four-cycle start frame, the read tracker, and the data paths. The drain's
own ACT rule, under which a due bank's waiting access holds back the ACTs of the banks that are not due, is
therefore not checked. Of the DRAM timing it keeps T_RCD, and T_RP at 2 cycles through the order of its phases, so
that an ACT or a late REF goes 2 cycles after its bank's PRE at the earliest and a ready REF 3. It has no T_RRD,
T_RC, T_RFC or T_XS timers. The ACT of an access held behind its bank's REF can therefore go in the cycle after the
REF, where the RTL waits T_RFC. A WRITE has 2 writes, where a miss has 4. The response port is reduced to the L3
freeing a posted line at any time. Banks that are not due take the ACT in age order, where the RTL takes the lowest
bank. The model frees a queue entry when its access is done, while the RTL frees it at the grant and relies on the
bank reservation for same-set order, so the model does not cover the release at the grant.

In the RTL the queue's grant reads the block of a due bank through two registers (``bank_block_q`` and then
``eligible_q`` in ``rtl/dcc_sched.sv``), so it can still grant an access to the bank in its second due cycle. The
model allows such a grant in the first due cycle only, so it does not cover the second. A CLEAR access reads the
block through one register, as the model does.

The refresh runs would not finish within five minutes at full size. At T_FAW 0 with three queue entries the checker
had explored about 5.0 million states, with 116,000 more still queued, when the limit ended the run at 300 s, so the
liveness proof had not begun. The refresh runs therefore leave out a third access in flight while the window or a
late REF holds ACTs or a due bank's access waits for its REF, and two WRITEs open at once.

At T_FAW 6 the run with the ready stage explored about 1.1 million states, and about 690,000 liveness constraints
were still to be proved when the limit ended it at 300 s. That run therefore sets ``READY_STAGE`` false, and every
bank steps from not ready straight to due. Under the window it leaves out a bank that is ready but not due, with the
accesses and ACTs that such a bank still takes and its REF ahead of its own bank's ACT. These are checked only at
T_FAW 0.

No bound from a bank becoming due or late to its REF is checked, and no refresh window. On the earlier model with a
single refresh stage, a counter of the cycles since each bank fell due made the run at T_FAW 0 grow from 55,775
states to about 620,000, and it had not finished after 200 s. The model shows instead that a late bank's REF waits
for at most the rest of the one row that was open when the bank became due, and then for at most the REF bound,
and that an access that has not activated adds nothing. How long that row stays open is bounded here only for its
writes. A rule that holds the REF for a whole access breaks the REF bound (``ref_after_access``), but the model
cannot show it missing the window, because that takes T_RFC and an ACT queued behind other banks' REFs. Banks move
on a stage at most every 4 cycles and in any order, which gives no fixed interval to measure a window against. The
RTL can move several banks at one tick, and the model then moves them at least 4 cycles apart, so it does not
cover two banks becoming ready, due or late in the same cycle.
