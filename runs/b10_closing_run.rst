B10: the closing run of release 1.2, and sign-offs S8 and S9
============================================================

Run B10 is ``make signoff`` from a clean clone of commit 85a9a58, which
feeds late register leaves from earlier tree points, repairs slew in the
ECO to 15% under the limit and times every mode after the ECO's route
(runs/e9_leaf_feed.rst). It ran in a folder of its own under /var/cache,
from 03:47 to 06:56, 3 hours 9 minutes::

   make signoff THREADS=8 BACKEND_THREADS=14 SIGNOFF_ARGS=--record

Its sign-off, S8, failed on one item only: electrical passed every slew,
capacitance and buffer item and failed because the pending row for it
matched nothing. tests/clock_budget passed too. Commit ede7b11 removes both
pending rows, and the same command was run again in the same folder at that
commit. Every stage kept its content stamp, from synthesis to the GDS, so
the second invocation ran only the bench, sign-off S9, the project's checks
and the views.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Stage
     - Figures
     - Ended
   * - synthesis to placement
     - 70,882 cells, 14,505 flops; the placed database is byte for byte
       B9's
     - 04:01
   * - clock trees (7.6 minutes)
     - six ck_fab leaves fed from earlier points; ck_fab 237.0 ps
       insertion and 33.4 ps skew (B9: 274.3 and 70.0), ck_ctl 331.5 and
       43.2 ps as in B9; farthest ck_fab port register 17.0 ps from the
       mean (B9: 39.1)
     - 04:09
   * - repair after the tree (9.6 minutes in three sessions)
     - 27 slew buffers in 13 nets; 6,135 and 1,357 hold buffers in FUNC_HI
       and SHIFT (B9: 4,320 and 1,338); setup +24.8 ps, hold +10.1 ps
     - 04:19
   * - global route (7.7 minutes)
     - no overflow, 760,019 um; setup +13.3 ps and hold +5.5 ps before its
       repair, +20.6 ps and +9.8 ps after it (23 hold buffers, 534
       scan-input cells)
     - 04:26
   * - detailed route (51.8 minutes, peak 33.0 GB)
     - no violation after iteration 6, 607,813 um, 951,277 vias; no
       antenna violation
     - 05:18
   * - ECO (59.6 minutes, peak 33.2 GB)
     - 35 cells (15 slew and 1 hold buffer in FUNC_HI, 19 hold buffers in
       SHIFT, none in FUNC_LO), 70 nets; the block routed again, no
       violation after iteration 5; every mode timed after the route
     - 06:18
   * - final and GDS
     - 89,882 cells in 12,144.1 um2 (26.8% more cells and 14.0% more area
       than placement), GDS in 16 s
     - 06:19

The hold buffers after the tree rose by 1,815 against B9, and the cause
was not traced. The fed ck_fab leaves clock their registers up to 50 ps
earlier than in B9, which shortens hold on paths from those registers.
The final cell count and area differ from B9's by less than 0.1%.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Iteration
     - B9 violations
     - B10 minutes
     - B10 violations
     - B10 ECO minutes
     - B10 ECO violations
   * - 0
     - 32,086
     - 12.0
     - 32,113
     - 10.9
     - 32,211
   * - 1
     - 5,222
     - 13.2
     - 5,066
     - 13.3
     - 5,148
   * - 2
     - 3,856
     - 11.3
     - 3,821
     - 11.0
     - 3,965
   * - 3
     - 228
     - 7.5
     - 115
     - 7.4
     - 216
   * - 4
     - 0
     - 2.5
     - 4
     - 2.8
     - 11
   * - 5 and 6
     -
     - 2.3
     - 4, then 0
     - 0.6
     - 0

The route stage needed two short extra iterations for four markers that
iteration 4 left, and ended after 48.7 minutes of routing against B9's
49.4. The global route's usage at the flow's reservation is in
runs/b10_congestion.png. It matches B9's map: the busiest tiles lie along
the DFI rows in the south and in the scheduler's band north of the
keep-out, none over capacity.

ECO
---

::

   ECO: FUNC_HI before the repair, slow corner: setup 32.5 ps (TNS 0.000 ns), hold 27.1 ps
   ECO: FUNC_HI before the repair, fast corner: setup 213.9 ps (TNS 0.000 ns), hold 6.0 ps
   [INFO RSZ-0034] Found 15 slew violations.
   ECO: FUNC_HI added 16 cells, resized 0, swapped 0 to another Vt, moved 0
   ECO: SHIFT before the repair, fast corner: setup 1074.1 ps (TNS 0.000 ns), hold -0.7 ps
   ECO: SHIFT added 19 cells, resized 0, swapped 0 to another Vt, moved 0
   ECO: FUNC_LO needs no repair
   ECO: 70 nets changed, 70 nets without a wire
   ECO: detailed routing violations after the ECO: 0
   ECO: FUNC_HI after the route, slow corner: setup 20.1 ps (TNS 0.000 ns), hold 26.9 ps
   ECO: FUNC_LO after the route, fast corner: setup 203.0 ps (TNS 0.000 ns), hold 6.0 ps
   ECO: SHIFT after the route, fast corner: setup 1073.4 ps (TNS 0.000 ns), hold 0.7 ps

No mode listed a pin over its slew or capacitance limit after the route.

Sign-off
--------

S8: ``SIGNOFF FAIL dcc (not signed off): 26 passed; failed: electrical``,
where the only failed item was ``nothing fails under the pending row
dcc:electrical: remove the row``. S9, the sign-off of the second
invocation on the same databases with signoff/pending empty::

   SIGNOFF PASS dcc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check had no copy of the locked limits to compare in the clone;
in the development checkout ``signoff run signoff/dcc.toml --only lock``
passes. S9's figures equal S8's but for the RTL simulation's run time, and
``--record`` wrote them to
runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - S7 (E8)
     - S8 (B10)
   * - setup at SS, every mode
     - +34.2 ps
     - +28.8 ps (``l3_req_valid`` to ``u_intake.line_free[14]``)
   * - worst hold
     - +5.5 ps, SHIFT at FF
     - +3.8 ps, SHIFT at SS (``dfi_rddata[69]`` to
       ``u_access.u_rdata.read_data[69]``); +3.9 ps at FF
       (``u_ring.hold[61]`` to ``u_ring.cfg[61]``)
   * - hold in FUNC_HI and FUNC_LO at FF
     - +6.4 ps
     - +6.0 ps
   * - pins over the slew limit at SS, TT, FF
     - 0, 13, 46
     - 0, 0, 0 (worst 0.281 ns at FF, ``_121338_/A``)
   * - ck_fab port skew at SS
     - 42.2 ps against 50 ps
     - 14.3 ps, 0 of 668 port registers over
   * - IR drop, VDD and VSS
     - 1.12% and 1.22%
     - 1.12% (7.86 mV) and 1.22% (8.56 mV) at 92.8 mW, an estimate on
       the register files' typical-only view
   * - routing, DRC, LVS
     - pass
     - pass: 0 shorts, 0 opens, 0 router violations

The worst path of each mode, corner and check is in
runs/b10_worst_paths.rst (generated from S8's reports, which the views
copied).

Project checks
--------------

``tests/run_all --strict`` passed all six checks on the final database:
latency (4 cycles at both rates), slvt_share (18.46%, 16,594 of 89,882),
xcheck, rate_switch, clock_budget and scan_shift. From tests/clock_budget
at SS with the extracted wires:

.. list-table::
   :header-rows: 1

   * - Mode
     - Domain
     - Insertion (ps)
     - Skew (ps)
   * - FUNC_HI and FUNC_LO
     - ck_ctl
     - 323.3
     - 63.0 and 62.6
   * - FUNC_HI and FUNC_LO
     - ck_fab
     - 229.9
     - 48.9 (E8: 90.0)
   * - FUNC_HI and FUNC_LO
     - ck_ring
     - 105.6
     - 12.2
   * - SHIFT
     - ck_scan_ctl, ck_scan_fab, ck_scan_ring
     - 425.2, 390.5, 383.4 from the scan port
     - 65.7, 50.4 (E8: 87.1), 22.5

Routed, ck_fab skew rose from the tree stage's 33.4 ps to 48.9 ps, and its
latest sink is no longer a release toggle.

What stays
----------

The worst hold, +3.8 ps in SHIFT, is the thinnest margin in the block.
A top's flat timing can read hold inside a block a few ps worse than the
block's own timing, so these paths should be timed again in the top. The ECO's hold margin of 6 ps
is measured against the flow's own timing, which read +0.7 ps at FF where
sign-off read +3.9 ps.
