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
   messages                             1,509,801  57 s    no error
   pipeline, T_RDLAT 1                  41,253     64 s    no error
   pipeline, T_RDLAT 2                  42,549     77 s    no error
   pipeline, refresh at T_FAW 6         220,814    196 s   no error
   pipeline, refresh at T_FAW 0         55,775     43 s    no error
   ===================================  =========  ======  =========

These figures were taken on 2 threads (``MODEL_THREADS=2``).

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
and which bank a REF names when several are ready. Between two steps one more bank can fall due for refresh. The
model holds the scheduler's queue with its age matrix and dependency bits, the per-bank reservation, the grant
register, one access context per bank, the column-slot booking map, the bus turnaround counters, the hold for an
overdue write, the tag contexts, the response-line pool, the four-activate window, and the due banks in the order
in which they fell due.

An access runs ACT, three tag reads, the data read in its booked slot when it is needed (READ hit or dirty
victim), the writes of a WRITE, PRE and done. The last tag burst returns T_RDLAT cycles after the last tag read,
and the data read issues exactly 4 cycles later. A due bank takes no new grant. Its REF may go whenever its row is
closed, that is before the ACT of its access or after the PRE, whether or not an access is granted to it, and a
waiting REF goes before any ACT. An access granted before its bank fell due therefore waits at its ACT for the
REF. While a due bank's access waits for its ACT, only banks that fell due before it may activate, and of the open
rows that can start their tag reads, the bank that fell due first starts. A WRITE takes a tag
context with its ACT and frees it with its last write. Its ACT waits until a context is free.

.. table:: Size and timing of the pipeline model

   ===============================  ==============================================================
   item                             value
   ===============================  ==============================================================
   banks                            3, one row each
   queue entries                    3, and 2 in the refresh runs
   response lines                   3, and 2 in the refresh runs
   tag contexts                     2, and 1 in the refresh runs
   T_RDLAT                          1 (tag reads at 0, 1, 2 and data at 7) and 2 (0, 2, 3 and 9)
   T_WRLAT + 1 + T_WTR              8
   T_RTW                            4
   T_RCD                            1
   writes of a WRITE                2
   anti-starvation threshold        8 cycles from the access's last tag burst
   refresh                          none, or a bank falling due at most every 4 cycles
   T_FAW                            0, or 6 with three commands per window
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
* No ACT goes while the access of a bank that fell due earlier waits for its ACT, and no tag reads start while an
  open row of a bank that fell due earlier could start.
* No ACT goes while a due bank with a closed row has waited since the cycle before, with or without a window, and
  such a bank's REF issues within T_FAW + T_RRD + 4 cycles, with T_RRD taken as 1. No more than three ACT or REF
  commands fall within T_FAW cycles.
* A REF goes only to a due bank whose row is closed. The ACT of a due bank's access goes only in the cycle in
  which the bank falls due, because the REF's precedence is registered. The RTL holds that ACT back too, since
  it leaves due banks out of act_ok, so the model allows more than the RTL does here. After that cycle the REF
  goes first, so a due bank's REF never waits for an access that has not activated, and it waits for at most the
  rest of one open row.
* Nothing deadlocks, from every state the queue can drain, and every due bank is refreshed.
* Each run reaches every case named as a cover in the model, or it fails. Among them are a WRITE waiting at its
  ACT for a context, a due bank's access holding back another bank's ACT, a due bank's row starting ahead of
  another, a REF going ahead of its own bank's ACT, an ACT to a bank in the cycle in which it falls due, and the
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
* Writes, row commands and done each go oldest first, one per cycle. Pattern starts go oldest first among banks
  that are not due.
* The hold starts in the cycle in which a waiting write's count reaches the threshold and lasts until no access
  reads tags or waits to write.
* A bank's row counts as closed while its access waits for its ACT and from its PRE until the access is done, as
  in the RTL, which looks only at the open row and the bank's ACT timer. The REF bound therefore starts for a due
  bank whose access has not activated just as for an idle one.
* The specification leaves the order among due banks free. The model serves the bank that fell due first at the
  ACT and at the tag-read start, which is the order that the RTL approximates with its mask of banks above the
  last one to fall due.
* Only a WRITE takes a tag context, as only accesses that write tags take one in the RTL. The model takes it in
  the ACT's own cycle. The RTL marks it busy a cycle later and so asks for no such ACT in the cycle after any ACT.
* A set is a whole bank, so the dependency bits coincide with the bank reservation, and per-set order follows
  from grants in age order.
* The model has 3 banks and 3 response lines. With 2 of either, the waiting write's own access takes one, and no
  read stream can keep the map full past it.

Findings of the pipeline model
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The pipeline model found no fault in the booking, window, refresh, tag-context and anti-starvation rules. The
longest time from an access's last tag burst to its last write is 21 cycles at T_RDLAT 1 and 23 at T_RDLAT 2,
with the threshold at 8. At the default registers the same terms give 64 + 15 + 4 = 83 cycles, plus the writes of
the accesses waiting ahead.

Planted faults
^^^^^^^^^^^^^^

Each property that guards a rule was checked against a fault planted in a copy of the model, and
``bash model/run.sh faults`` repeats every one of them. The table gives the error that the checker stopped with and
the length of its trace, in clock steps and steps in which a bank falls due. The checker runs on several threads,
so a trace can come out a few steps longer or shorter from one run to the next.

.. list-table:: Faults planted in the models
   :header-rows: 1
   :widths: 40 18 42

   * - Fault
     - Run
     - Verdict and trace
   * - ``grant_any_order``: the message model's grant ignores the dependency bits
     - messages
     - "same-set requests executed out of arrival order", 6 steps
   * - ``ref_after_access``: a due bank's REF waits until no access is granted to it
     - refresh at T_FAW 0
     - "ACT of a due bank's access ahead of its REF", 6 + 2 steps
   * - ``act_turn_ignored``: a due bank's waiting access no longer holds back the ACTs of other banks
     - refresh at T_FAW 0
     - "ACT ahead of a due bank's waiting access", 20 + 4 steps
   * - ``start_oldest_first``: tag reads start oldest first, due banks included
     - refresh at T_FAW 0
     - "tag reads started ahead of a due bank's open row", 24 + 2 steps
   * - ``ref_first_with_window``: a waiting REF holds ACTs only with a window set
     - refresh at T_FAW 0
     - "ACT of a due bank's access ahead of its REF", 6 + 2 steps
   * - ``context_at_start``: a WRITE is activated without a free context and takes one at its first tag read
     - T_RDLAT 1
     - the tag-context invariant, 4 steps
   * - ``hold_oldest_writes``: the hold counts only the writes of the oldest waiting access
     - T_RDLAT 1
     - the write bound, 40 steps
   * - ``hold_while_overdue``: the hold lasts only while a write is overdue
     - T_RDLAT 1
     - cover "the hold outlasts the overdue write" not hit, no other error

In ``ref_after_access`` a READ is granted to a bank just before the bank falls due, and its ACT goes two
cycles later with the REF still owed. With the two assertions on ACT order taken out of that
copy, the same fault breaks the REF bound instead, after 10 + 2 steps at T_FAW 0 and 16 + 2 steps at T_FAW 6.

The last fault shows that in this model the write bound holds without the hold's drain of the started accesses.
The drain is kept because the specification states it.

What the model leaves out
^^^^^^^^^^^^^^^^^^^^^^^^^

The model leaves out ``grant_halt``, CLEAR accesses, FILL, self-refresh and the rate switch, the four-cycle start
frame, the read tracker, and the data paths. Of the per-bank DRAM timing it keeps only T_RCD, so it has no T_RRD,
T_RFC or T_RP timers. A REF can therefore go in the cycle after a PRE, and the ACT of an access held behind its
bank's REF can go in the cycle after the REF, where the RTL waits T_RP and T_RFC. A WRITE has 2 writes, where a
miss has 4. The response port is reduced to the L3 freeing a posted line at any time. Banks that are not due take
the ACT in age order, where the RTL takes the lowest bank. The model frees a queue entry when its access is done,
while the RTL frees it at the grant and relies on the bank reservation for same-set order, so the model does not
cover the release at the grant.

The refresh runs would not finish within five minutes at full size. At T_FAW 0 with three queue entries the
checker explored about 590,000 states in 190 s and had not finished proving liveness at 300 s. They therefore leave out a third access in flight
while the window, a waiting REF or a due bank holds ACTs, and two WRITEs open at once.

No bound from a bank falling due to its REF is checked, and no refresh window. A counter of the cycles since each
bank fell due made the run at T_FAW 0 grow from 55,775 states to about 620,000, and it had not finished after
200 s. The model shows instead that a due bank's REF waits for at most the rest of the one row that is open when
the bank falls due, or that opens in that cycle, and then for at most the REF bound. How long that row stays open
is bounded here only for its writes. A rule that holds the REF for a whole access fails the properties above, but
the model cannot show it missing the window, because that takes T_RFC and an ACT queued behind other banks' REFs.
Banks fall due at most every 4 cycles and in any order, not in turn every T_REFI, which covers the RTL's order but
gives no fixed interval to measure a window against.
