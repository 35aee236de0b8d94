B6, C2 and B7: the split arrangement, and the scan stitching fault
===================================================================

Run B6 is ``make signoff`` from a clean clone of commit 6ed51ae, the first
run of the register files split about the keep-out (runs/c1_floorplan.rst),
with the calibrated 25% reservation on every layer and the back-end changes
of runs/e3_hold_slew_fab_skew.rst::

   make signoff THREADS=8 BACKEND_THREADS=14 SIGNOFF_ARGS=--record

A first start at commit 9f45cb0 was stopped during its floorplan, because a
trial of the same scripts on C1's split placement (exp_C) gave ck_fab an
insertion of 474 ps and a skew of 173 ps. The trial traced both to the L3
port registers' own clock branches, which 6ed51ae removed, and to the
register files' read clocks hung on a leaf 25 to 34 um from their pins.
Choosing the leaf whose driver is nearest to the pin took ck_fab from 287.6
to 273.6 ps of insertion and from 86.3 to 72.3 ps of skew on that
placement, with the farthest port register 46.9 ps from the mean.

B6 was stopped in its global-route stage at 14:04, after 2 hours 34
minutes, once run C2 below showed that its placement carried the scan
stitching fault. Its databases up to the repaired tree stay in the run's
folder; nothing of it went through sign-off.

What B6 reached
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Stage
     - Figures
   * - synthesis
     - 70,882 cells, 14,505 flops, 10,533.9 um2 (3 minutes 51 seconds)
   * - placement
     - 71,022 cells and 4,355 taps, 10,806.8 um2, 55.3%, SLVT 7.5%
   * - clock trees, placement parasitics
     - ck_ctl 350.0 ps insertion, 39.3 ps skew; ck_fab 274.7 ps and
       83.5 ps, the register files' read clocks the latest (195 to
       275 ps); farthest ck_fab port register 42.8 ps from the mean
   * - repair after the tree
     - 2,773 slew buffers at the 25% margin, 136 and 1,205 hold buffers,
       4,912 scan-input delay cells; setup +21.8 ps, hold +10.0 ps
   * - global route
     - no overflow after 23 rounds (32 minutes), 1,533,242 um of wire (B5:
       1,286,541 um); setup -136.3 ps, hold -111.1 ps, setup TNS -27.2 ns
   * - its repair
     - 3,691 slew buffers on 1,245 nets, setup +23.4 ps; 1,152 hold
       endpoints of which some stayed short (RSZ-0064), worst -78 ps at
       ``u_sched.entry_row[196]`` SI; 1,629 more scan-input delay cells;
       95,028 cells in all. The incremental reroute of the changed nets had
       run 19 minutes when the run was stopped.

The scan stitching fault
------------------------

Reading B5's final database showed that ``flow/global_place.tcl`` stitched
each clock domain's flops in order of x alone: its two sorts stood the other
way round, and ``lsort`` is stable, so the band order was lost. Each chain
ran up and down the die at nearly the same x. On B5, 4,656 stitches were over
50 um and 386 over 100 um, 490 mm in all against 1,138 mm of routed wire;
replayed band by band on the same placement the stitches came to 49 mm,
with 7 over 50 um. Commit 436751d swaps the sorts.

Run C2 placed B6's netlist again on the split arrangement with the chains
stitched in order (commit 436751d, three threads), and estimated it at the
calibrated reservation:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, placement, 25% on every layer
     - C1, split, chains by x
     - C2, split, chains by band
   * - overflow
     - 467
     - 0
   * - router usage, all layers
     - 58.2%
     - 26.3%
   * - M3 and M5 usage
     - 74.6%, 64.9%
     - 41.5%, 8.6%
   * - setup at SS in FUNC_HI, ck_ctl and ck_fab, ideal clocks (ns)
     - +0.074, +0.013
     - +0.147, +0.065
   * - placed cell area
     - 10,800.2 um2
     - 10,781.8 um2

The stitches had been most of the vertical traffic across the middle band.
The calibration of run C1 and its comparison of arrangements were both made
with the fault in every placement, including B5's routed database, so the
reservation chosen there has to be checked again against a detailed route
of an orderly placement. Run B7 starts from C2's placement.

Run B7
------

Run B7 is ``make signoff THREADS=8 BACKEND_THREADS=14 SIGNOFF_ARGS=--record``
in the project's own build folder at commit 1c50d90, started at 14:06 from
C2's placement, whose stamps matched, so it began at the clock trees. It is
not one invocation from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - B6 (chains by x)
     - B7 (chains by band)
   * - ck_ctl insertion and skew after the tree
     - 350.0 ps, 39.3 ps
     - 353.5 ps, 45.4 ps
   * - ck_fab insertion and skew after the tree
     - 274.7 ps, 83.5 ps
     - 267.3 ps, 71.2 ps
   * - farthest ck_fab port register from the mean
     - 42.8 ps
     - 28.7 ps
   * - slew buffers after the tree
     - 2,773
     - 17
   * - hold buffers and scan-input delay cells after the tree
     - 1,341 and 4,912
     - 1,316 and 9,665
   * - global route
     - 23 rounds, 32 minutes, 1,533,242 um
     - 1 round, 25 seconds, 759,721 um
   * - setup and hold at the global route's estimate, before its repair
     - -136.3 ps, -111.1 ps
     - +18.2 ps, -0.7 ps
   * - after its repair
     - unfinished
     - +37.9 ps, +9.8 ps, 39 hold buffers and 321 scan-input cells,
       91,564 cells with taps (11.2 minutes for the stage)
   * - router usage, M3 and M5
     - not reached
     - 44.1%, 12.4%

The detailed route started at 14:34 on 14 threads. Its iteration 0 took 17.5
minutes and left 31,965 violations, most of them end-of-line keep-outs,
shorts and rechecks on M2 (B5: 95,034 after 27.8 minutes), with 609,866 um
of wire::

   Viol/Layer     M2     M3     M4     V3
   EOL          1877    371    179      0
   Short        3024    733    362     20
   eolKeepOut  10113   1244    818      0
   Recheck      5184   3374    679      0
   [INFO DRT-0199]   Number of violations = 31965.

Iteration 1 was running when this record was written, so whether the router
converges on this placement, where its markers lie, and the ECO and
sign-off that follow are not known yet.

With the chains in order, the scan inputs' hold, not slew, sets the repair:
short stitches leave little delay between a flop and the next one's scan
input, so about 11,000 cells went in for hold after the tree.

Not checked
-----------

B6's detailed route, ECO and sign-off never ran. The trial on exp_C ran the
tree, its repair and part of the global route with the scripts of 9f45cb0;
its global route was stopped once B6 reached the same stage.
