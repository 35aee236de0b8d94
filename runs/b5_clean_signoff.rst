B5: one make signoff from a clean checkout
==========================================

Run B5 is one invocation of ``make signoff`` in a fresh clone of commit
3e2d977, with an empty build folder, started at 02:37 UTC and not resumed::

   make signoff THREADS=12 BACKEND_THREADS=14 ROUTE_ITERATIONS=4 SIGNOFF_ARGS=--record

It ran synthesis, floorplan, grid, placement with scan, clock trees, the
three repair passes, global route, detailed route, the timing ECO, fill, the
final database, GDS, the bench, ``signoff run signoff/dcc.toml``,
``tests/run_all --strict`` and ``make views``. Run S4 is its sign-off.
Detailed routing was stopped after iteration 4 (five iterations), chosen
before the start so that the whole chain would end within the session: on
B3 and B4 the first two iterations took 25 to 39 minutes each.

Changes since B4
----------------

- The core's M5 stripes are offset by 3.648 um, so each of the four pin
  channels between register files has a VDD and VSS pair, and the grid stage
  checks it (runs/e2_eco_and_channel_grid.rst).
- The scan_in ports keep their own nets (872015a), which B4 had not been
  rebuilt with.
- The timing ECO swaps Vt only and changes no wire; every back-end stage
  fails when its database is not written.

Front end, trees and repair
---------------------------

Synthesis, placement, the clock trees and the three repair passes gave the
same figures as B4, since the grid's M5 stripes do not enter placement:
70,921 cells and 14,505 flops; 70,993 placed cells and 3,495 taps in
10,775.9 um2, SLVT 9.1%; ck_ctl insertion 350.0 ps and skew 47.9 ps, ck_fab
268.6 ps and 55.8 ps, ck_ring skew 3.8 ps at placement parasitics; 4,357
functional and 932 shift hold buffers; +21.9 ps setup and +10.0 ps hold
after the last pass.

Global route
------------

The moved M5 stripes changed the routing resources, and with them the
global route and its repairs::

   M2  623162  304380  48.84%  0 / 0 / 0
   M3 1125927  666712  59.21%  0 / 0 / 0
   M4  865644  295012  34.08%  0 / 0 / 0
   M5  858485  386243  44.99%  0 / 0 / 0
   M6  626033  101486  16.21%  0 / 0 / 0
   M7  663437  183507  27.66%  0 / 0 / 0
   Total 4762688 1937340 40.68%  0 / 0 / 0
   [INFO GRT-0018] Total wirelength: 1286541 um
   [INFO GRT-0303] Global routing runtime = 00:05:10

.. list-table::
   :header-rows: 1

   * - Figure
     - B4
     - B5
   * - slew repair
     - 358 nets, 755 buffers
     - 437 nets, 930 buffers
   * - setup endpoints repaired
     - 255
     - 229
   * - hold buffers
     - 891
     - 1,043
   * - setup, hold after the stage (ps)
     - -51.3, +8.2
     - -34.2, +6.6
   * - TNS after the stage (ns)
     - -2.05
     - -0.66
   * - stage time
     - 27 minutes
     - 24.3 minutes

Detailed route
--------------

Fourteen threads, iterations 0 to 4:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Minutes
     - Violations after it
   * - 0
     - 27.8
     - 95,034
   * - 1
     - 41.9
     - 48,884
   * - 2
     - 42.3
     - 47,973
   * - 3
     - 59.3
     - 27,773
   * - 4
     - 44.5
     - 24,224

The stage took 3 hours 40 minutes (13,229 s, peak 40.0 GB) and left 24,224
violations with no antenna violation; 1,138,306 um of wire and 1,198,892
vias. Iterations 1 and 2 rip up every net and gained little (48,884 to
47,973); iterations 3 and 4 work on the markers alone.

The markers left are M3 (8,947), M2 (4,741), M4 (4,488), M5 (3,016) and the
vias between them; the largest kinds are shorts on M3 (3,380) and
end-of-line keep-outs on M2 to M5. In 10 um bins::

            60   70   80   90  100  110  120  130  140  150
      90    68  535  702  434  321  634 1004   99  457   39
      80    52  908 2318 2527 2531  120  191    0   92    4
      70     0    0  251 1786  973    2   42    0   54    0
      60     0    0  917 2394  614    1    0    0    3    0
      50     0    0  206  720  135  125    1    0  207    0
      40     0    0  224 1048  343  131  141    0  194    0

93% of them lie in two places: the 23.5 um corridor between the keep-out's
east edge (x 84.0 um) and the first register file (x 107.6 um), at y 40 to
80 um, and the band north of the keep-out and the west end of the macro row,
at x 70 to 130 um and y 80 to 100 um. The rest of the die routed clean. B4's
first iteration had spread its markers over the whole die, so the later
iterations cleared everything but these two crowded places, where the logic
between the keep-out and the register files and the wires that pass them to
the files meet.

ECO and final database
----------------------

The ECO read the routed database at -103.1 ps setup and TNS -4.228 ns in
FUNC_HI with both corners, and swapped 149 cells to a faster Vt::

   final |  0 |  149 |  0 |  0 |  0 | +0.0% |  0.116 |  0.0 |  0.0 |  0 | u_resp.l3_rsp_data\[175\]$_DFF_P_/D
   ECO: 149 cells swapped to another Vt, no cell added, moved or rewired
   worst slack max 0.12
   worst slack min -5.16

It took 3.6 minutes. The final database holds 81,730 cells in 11,842.5 um2
(placement: 70,993 and 10,674.0 um2 without taps; 15.1% more cells and
10.9% more area), and the GDS was streamed in 17 s.

The ECO's wires
---------------

Sign-off S4 found 367 nets open and without parasitics, each on a cell that
the ECO had swapped (for instance ``_009164_``, whose driver
``_104830_`` became AOI211x1_ASAP7_75t_SL, had a wire in 9_route.odb and
none in 10_final.odb). A plain odb ``swapMaster`` on the routed database
kept the wire; the global router, held in incremental mode for the swaps,
dropped it. The stage's check had compared outlines and pin shapes only.

Commit dbe773c makes the swaps again on a second copy of the routed
database, by odb alone, writes that copy, and stops when it has more signal
nets without a wire than the input. On B5's routed database::

   ECO: 149 cells swapped to another Vt, no cell added, moved or rewired
   worst slack max 0.12
   ECO: signal nets without a wire in this session: 367, before the repair: 0
   ECO: signal nets without a wire in the written database: 0, as before the repair

With the check pointed at the session's own database (a bad input) it
stopped with ``Error: eco_bad.tcl, 132 the ECO left 367 signal nets without
a wire, against 0 before it``. B5 itself was built before the fix, so its
final database and S4 carry the 367 open nets; the fixed stage has not run
through sign-off.

``make signoff`` runs no placement-stage timing report or congestion
estimate, so the placed slack and overflow columns of B5's row in the run
table are not measured; the clock trees and repairs gave B4's figures to the
digit.

Sign-off (S4)
-------------

``signoff run signoff/dcc.toml --record``, started by the same invocation::

   SIGNOFF FAIL dcc (not signed off): 18 passed; failed: structure, ir, parasitics; open: routing, drc, lvs, slack, clocks, electrical

- structure and ir failed only on their pending rows: nothing fails under
  them. IR drop is 1.47% on VDD (10.3 mV at g_rbuf[1]) and 1.67% on VSS
  (11.7 mV at g_rbuf[0]), against 5.42% and 6.68% in S3; the worst points
  moved from the pin channel to the register files themselves. Both rows
  are removed.
- parasitics: 367 of 81,639 nets have no parasitics, the ECO's unwired nets.
- routing: 64,816 markers in signoff's own count, and the 367 open nets.
- lvs: 406 shorts (S3: 2,293), the 367 opens, and 14 wires, vias or pins of
  the database on M2 missing from the GDS (for instance at 204.636, 9.135
  um), which S3 did not show and which have not been traced yet.
- drc: 19 rules that stock blocks do not break, at the keep-out's north-east
  corner, on 55 of the die's 273 windows.
- slack: setup at SS -0.016 ns on 52 endpoints (0.327 ns in all) in FUNC_HI
  and FUNC_LO, the worst from l3_rsp_ready to u_resp.l3_rsp_data[175]; hold
  -0.011 ns at SS, -0.019 ns at FF on 11 endpoints, 102 in SHIFT at FF, all
  at scan inputs (u_access.u_rdata.upper_half[18] SI the worst).
- clocks: ck_fab port skew 93.4 ps at SS against 50 ps, 18 of 673 port
  registers over, the latest at l3_rsp_data[80] (S3: 51.5 ps, one register).
- electrical: 4,178 pins over the 0.32 ns slew limit at SS, worst 0.614 ns
  at u_access.u_wdata.staging[320] SI; 84 at TT, 49 at FF.
- Power 98.9 mW in FUNC_HI (estimate, typical-only macro view).

The own checks of ``tests/run_all --strict`` on the final database:
latency 4 at both rates; SLVT 11.68% (9,550 of 81,730); xcheck passes;
rate_switch passes; clock_budget ck_ctl 290.8 ps insertion and 45.6 ps skew,
ck_fab 182.6 and 44.0, ck_ring skew 7.9 in FUNC_HI, every mode within
350 ps and 80 ps; scan_shift shifts all eight chains (1,798 or 1,799 flops,
14,388 in all) through the final netlist. 6 passed, 0 failed. ``make
views`` then wrote the LEF, the slow and fast Liberty, the SDC of each
mode, the netlist, the SPEF and the GDS, each session on its own. The
invocation ended with status 2 after 20,837 s (5 hours 47 minutes), as the
Makefile does when sign-off fails.
