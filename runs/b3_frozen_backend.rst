B3: back end of the frozen RTL
==============================

B3 takes the frozen RTL (commit d40f8da) through every stage with the flow of
commit 790b721: synthesis, floorplan, grid, placement with scan, clock trees,
three repair passes, global route, detailed route, fill and GDS. Synthesis
gave 70,548 cells, and the floorplan 54.0% starting utilisation on a core of
204.714 um x 120.420 um.

Clock trees
-----------

On the placed database of P5 the committed tree script gave the same figures
as B1 (ck_ctl 360.0 ps insertion, 62.3 ps skew). The path to the latest sink
showed where the time went::

   clkbuf_leaf_332_ck_ctl_regs   BUFx8_ASAP7_75t_SL    at 100.8 119.1  arrival 359.7
   clkbuf_7_63__f_ck_ctl_regs    BUFx12f_ASAP7_75t_SL  at  77.7  39.7  arrival 276.1
   clkbuf_4_7_0_ck_ctl_regs      BUFx12f_ASAP7_75t_SL  at  87.3  46.7  arrival 245.8

The branch buffer ``clkbuf_7_63__f`` drives 15 leaves between y = 108 um and
y = 120 um, but stood at y = 39.7 um, just below the keep-out. Its branch
point had fallen inside the keep-out, and the tree builder had moved it to the
nearest free row, on the far side from its loads. The last hop cost 84 ps.

flow/cts.tcl now moves each branch buffer a quarter of the way from the
centre of its loads towards its driver, and where that point falls in the
keep-out or a macro, to the side of the obstacle that costs the least wire.
It moves a buffer only when that saves more than 10 um of wire.

.. list-table::
   :header-rows: 1

   * - Database, placement parasitics, SS with the late derate
     - ck_ctl insertion
     - ck_ctl skew
     - ck_fab insertion
     - ck_fab skew
     - ck_ring skew
   * - P5 placement, before (36 branch buffers displaced)
     - 360.0 ps
     - 62.3 ps
     - 236.0 ps
     - 36.2 ps
     - 3.5 ps
   * - P5 placement, with the move
     - 340.8 ps
     - 57.3 ps
     - 236.0 ps
     - 36.2 ps
     - 3.5 ps
   * - B3 (9 branch buffers moved)
     - 345.3 ps
     - 54.0 ps
     - 228.1 ps
     - 28.9 ps
     - 5.3 ps

The macro clock pins lie at 291 to 331 ps on ck_ctl and 219 to 228 ps on
ck_fab, within the registers' spread.

Repair and global route
-----------------------

The three repair passes (FUNC_HI, SHIFT, FUNC_HI) inserted 4,392 hold
buffers in the functional mode and 1,707 in shift, and ended with +8 ps of
setup and +10 ps of hold in FUNC_HI at placement parasitics. Global routing
ended with no overflow, at 38.1% of the routing resources, and its repair
against the routed estimate left +0.2 ps of setup and -4.2 ps of hold.

Detailed route
--------------

The full detailed route (8 threads, up to 64 iterations) took 39 minutes
for its first iteration and ended it with 74,990 violations, 22 GB to 29 GB of
memory. Its second iteration had reached 62,109 violations at 40% when it was
stopped, because at that pace the route would not have ended within the
session. The route was then run again from the same global route with
ROUTE_ITERATIONS=1 on 12 threads (flow commit 5821580). It stopped after its
second iteration, 64 minutes in all and 36 GB at the peak::

   [INFO DRT-0199]   Number of violations = 28445.
   Viol/Layer     M1     M2     V2     M3     V3     M4     V4     M5    ...
   Short           0   1715    189   3038     45    880     31    439
   eolKeepOut      0   4941      0   3658      0   2433      0    744
   Metal Spacing  54    577      0   3942      0    554      0    202

Nine tenths of the violations lie on M2 to M4, where the cells' pins are
reached. Global routing reserved 20% of M2 and nothing on M3 and M4
(flow/backend_settings.tcl), while the placement-stage estimate, which
reserves a quarter of every layer, filled M3 to 67% and overflowed, so the
router is left to resolve crowding that the global route did not show. The next route will reserve more of M2 to M4, judged at
global route against the congestion map, before a full detailed route is
started at the beginning of a session.

The route is 1,063,484 um of wire and 1,102,900 vias. Fill, extraction and
the GDS followed. The final database holds 80,966 cells in 11,703 um2, 15.1%
more cells and 10.3% more area than placement, most of them the 6,099 hold
buffers of the repair passes.

On the final database with extracted parasitics, tests/clock_budget
measures ck_ctl at 287.2 ps of insertion and 64.8 ps of skew, ck_fab at
154.1 ps and 25.8 ps, and ck_ring at 7.8 ps of skew in FUNC_HI, at SS with
the late derate, macro clock pins included. The placement-stage figures above
estimate every clock wire as M5, which overstates the insertion by about
60 ps.
