B8: the closing run of the split arrangement, and sign-off S5
==============================================================

Run B8 is ``make signoff`` from a clean clone of commit 087facb, the flow of
B7 (runs/b6_split_floorplan.rst) with nothing changed but records, in a
folder of its own under /var/cache::

   make signoff THREADS=8 BACKEND_THREADS=14 SIGNOFF_ARGS=--record

It started at 15:32. Its routed ECO stopped with DRT-1231, and its retry
was ended after 34 minutes in all, still in its first iteration; the same
folder was then taken on with the ECO turned off, which copies the routed
database to the next stage unchanged::

   make signoff ECO=0 THREADS=8 BACKEND_THREADS=14 SIGNOFF_ARGS=--record

Every stage before the ECO kept its stamps, so the second invocation began
at the ECO stage. B8 is therefore one clean invocation up to the detailed
route, and the final database is the routed one. Sign-off S5 is the
``signoff run`` of the second invocation.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Stage
     - Figures
     - Ended
   * - synthesis
     - 70,882 cells, 14,505 flops, 10,533.9 um2
     - 15:35
   * - floorplan to placement
     - 70,849 cells and 4,355 taps, 10,781.8 um2, 55.2% of the core less
       the keep-out, SLVT 7.5%; eight chains of 1,798 or 1,799 flops
     - 15:54
   * - clock trees (56 s)
     - ck_ctl 353.5 ps insertion from the PHY pin and 45.4 ps skew; ck_fab
       267.3 ps and 71.2 ps, the response buffer's read clocks the latest;
       farthest ck_fab port register 28.7 ps from the mean
     - 15:55
   * - repair after the tree (14.4 minutes in three sessions)
     - 17 slew buffers; 7 and 1,309 hold buffers in FUNC_HI and SHIFT;
       9,665 scan-input delay cells; setup +23.3 ps, hold +10.0 ps
     - 16:09
   * - global route (9.4 minutes)
     - no overflow in one round, 759,721 um; setup +18.2 ps and hold
       -0.7 ps before its repair, +37.9 ps and +9.8 ps after it (39 hold
       buffers, 321 scan-input cells)
     - 16:18
   * - detailed route (85 minutes, peak 33.7 GB)
     - no violation after iteration 8, 606,642 um, 958,710 vias; no
       antenna violation
     - 17:43
   * - ECO, first invocation
     - ended after 34 minutes, see below
     - 18:17
   * - final and GDS, second invocation
     - 91,582 cells in 12,336.0 um2 (29.3% more cells and 15.8% more area
       than placement), GDS in 20 s
     - 18:20

Every figure up to the global route equals B7's to the digit: with the thread
counts pinned, the flow repeats from its committed files.

Detailed route
--------------

Fourteen threads, no iteration limit:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Minutes
     - Violations after it
   * - 0
     - 15.1
     - 31,965
   * - 1
     - 18.3
     - 5,120
   * - 2
     - 17.7
     - 4,096
   * - 3
     - 12.7
     - 235
   * - 4
     - 4.7
     - 36
   * - 5
     - 4.4
     - 13
   * - 6
     - 1.6
     - 3
   * - 7
     - 0.2
     - 3
   * - 8
     - 5.8
     - 0

B5 on the row of register files and the unordered chains had 24,224
violations left after iteration 4. Here the router converged on its own in
80.6 minutes, inside the hour and a half that was the target.

Calibration on the orderly route
--------------------------------

The global route of B8 at the flow's reservation of a quarter of every layer
reported no overflow, and the detailed router converged, so at that
reservation the two agree: no tile is crowded and the route closes. To see
where crowding would first appear, ``flow/congestion.tcl`` routed the same
database (B7's 8_grt.odb, equal to B8's) with ten rounds and two threads at
higher reservations:

.. list-table::
   :header-rows: 1

   * - Reservation
     - Overflow
     - Wire (um)
     - Usage, M2 / M3 / M4
   * - 15% on every layer
     - 0
     - 753,076
     - 45.7% / 40.9% / 30.5%
   * - 25% (the flow's)
     - 0
     - 759,094
     - 49.1% / 43.9% / 34.7%
   * - 35%
     - 0
     - 775,932
     - 52.8% / 49.5% / 44.4%
   * - M2 55%, M3 50%, M4 45%, M5 to M7 20%
     - 0
     - 789,717
     - 58.2% / 53.1% / 50.4%
   * - 45%
     - 10
     - not read
     - 56.2% / 59.4% / 54.8%
   * - 55%
     - 361
     - not read
     - 64.4% / 68.2% / 64.4%

At 55% the overflow lies in the response buffer's pin channel south of the
register files (x 160 to 180 um, y 0 to 40 um). The detailed router's
markers went another way: its report after iteration 5 holds 13 markers, all
at the L3 pins on the north edge (x 131 to 163 um, y 83 to 118 um, pin access
on M2 and M3), and none in the response buffer's channel. No reservation
marks the tiles where the router worked longest, because those markers come
from pin access at the ports, which the global router does not model. The
global route's own usage map (runs/b8_congestion.png) is busiest along the
south edge, between the DFI pins and the command, tag and read data logic,
and that band routed clean. The quarter reservation stays: it marks no tile
that the detailed route could not close, and it costs one round of global
routing.

The ECO that stopped
--------------------

The routed database already met setup and hold by the flow's own
extraction, and the ECO found little to do::

   ECO: FUNC_HI before the repair, slow corner: setup 50.1 ps (TNS 0.000 ns), hold 28.6 ps
   ECO: FUNC_HI before the repair, fast corner: setup 222.2 ps (TNS 0.000 ns), hold 2.5 ps
   ECO: FUNC_HI added 1 cells, resized 0, swapped 0 to another Vt, moved 0
   ECO: SHIFT before the repair, fast corner: setup 1070.3 ps (TNS 0.000 ns), hold 0.7 ps
   ECO: SHIFT added 1 cells, resized 0, swapped 0 to another Vt, moved 0
   ECO: FUNC_LO needs no repair
   ECO: 4 nets changed, 0 of them lost their old wire, 4 nets to route

Its route step runs the detailed router over the whole routed database.
Iteration 0 rose from 0 to 235 violations, and at 80% the router stopped::

   [ERROR DRT-1231] Pin u_sched.entry_tag\[188\]$_DFFE_PP_/SE does not have access point
   ECO: the router stopped with DRT-1231, cleared 0 more nets and routes again

The stage clears the nets that the error names and routes again, but it read
the names from the message that the command returns, which does not hold
them; it cleared nothing. The second attempt had reached 420 violations at
70% of its iteration 0 when the run was ended, 34 minutes into the stage,
since a database with two more cells and an unfinished route would have been
worse than the clean routed one.

Sign-off S5
-----------

``signoff run signoff/dcc.toml -j 8 --record`` on the final database, in
39 minutes::

   SIGNOFF FAIL dcc (not signed off): 20 passed; failed: drc, lvs, parasitics, clocks; open: routing, slack, electrical

- drc, lvs, parasitics and clocks fail only on their pending rows, which
  the clean checkout still held from run B5: nothing fails under them. LVS
  traces every net with no short and no open, DRC shows no rule that stock
  blocks do not break, every net has parasitics, and every port register
  lies within 5% of the period of its clock's mean. The rows are removed.
- routing: the router's own count is 0, and sign-off finds 16 shorts, one
  for each supply net and register file, between an M1 or M2 supply rail
  and the file's obstruction, for instance VDD at 170.584, 30.510 um in
  ``g_rbuf[0]``. Every M1 and M2 rail runs whole across the core, from x
  2.16 to 206.874 um, already in the grid stage's database (3_pdn.odb),
  and so over each file's M1 to M3 obstruction, although the rows end at
  each file's halo and the files have a grid of their own with a 2 um halo.
  Sign-off reports the first overlap of each net and file.
- slack: setup +0.048 ns at SS. Hold passes in every mode and corner but
  one endpoint, -0.00218 ns in SHIFT at SS, from ``ring_in_data[2]`` to
  ``u_ring.ring_out_data[2]``, which the ECO's own timing read at +2.9 ps
  (SHIFT's worst hold at SS there).
- electrical: 27 pins over 0.32 ns at SS, 6 at TT and 18 at FF. Twenty are
  on the net of ``test_mode``'s port buffer, which drives the three clock
  muxes' selects and eight gates across the die, and on the inverter's net
  behind it; the worst is 0.470 ns at ``u_clocks.u_fab_mux.u_sel_inv/A``.
  Every mode holds ``test_mode`` constant, so the timer leaves the net
  untimed and no repair saw it. The other seven are on one logic net of 83
  pins, ``net6817``, over by at most 1.8 ps.
- Passed: placement, size, structure, grid, design, equiv, crossings (15 of
  15), coverage, macros, bench (19 items), rtl, gatesim, ir, mutants (27 of
  30 and 20 of 20, the survivors 9, 16 and 20 of runs/mutants.rst),
  corners, power, constrained, exceptions, sdc and goals.
- IR drop, from signoff's voltage maps: VDD 7.9 mV (1.12%) at
  ``g_rbuf[3]``, VSS 8.6 mV (1.23%) at ``g_rbuf[0]``, at 97.2 mW in
  FUNC_HI (estimate, typical-only macro view).

The own checks of ``tests/run_all --strict`` on the final database: latency
4 cycles at both rates; SLVT 19.72% (18,059 of 91,582 cells); xcheck passes;
rate_switch passes (50 switches each way, shortest pulse 588 ps);
clock_budget fails on one domain::

   FUNC_HI  ck_ctl            276.6     336.6    60.0  ok
   FUNC_HI  ck_fab            180.2     255.7    75.5  ok
   FUNC_HI  ck_ring            98.7     112.2    13.5  ok
   SHIFT    ck_scan_ctl       355.3     417.5    62.2  ok
   SHIFT    ck_scan_fab       345.4     425.7    80.3  skew over 80
   SHIFT    ck_scan_ring      380.0     403.8    23.8  ok

With the extracted wires, ck_ctl's insertion is 336.6 ps, 16.9 ps less than
the tree stage's figure with its M5 estimate (353.5 ps); on B5 the
extraction had read 25.6 ps more than the tree stage. The tree stage's
estimate is therefore no bound on the routed figure either way.
scan_shift shifts all eight chains (1,798 or 1,799 flops) through the final
netlist. Five of the six checks pass.

``make views`` then wrote every view in a session of its own, and the three
read-back checks passed: the LEF against the database (1,815 ports, every
signal pin on its edge and on M1 to M7, none in the keep-out, supply pins on
M9), the slow and fast Liberty against the port budgets, and each mode's
netlist and SDC in a fresh timing session. The manifest names commit
087facb as dirty: the run's own ``--record`` had rewritten runs/signoff.csv,
and ``make pin-table``, run beside it, doc/pin_order.rst, before the views
were written. The second invocation ended with status 2 after 56 minutes,
as the Makefile does when sign-off fails.

Not checked
-----------

The ECO stage never finished on B8, so its repair and route were not shown
on a converged route. Why pdngen does not cut the rails at the register
files, whose grid has a halo, was not traced. The calibration compares the global route
with the markers of iteration 5 only, since the router writes its report
every fifth iteration and the earlier ones, where the markers are many,
were not kept.
