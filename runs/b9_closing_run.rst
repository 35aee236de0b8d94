B9: the closing run after release 1.0, and sign-off S6
======================================================

Run B9 is ``make signoff`` from a clean clone of commit 04a2926, which
carries the tree, test-mode repair and grid changes made after release 1.0,
in a folder of its own under /var/cache::

   make signoff THREADS=8 BACKEND_THREADS=14 SIGNOFF_ARGS=--record

It started at 21:30. While it routed, run E7 showed that the ECO's route
step of 04a2926 could not converge (runs/e7_eco_route.rst), so when the ECO
stage began the run was ended, the folder was brought to commit 139ffbc,
whose only flow change is that route step (c9bf842), and the same command
was run again. Every stage before the ECO kept its content stamp, so B9 is
one clean invocation up to the detailed route and the ECO onward is 139ffbc.
Sign-off S6 is the ``signoff run`` of the second invocation.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Stage
     - Figures
     - Ended
   * - synthesis
     - 70,882 cells, 14,505 flops (unchanged RTL)
     - 21:33
   * - floorplan to placement
     - 70,858 cells and 4,355 taps, 10,783.7 um2, 55.2%, SLVT 7.5%; the
       M1 and M2 rails end at the register files' halos
     - 21:45
   * - clock trees (5.3 minutes)
     - ck_ctl 331.5 ps insertion and 43.2 ps skew, ck_fab 274.3 ps and
       70.0 ps, register file clock pins 292 to 323 and 214 to 233 ps;
       farthest ck_fab port register 39.1 ps from the mean
     - 21:50
   * - repair after the tree (10.0 minutes in three sessions)
     - 27 slew buffers in 13 nets; 4,320 and 1,338
       hold buffers in FUNC_HI and SHIFT; 9,383 scan-input delay cells;
       setup +25.8 ps, hold +10.1 ps
     - 22:00
   * - global route (7.9 minutes)
     - no overflow, 759,469 um; setup +10.3 ps and hold +2.2 ps before
       its repair, +5.5 ps and +10.1 ps after it (3 slew buffers, 40 hold
       buffers, 535 scan-input cells)
     - 22:08
   * - detailed route (52 minutes, peak 32.5 GB)
     - no violation after iteration 4, 607,132 um, 952,755 vias; no
       antenna violation
     - 23:00
   * - ECO, second invocation (63.5 minutes, peak 33.9 GB)
     - 29 cells in three modes, the block routed again, no violation
       after iteration 6
     - 00:02
   * - final and GDS
     - 89,921 cells in 12,143.6 um2 (26.9% more cells and 14.0% more
       area than placement), GDS in 15 s
     - 00:05

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Iteration
     - B8 minutes
     - B8 violations
     - B9 minutes
     - B9 violations
   * - 0
     - 15.1
     - 31,965
     - 11.8
     - 32,086
   * - 1
     - 18.3
     - 5,120
     - 15.1
     - 5,222
   * - 2
     - 17.7
     - 4,096
     - 12.2
     - 3,856
   * - 3
     - 12.7
     - 235
     - 7.8
     - 228
   * - 4
     - 4.7
     - 36
     - 2.5
     - 0

With the rails off the register files the route converged four iterations
earlier, in 49.4 minutes of routing against B8's 80.6. The global route's
usage at the flow's reservation is in runs/b9_congestion.png: the busiest
tiles lie along the DFI rows in the south and in the scheduler's band north
of the keep-out, none over capacity.

ECO
---

The routed database read, in the ECO's own sessions::

   ECO: FUNC_HI before the repair, fast corner: setup 199.7 ps (TNS 0.000 ns), hold 3.9 ps
   ECO: FUNC_HI added 6 cells, resized 0, swapped 0 to another Vt, moved 0
   ECO: SHIFT before the repair, fast corner: setup 1072.6 ps (TNS 0.000 ns), hold -2.0 ps
   ECO: SHIFT added 22 cells, resized 0, swapped 0 to another Vt, moved 0
   ECO: FUNC_LO added 1 cells, resized 0, swapped 0 to another Vt, moved 0
   ECO: 57 nets changed, 57 nets without a wire
   ECO: cleared the wires of 90892 signal nets
   ECO: detailed routing violations after the ECO: 0
   ECO: FUNC_HI after the route, fast corner: setup 204.2 ps (TNS 0.000 ns), hold 6.8 ps

The second route took 50.5 minutes (32,444, 5,080, 3,863, 189, 13, 1, 1
and 0 violations). The step of c9bf842 ran a new global route before it.

Sign-off S6
-----------

``SIGNOFF FAIL dcc (not signed off): 24 passed; failed: routing; open:
slack, electrical``. The 16 rail shorts of S5 are gone: routing failed
only because its pending row no longer matched anything. Setup is met at
+31.8 ps at SS in every mode, hold in FUNC_HI and FUNC_LO at +6.8 ps at FF,
the port skew (clocks, 27 of 27), DRC, LVS, IR drop (VDD 1.12%, VSS 1.22%
at 92.7 mW, an estimate on the typical-only register file view) and the
rest pass. Open:

- slack: hold in SHIFT, -15.1 ps at SS on 9 endpoints, -12.8 ps at TT
  and FF on 17 and 24, all at synchroniser first stages of the controller
  domain fed from fab registers (``u_resp.u_desc_fifo.read_gray[3]`` to
  ``u_read_sync.first_stage[3]``, ``u_resp.release_toggle[0]`` to
  ``u_release_sync.first_stage[0]``).
- electrical: one pin over the 0.32 ns slew limit at SS
  (``u_access.u_rdata.read_data[108]`` D, 0.331 ns) and five at FF, by
  at most 2.6 ps.

Why hold broke in shift
-----------------------

The flow's own timing of SHIFT at SS, on the routed database and on the
final one, for the worst path:

.. list-table::
   :header-rows: 1

   * - Point
     - Routed (ps)
     - Final (ps)
   * - scan clock at ``u_fab_mux`` output
     - 180.6
     - 160.5
   * - launch clock at ``read_gray[3]``
     - 368.0
     - 340.3
   * - capture clock at ``first_stage[3]``
     - 416.2
     - 413.0
   * - hold slack
     - +9.6
     - -15.1

The launch side lost 27.7 ps on the scan clock's feed to the fab mux (the
port buffer and three repair buffers) and on the fab tree's leaf. The
route step's new global route changed the global routes of 13,243 nets,
these four feed nets among them, while the repaired databases' routes
differed from the route stage's on only 27 nets. The rerouted block is
therefore a new route, and the margin of 6 ps that the ECO kept cannot
cover it. Commit 36c9f8d routes the ECO's changes from the stored global
routes instead (run E8).

Project checks
--------------

``tests/run_all --strict`` on the final database: latency, slvt_share
(18.4%, 16,562 of 89,921), xcheck, rate_switch and scan_shift pass.
clock_budget fails on ck_fab skew, 82.4 ps in FUNC_HI and FUNC_LO against
80 ps (latest sink ``u_resp.release_toggle[13]``), where the tree stage
had 70.0 ps; ck_scan_fab is 78.1 ps, within the limit. ck_ctl insertion is
321.6 ps and ck_fab 259.8 ps.
