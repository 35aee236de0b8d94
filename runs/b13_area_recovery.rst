B13: release 1.3, the delay cells recovered
==========================================

Release 1.2 spent 19,000 cells after placement, most of them on hold: 6,135
hold buffers after the tree in FUNC_HI and 1,357 in SHIFT, 9,411 SLVT delay
cells on scan inputs after the tree and 534 more at global route. This record
traces each group to its cause, gives the runs that measured each change on
the release's placement, and then the clean run B13 with its sign-off S11.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
   * - B12
     - ``make route THREADS=8 BACKEND_THREADS=8`` in this checkout at
       5638696 (release 1.2's stage scripts) with an empty build folder,
       for the release's placement, tree, repair and route databases
   * - E11
     - the tree, repair and global-route stages of 9cc2cb3's scripts by hand
       on B12's placed database, 7 threads
   * - T1
     - B12's placement, tree and FUNC_HI repair again with no register leaf
       fed, 3 threads, to trace the hold buffers that the feeding seemed to
       add
   * - B13
     - ``make signoff THREADS=8 BACKEND_THREADS=14 SIGNOFF_ARGS=--record``
       in a clean clone of 7650ccd with an empty build folder
   * - S11
     - B13's sign-off

B12 repeated B11 up to its route: 6,135 and 1,357 hold buffers and 9,357 and
54 scan-input cells after the tree, 760,019 um of global route with no
overflow, and 32,113 and 5,066 violations after detailed-route iterations 0
and 1, then 3,821, 115, 4, 4 and 0 over iterations 2 to 6 (86 minutes at 8
threads, peak 29.7 GB). Its routed database, passed through the final stage
with ``ECO=0`` in a worktree of 5638696 on the same build folder (stamps by
content, so only the ECO's copy and the final stage ran), gave the release's
"before" figures below: 89,847 cells in 12,139.9 um2 and 92.841 mW in
sign-off's power check (``signoff run --only power``), against B10's 89,882
cells, 12,144.1 um2 and 92.827 mW with the ECO's 35 cells.

Where the delay cells came from
-------------------------------

The chains were cut and stitched after global placement from a serpentine
order of each clock root's flops, which knows nothing of the tree. In B12,
9,393 of the 14,388 stitches passed from one clock leaf to another. Timed in
SHIFT at both corners after the tree (``scripts/hold_classes.tcl`` on B12's
tree database), the scan inputs fall into two classes:

.. list-table::
   :header-rows: 1

   * - Scan inputs, hold in SHIFT after the tree
     - On the launcher's leaf
     - On another leaf
   * - listed (under 40 ps)
     - 4,898
     - 9,338
   * - worst, median
     - +14.0 ps, +19.6 ps
     - -23.7 ps, +14.5 ps
   * - under 10 ps
     - 0
     - 3,140
   * - under 20 ps
     - 2,781
     - 7,779

A scan input on its launcher's leaf gets the launcher's clock-to-output of
about 30 ps at FF against 8 ps of hold uncertainty and 5 ps of hold time, so
it never needed delay for the 10 ps hold margin. The 20 ps scan-input margin
put a cell on every one of them under 20 ps, and the cross-leaf stitches,
where the capture leaf's late path and the launch leaf's early one differ by
the OCV on the part of the tree that they do not share, put cells or hold
buffers on the rest. In the functional repair, with scan_en free, 3,143 of
the 4,136 endpoints under the margin were these scan inputs (B11's record).
The cells were SLVT ``HB1xp67`` to ``HB4xp67`` because ``hold_cells`` named
that flavour.

The 1,815 hold buffers that the tree's leaf feeding seemed to add
(runs/b11_clean_run.rst) do not exist. Run T1 built B12's tree again with no
leaf fed and repaired FUNC_HI after it: RSZ-0032 printed 4,320 again, but
the database holds 6,221 ``hold*`` buffers, 86 more than the fed tree's
6,135. In T1's iteration table the repair's buffer count fell back to near
zero five times (288 to 1, 426 to 16, 779 to 8, 21 to 5, 359 to 11), each time
with one hold name missing from the sequence, and 4,320 is the count after
the last fall (1,901 + 4,320 = 6,221). The fed run has no such fall and no
gap. Of the 4,344 endpoints behind hold buffers in both databases, 4,240 get
the same number; the fed tree saves 88 buffers on u_resp scan inputs and
spends 51 more on the write buffer's data pins. All five falls came while
the worst endpoint was ``u_resp.release_toggle[31]/SI`` on a late ck_fab
leaf, and the buffer made after each gap went onto a u_resp control input
from ``l3_rsp_ready``, whose drivers also feed clock-gate enable setup paths
with 12.6 and 37.9 ps of slack; that the repair took a buffer out there
for setup is likely but was not shown. RSZ-0032 can understate a run's hold
buffers, so every count in this record is of instances in the database.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - 98e410d
     - ``flow/scan_order.tcl``, sourced by the tree stage before its
       legalisation: each chain keeps its flops, length and lockup latches,
       and within each run of flops on one clock root the flops are taken
       leaf by leaf, the leaves in 5 ps bands of falling arrival
       (``scan_arrival_band``) and nearest next within a band. The first run
       starts at the leaf of the flop nearest ``scan_in``, the last one ends
       at the leaf of the flop nearest ``scan_out``, and a lockup latch moves
       to the new last flop of its run and takes that flop's clock net.
   * - 9cc2cb3
     - ``hold_cells`` are the RVT ``HB1xp67`` to ``HB4xp67``, with their fast
       and slow delays; ``repair_scan_hold`` puts in the SLVT twin only where
       the RVT cell's slow delay exceeds the pin's setup slack, and prints
       each such pin. ``scan_hold_margin`` is 10 ps, the general hold margin.
   * - 193efc2
     - each ECO repair session reads the routed SPEF without the nets that an
       earlier session changed, and estimates those nets from the placement
       (below).

E11 measured the first two on B12's placement, at the tree, repair and
global-route stages:

.. list-table::
   :header-rows: 1

   * - Figure
     - B12, release 1.2's scripts
     - E11, 9cc2cb3's scripts
   * - stitches from one leaf to another
     - 9,393
     - 1,250
   * - stitch length (placement estimate, Manhattan)
     - 42.1 mm
     - 40.0 mm
   * - farthest first flop from its scan_in
     - 277 um (B10)
     - 136.5 um (chain 6)
   * - scan inputs in SHIFT after the tree, on another leaf, under 10 ps
     - 3,140
     - 469
   * - hold cells after the tree, FUNC_HI then SHIFT
     - 6,135 and 1,357
     - 1,533 and 519
   * - scan-input delay cells after the tree
     - 9,411, all SLVT
     - 0
   * - hold cells and scan-input cells at global route
     - 23 and 534
     - 46 and 0
   * - cells after the repair
     - 89,290
     - 74,498
   * - global route
     - 760,019 um, no overflow
     - 735,729 um, no overflow
   * - setup and hold after the global route's repair
     - +20.6 ps, +9.8 ps
     - +21.4 ps, +10.05 ps

The repair's own hold cells are now RVT ``HB4xp67`` (2,095 of 2,098 in E11's
global-route database); with only the SLVT HB cells allowed before, it had
chosen ``BUFx2_ASAP7_75t_R``. E11's tree stage took 17 minutes at 7 threads,
8.5 of them in the chain order's first version, which listed every instance
once per flop while tracing; the committed version takes seconds (B13's
tree stage: 8.6 minutes at 14 threads, against B11's 7.5).

The chain order was checked by ``tests/scan_shift`` on E11's global-route
database and again on B13's final netlist: all eight chains shift through
1,798 or 1,799 flops, chains 6 and 7 through their lockup latch. The worst
path of each mode, corner and check of S11 is in runs/b13_worst_paths.rst
(``make worst-paths RUN=B13``).

Repair scan-input hold in SHIFT only (not done)
-----------------------------------------------

Sign-off's functional modes hold scan_en at 0, so a scan-input repair on the
functional clocks pays only for what SHIFT needs as well. On E11's tree, the
FUNC_HI repair sees 470 scan inputs under 10 ps (373 in u_resp), and SHIFT
sees 469, the same inputs: below the muxes both modes clock them through the
same tree. Moving the repair to SHIFT would move these cells, not remove
them, so the functional repair keeps scan_en free.

The scan-input margin
---------------------

``scripts/hold_classes.tcl`` timed B12's global-route database with its own
estimate (``8_grt_slow.spef`` and ``8_grt_fast.spef``) and the same netlist
from the route's extraction (B12's final stage with ``ECO=0``, whose
``10_final.spef`` extracts the routed wires), and ``scripts/hold_shift.py``
compared each endpoint under 40 ps at the estimate, in SHIFT:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Mean shift
     - 5th percentile
     - Worst
   * - scan input, launcher's leaf
     - 4,866
     - -0.3 ps
     - -1.5 ps
     - -10.9 ps
   * - scan input, another leaf
     - 9,297
     - +0.1 ps
     - -2.7 ps
     - -18.2 ps
   * - register data
     - 3,196
     - +0.1 ps
     - -1.9 ps
     - -10.7 ps
   * - register file pins
     - 571
     - -0.7 ps
     - -7.5 ps
     - -18.3 ps
   * - from input ports
     - 869
     - +4.9 ps
     - -0.9 ps
     - -13.5 ps

B5's 17 ps, which set the old 20 ps margin, was measured on a route whose
chains crossed the die. On B12's route 162 of 14,163 scan inputs lost more
than 4 ps, 59 more than 6 ps and 11 more than 10 ps (the worst,
``u_sched.bank_block_q[10]/SI``, from +29.8 to +11.6 ps). A 10 ps margin at
the tree and at global route therefore leaves a few dozen scan inputs to the
routed ECO, which times every mode on the extracted route with a 6 ps margin.
No scan input needs a margin of its own, so the classes share the general
one.

The ECO's parasitics
--------------------

The ECO's SHIFT and FUNC_LO sessions read the routed SPEF onto a database
that the FUNC_HI session had changed. OpenSTA warned STA-1651 for each stale
connection, and since ``read_spef`` replaces the parasitics of every net, the
nets that FUNC_HI had made kept no wire at all (on a small routed test, a net
left out of a SPEF read after ``estimate_parasitics -placement`` had 0 fF of
wire until ``est::estimate_parasitic_net`` estimated it again). Each repair
session now lists the nets whose pins, cells or places changed since the
routed database (the route step's own search, now one procedure that also
counts a changed orientation and a removed net), reads a copy of the SPEF
without them (``flow/spef_nets.py``, which fails on a SPEF without a name map,
a truncated one or a net without its end), and estimates each changed net.
On B12's routed database, run by hand:

.. list-table::
   :header-rows: 1

   * - Session
     - STA-1651
     - Nets
   * - FUNC_HI
     - 0
     - 16 cells added, nothing dropped
   * - SHIFT, before the change
     - 1,001 (``9_route.spef line 596087, _069192_ not connected to net _005863_``)
     - 19 cells added
   * - SHIFT, after it
     - 0
     - 90,859 nets kept, 16 of the 32 changed nets dropped (the other 16
       are new), 32 estimated, 18 cells added
   * - FUNC_LO, after it
     - 0
     - 34 of 68 dropped, no repair needed

``est::estimate_parasitic_net`` is not a documented command; if a later
OpenROAD drops it, the session stops with an error.

B13 and its sign-off S11
------------------------

B13 ran ``make signoff THREADS=8 BACKEND_THREADS=14 SIGNOFF_ARGS=--record``
in a clean clone of 7650ccd with an empty build folder, from 01:31 to
04:49, 3 hours 18 minutes, and ended with ``tests/run_all --strict`` passing
all six checks and ``make views`` reading every view back clean, with a
MANIFEST naming 7650ccd. Synthesis and placement equal B12's (the same
placement stamp). The tree stage built B11's
trees (ck_fab 237.0 ps insertion and 33.4 ps skew, ck_ctl 331.5 and 43.2 ps)
and ordered the chains as E11 did (``build/backend/reports/scan_order.txt``):

::

  chain    flops  latches    before um     after um  changes     late   start um     end um
  0         1798        0       4513.0       3403.8      108        1        3.9       63.6
  6         1798        1       4441.4       7283.8      235        4      136.5        5.3
  total stitches 42110.2 um before, 40017.3 um after; late captures 863 before, 11 after; buffers removed 20

The repair and global route repeated E11's figures. The detailed route
ended with 0 violations after iteration 5 (31,061, 4,978, 3,596, 191, 12, 0)
in 49.8 minutes at a peak of 30.5 GB, with 592,577 um of wire. The ECO's
sessions found:

::

  ECO: FUNC_HI reads the routed parasitics of 75568 nets, 0 changed nets take the estimate
  ECO: FUNC_HI before the repair, fast corner: setup 205.9 ps (TNS 0.000 ns), hold 3.6 ps
  Scan hold round 1: 0 scan inputs under 6 ps
  ECO: FUNC_HI added 20 cells, resized 1, swapped 0 to another Vt, moved 0
  ECO: SHIFT reads the routed parasitics of 75547 nets, 41 changed nets take the estimate
  ECO: SHIFT before the repair, slow corner: setup 1004.3 ps (TNS 0.000 ns), hold -2.9 ps
  ECO: SHIFT added 10 cells, resized 0, swapped 0 to another Vt, moved 0
  ECO: FUNC_LO needs no repair
  ECO: detailed routing violations after the ECO: 0
  ECO: SHIFT after the route, fast corner: setup 1074.6 ps (TNS 0.000 ns), hold 4.4 ps

The ECO's log holds no STA-1651. Its route converged after iteration 5
(30,932, 5,139, 3,519, 159, 8, 0) in 54.7 minutes.

Three SLVT cells stand among the hold buffers. The SHIFT repair after the
tree put an RVT ``HB4xp67`` on each of the inputs ``l3_req_op[0]``,
``l3_req_op[1]`` and ``l3_rsp_ready``, which SHIFT times only for hold. In
FUNC_HI these cells then left setup at -82.0, -79.2 and -101.2 ps (to
``u_intake.ready/D`` twice and ``u_resp.g_slot[0].u_gate.u_icg/ENA``), and
the last FUNC_HI pass resized each to ``BUFx4_ASAP7_75t_SL``. Release 1.2's
flow did the same to two of its ``BUFx2_ASAP7_75t_R`` hold buffers. No scan
input needed the SLVT twin of its delay cell, since no scan-input cell was
needed at all.

Sign-off S11 (signoff 1.6d) on B13's final database:

::

  PASS  slack        54 of 54 items passed, 625 s
  PASS  power        6 of 6 items passed, 792 s
  PASS  electrical   19 of 19 items passed, 622 s
  figures: ... cell_area_um2=11232 wire_length_um=5.9247e+05 power_mw=92.234 period_ns=1.176 setup_slack_ns=0.036989 hold_slack_ns=0.004412 ...
  SIGNOFF PASS dcc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup is +37.0 ps at SS (``l3_rsp_ready`` to ``u_resp.u_out_gate.u_icg/ENA``),
hold +4.4 ps at the worst, in SHIFT at FF (``u_resp.u_desc_fifo.read_gray[1]``
to its synchroniser's first stage), +6.6 ps in FUNC_HI at FF and +15.1 ps in
SHIFT at SS. The lock check had no copy of the locked limits in the clone;
in this checkout ``signoff lock`` passes.

Before and after
----------------

Release 1.2's figures are B10's and S8's, except the class breakdown and
the power split, which come from B12's routed database through the final
stage with ``ECO=0`` (35 cells fewer than B10's final database), since no
record of release 1.2 holds them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (B10, S8)
     - Target
     - Release 1.3 (B13, S11)
   * - final cells
     - 89,882
     - at most 80,000
     - 74,577
   * - delay cells on SLVT
     - 9,945 (every scan-input cell)
     - none, unless listed with the setup slack that needed it
     - none among the delay cells; three hold buffers resized to
       ``BUFx4_ASAP7_75t_SL`` for setup, listed above with their -79.2 to
       -101.2 ps
   * - cell area
     - 12,144.1 um2
     - lower, by class
     - 11,232.0 um2 (table below)
   * - power under the workload (TT)
     - 92.827 mW, leakage 1.253 mW
     - no higher
     - 92.234 mW, leakage 1.213 mW (split below)
   * - worst hold slack, every mode and corner
     - +0.0038 ns
     - at least +0.0038 ns
     - +0.0044 ns (SHIFT, FF)
   * - the rest of the targets table
     - met
     - met, same outline
     - met, same outline (README)

.. list-table::
   :header-rows: 1

   * - Cell class (``scripts/cell_classes.tcl``)
     - B12, ECO=0: cells
     - um2
     - B13: cells
     - um2
   * - registers
     - 14,549
     - 5,290.9
     - 14,549
     - 5,290.9
   * - hold buffers
     - 7,515
     - 547.8
     - 2,110
     - 215.3
   * - scan-input delay cells
     - 9,945
     - 584.6
     - 0
     - 0
   * - clock tree
     - 1,498
     - 345.7
     - 1,498
     - 345.7
   * - repair and port buffers
     - 6,419
     - 612.2
     - 6,499
     - 621.4
   * - tie cells
     - 527
     - 23.1
     - 527
     - 23.1
   * - logic
     - 49,394
     - 4,735.6
     - 49,394
     - 4,735.6
   * - total
     - 89,847
     - 12,139.9
     - 74,577
     - 11,232.0

B13's hold buffers are 2,106 RVT ``HB4xp67``, one RVT ``BUFx2`` from the
ECO and the three SLVT ``BUFx4``. Cell area falls by 912 um2 (7.5%), and the
SLVT share from 18.5% to 8.9% (6,643 of 74,577, ``tests/slvt_share``).

.. list-table::
   :header-rows: 1

   * - Sign-off power, mW (TT, workload)
     - B12, ECO=0
     - B13
   * - total
     - 92.841
     - 92.234
   * - internal
     - 59.260
     - 58.867
   * - switching
     - 8.327
     - 8.154
   * - leakage
     - 1.253
     - 1.213
   * - clock
     - 10.315
     - 10.288
   * - sequential
     - 12.979
     - 12.997
   * - combinational
     - 4.582
     - 3.985
   * - register files (estimate)
     - 64.964
     - 64.964

The saving is 0.61 mW, most of it combinational: the scan-input cells'
inputs loaded the flops' outputs, which toggle in the workload. The
register files' figure rests on their typical-only view, so every total is
an estimate.

A CI-equivalent run of 0a3e822 (a fresh clone, an empty HOME, ``CI=true``,
``.ci/run``) passed in 23 minutes on the same machine.

Not checked
-----------

- Release 1.2's power split (internal, switching, clock) comes from B12
  without the ECO's 35 cells, whose total differs from S8's by 0.014 mW; no
  sign-off of B10 itself recorded the split.
- The chain order bands the leaves by their slow-corner arrival in FUNC_HI
  with placement parasitics. Hold in SHIFT at FF also depends on the OCV
  of the branches that two leaves do not share, so 469 scan inputs on
  another leaf still stood under 10 ps after the tree; an order that keeps
  neighbours on sibling leaves was not tried.
- doc/integration.rst keeps B10's and S8's clock, port-mean and supply
  figures, since release 1.3 left the trees, ports and grid as they were;
  only its scan section was renewed from B13. ``make pin-table`` on B13's
  database rewrote doc/pin_order.rst unchanged.
- ``est::estimate_parasitic_net``, which the ECO now calls for each changed
  net, is not a documented command.
- The ECO's route and check steps were not run by hand on B12's database;
  B13 ran them.
- T1 did not establish why the repair's counter fell back or what removed
  a buffer at each fall.
