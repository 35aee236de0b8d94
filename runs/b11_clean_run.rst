B11: one clean ``make signoff`` at the head, and sign-off S10
=============================================================

Run B11 is ``make signoff`` from a clean clone of commit a47b3e9, in a
folder of its own under /var/cache, on a machine whose build folder began
empty. Release 1.2's figures came from B10 at 85a9a58 and a second
invocation at ede7b11 (runs/b10_closing_run.rst); a47b3e9 differs from
85a9a58 only in records, documents, signoff/pending and two report
scripts, and B11 checks that one invocation at one commit gives the same
layout and SIGNOFF PASS. The installed sign-off command was signoff 1.6d.
It ran from 10:26 to 13:32, 3 hours 6 minutes::

   make signoff THREADS=8 BACKEND_THREADS=14 SIGNOFF_ARGS=--record

Every figure equals B10's
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Stage
     - B11, each figure as in B10
     - Ended
   * - synthesis to placement
     - 5_place.odb written at 10:39
     - 10:39
   * - clock trees (7.5 minutes)
     - ck_fab 237.0 ps insertion and 33.4 ps skew, ck_ctl 331.5 and
       43.2 ps; farthest ck_fab port register 17.0 ps from the mean
     - 10:47
   * - repair after the tree (9.5 minutes in three sessions)
     - 27 slew buffers in 13 nets; 6,135 and 1,357 hold buffers in FUNC_HI
       and SHIFT; 9,357 and 54 scan-input cells
     - 10:56
   * - global route (7.7 minutes)
     - no overflow, 760,019 um
     - 11:04
   * - detailed route (51.9 minutes, peak 32.7 GB)
     - 32,113, 5,066, 3,821, 115, 4, 4 and 0 violations over iterations 0
       to 6
     - 11:56
   * - ECO
     - 35 cells (16 in FUNC_HI, 19 in SHIFT, none in FUNC_LO), 70 nets;
       the block routed again in 47.7 minutes to 0 violations and 0
       antenna violations; after the route FUNC_HI setup +20.1 ps at the
       slow corner, hold +6.0 ps at the fast one, SHIFT hold +0.7 ps at
       the fast one, as B10's ECO printed them
     - 12:53
   * - sign-off S10, project checks, views
     - see below
     - 13:32

Sign-off S10
------------

::

   SIGNOFF PASS dcc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``--record`` wrote runs/signoff.csv again, and the file is byte for byte the
one S9 wrote: setup +0.028758 ns, hold +0.003766 ns, 91,512 timed
endpoints, 12,144 um2 of cells, 607,670 um of wire, 92.827 mW. The three
mutant survivors are S8's (9, 16 and 20). The lock check had no copy of the
locked limits in the clone; in the development checkout
``signoff run signoff/dcc.toml --only lock`` passes.

``tests/run_all --strict`` passed all six checks (latency, slvt_share,
xcheck, rate_switch, clock_budget, scan_shift), and ``make views`` wrote
the views with every read-back check passing and a MANIFEST that names
a47b3e9 with no other change.

A CI-equivalent run (a fresh clone of a47b3e9, an empty HOME, CI=true,
``.ci/run``) passed in 21 minutes on the same machine.

Where the hold buffers after the tree go
----------------------------------------

B10's record left open why the FUNC_HI repair after the tree put in 6,135
hold buffers where B9 put in 4,320. On B11's tree database, timed as the
repair times it (the tree's latencies, both corners, scan_en free so that
the shift paths are timed on the functional clocks), 4,136 endpoints lie
under the 10 ps hold margin. ``scripts/hold_endpoints.tcl`` groups them
(``DCC_IN=build/backend/6_cts.odb`` with the flow's variables file in
``DCC_ORFS_VARS``):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Start, clock, end
   * - 1,524
     - ck_ctl registers to scan inputs in u_resp
   * - 569
     - ck_fab registers to scan inputs in u_resp
   * - 404
     - ck_fab registers to scan inputs in u_intake
   * - 646
     - ck_ctl registers to scan inputs in u_sched (339), u_access (271),
       u_bank (26), u_ring (6) and u_intake (4)
   * - 417
     - ck_ctl input ports to data inputs in u_access
   * - 263
     - ck_fab input ports to data inputs in u_intake
   * - 300
     - registers to the register files' write pins (169 ck_fab ones into
       the write buffer, 126 ck_ctl ones into the response buffer, 5
       others)
   * - 13
     - registers to data inputs (11) and ck_ring input ports to u_ring (2)

3,143 of the 4,136 are scan inputs: the functional-mode repair pays for
shift-path hold on the functional clocks. Run E10 below compares the tree
built without late leaf feeding.

E10: the same placement with no leaf fed
----------------------------------------

E10 ran the tree stage and the FUNC_HI repair after it by hand, on B11's
placed database, with ``leaf_clock_tolerance`` raised so that no register
leaf is fed from an earlier point (a change made in the scratch clone only,
not committed).

.. list-table::
   :header-rows: 1

   * - Figure
     - E10, no leaf fed
     - B11, six ck_fab leaves fed
   * - ck_fab insertion and skew at the tree stage
     - 274.3 and 70.0 ps, latest u_resp.release_toggle[13] (B9's tree)
     - 237.0 and 33.4 ps
   * - endpoints under the 10 ps margin (scripts/hold_endpoints.tcl)
     - 4,122
     - 4,136
   * - endpoints that the repair found (RSZ-0046)
     - 4,114
     - 4,121
   * - hold WNS and TNS before the repair
     - -57.4 ps, -19,103 ps
     - -44.5 ps, -17,858 ps
   * - hold buffers inserted (RSZ-0032)
     - 4,320 (B9's count)
     - 6,135
   * - scan-input cells after it
     - 9,338
     - 9,357

The leaf feeding is what changed the count: without it the repair inserts
B9's 4,320 buffers exactly. It does not do so by a larger hold deficit,
since the fed tree has the smaller deficit (TNS -17.9 against -19.1 ns,
WNS -44.5 against -57.4 ps) over nearly the same endpoints, grouped alike.
Why the repair then spends 1,815 more buffers on a smaller deficit was not
traced; the repair's own log gives only its iterations, and the cause
stays open.

Correction, from the trace in runs/b13_area_recovery.rst: there are no
1,815 extra buffers. The unfed repair's database holds 6,221 hold buffers,
86 more than the fed one's 6,135. RSZ-0032 printed 4,320 because the
repair's counter fell back to near zero five times in that run, each time
with one hold name missing from the sequence, and 4,320 is the count after
the last fall. B9's 4,320 rests on the same counter and was not recounted.
