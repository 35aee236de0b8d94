E13: the four-activate window's ECO with the route mended
========================================================

Run E13 made release 1.4's ECO again on release 1.3's final database (run B13,
from a clean clone of 7650ccd, signed off in S11), with the stage scripts of
commit b5f92f8. It answers the three faults that sign-off S12 found in E12
(runs/e12_faw_eco.rst): the removed ``scan_out`` buffers, and the 20 shorts and
32 opens of the route. Sign-off S13 judged it with ``signoff/dcc_faw.toml``.

The stages ran under ``make faw-gds BACKEND_THREADS=14 FAW_ROUTE_THREADS=14``
in this checkout's build folder, with release 1.3's stamps and the patched
synthesis taken as built (``make -o``). The route was stopped by hand in its
second pass, to leave time for sign-off in this session, and the finish step,
the final stage, the timing, the swap round and the GDS then ran by hand on the
first pass's database, with the commands of ``flow/faw.mk``. No clean
``make signoff`` of both releases was run.

Causes of E12's faults
----------------------

- **Opens.** The 32 open nets of S12's LVS are exactly the 32 nets that have
  a wire in E12's ``3_route.odb`` and none in ``5_swap.odb``: the swap
  round's timing session, which loads global routes for the router's
  callbacks, lost the wire of every net on each of its 12 swapped cells. The
  hold swap, a plain master swap in a timing session, kept every wire. The
  swaps are now chosen in the timing session and written into a fresh copy of
  the routed database, and every routed step stops on a signal net of two or
  more pins without a wire.
- **Shorts.** Sign-off's routing check placed the shorts where held M2 wires
  cross the SE and SI pins (M2 in the scan flops) of new registers placed in
  former fill sites, for example ``_000032_`` over a new flop of the ring's
  register file. The router takes a held special wire and a cell's pin as two
  fixed shapes and reports nothing between them, so no round released those
  nets. In the first pass each held net whose wire comes within M2's spacing
  (18 nm) of a pin or obstruction of a new or reshaped cell is now routed
  again too: 49 nets in E13.
- **Corner spacing.** S12's routing check (not read in E12's record) found
  574 corner-spacing markers between changed and held wires, where the
  router's own session had ended with none. The router's checker was run on
  the same box of E12's route in both forms: on the scratch design, with the
  held nets as special wiring, it finds no marker; on the merged database, with
  every net an ordinary routed net, it finds the one that sign-off finds. The
  router therefore does not check corner spacing (and end-of-line keep-out)
  against held special wiring. Each route pass now ends with the router's
  checker on the merged database, in tiles of 17 um and again of 21 um,
  keeping the markers that both find (on B13's clean database the default
  grid gave 1,094 false markers at tile edges in 44 GB; tiles of 17 um gave
  144 in 19 GB). The next pass routes only the nets that those markers name.

Patch, placement and repair
---------------------------

::

    faw_patch: patch: 1406 cells (45 registers), 104 pins reconnected, 66 of them through one gate on the old net, 246 frozen cells lose every load
    faw_eco: removed 246 cells and 246 nets
    faw_eco: stitched 45 registers into 3 chains
    faw_eco: placed 1406 new cells, median 0.5 um and largest 4.8 um from their targets
    faw_eco: put back 293792 fill cells, dropped 5099 under new or grown cells, added 581 in the sites left
    faw_eco: 2773 nets changed, 1121 of them lost their wires

The mended finder keeps the eight ``scan_out`` buffers (246 cells removed,
against 262 in E12). The repair gave the same figures as in E12: FUNC_HI
-31.3 ps to +21.4 ps at SS, SHIFT hold -5.0 ps to +15.8 ps at SS and +6.6 ps
at FF, FUNC_LO untouched; 18 repair cells, two start cells resized in place, no
start cell moved.

Route
-----

::

    ECO route   0.7 min: held 74178 nets as 1655216 special shapes, cleared 11 changed nets and 49 nets near new cell shapes
    ECO route  17.6 min: pass 1, round 1: 605 violations after iteration 5
    ECO route  17.6 min: pass 1, round 1: released 140 held nets for the next round
    ECO route  18.0 min: pass 1, round 2: 320 violations after iteration 5
    ECO route  18.0 min: pass 1, round 2: released 50 held nets for the next round
    ECO route  32.9 min: pass 1, round 3: 0 violations after iteration 64
    ECO route  33.0 min: pass 1: copied the wires of 2795 nets into build/faw/backend/3_route_work/routed_1.odb
    ECO route   1.6 min: pass 1: the checker found 669 markers naming 1066 signal nets
    ECO route  17.6 min: pass 2, round 1: 1170 violations after iteration 5
    ECO route  17.6 min: pass 2, round 1: released 306 held nets for the next round

(each session's clock starts at 0). The first pass took 70.4 minutes at 14
threads and left 669 markers on the merged database: 666 corner spacing and
3 end-of-line keep-out, and no short. The second pass routed the 1,066 nets
that they name with every other wire held, the first pass's included, and its
first round ended with 1,170 violations and 306 more held nets to release:
routing a thousand nets again among held wires did not converge the way the
first pass's rounds had. It was stopped in its second round, and the first
pass's database went on.

Timing and swap round
---------------------

After the route FUNC_HI missed setup by 76.6 ps at SS (TNS -0.321 ns). The
swap round gave 16 cells a faster threshold of the same outline: setup
+6.4 ps. The hold-swap session found no miss at the fast corner (worst
+6.6 ps). In the flow's timing of the final database, one mode and corner a
session:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, SS
     - Setup, FF
     - Hold, SS
     - Hold, FF
   * - FUNC_HI
     - +6 ps
     - +204 ps
     - +17 ps
     - +7 ps
   * - FUNC_LO
     - +37 ps
     - +204 ps
     - +17 ps
     - +7 ps
   * - SHIFT
     - +1,005 ps
     - +1,075 ps
     - +13 ps
     - +7 ps

The final database has 75,755 cells in 11,353.2 um2 (release 1.3's placed
cells: 74,577 in 11,232.0 um2). ``make faw-check`` (the finder's compare of
the final netlist with the patched synthesis on fresh patterns) passes on all
16,718 compare points, and ``make faw-except-check`` finds the committed list
of removed cells equal to the patch's. ``runs/e13_layout.png`` draws the 1,424
cells that release 1.3's database lacks in red.

Sign-off S13
------------

``signoff run signoff/dcc_faw.toml -j 12`` (signoff 1.6d, 31 minutes) on
E13's final database, with the pending rows of E12 still in place:

::

    PASS  placement, size, grid, design, macros, frozen, bench, crossings, equiv,
          slack, corners, coverage, power, rtl, gatesim, ir, mutants, clocks,
          constrained, exceptions, sdc, faults (23 checks)
    FAIL  structure    fail pending/*: nothing fails under the pending row dcc_faw:structure: remove the row
    FAIL  lvs          fail pending/*: nothing fails under the pending row dcc_faw:lvs: remove the row
    FAIL  parasitics   fail pending/*: nothing fails under the pending row dcc_faw:parasitics: remove the row
    FAIL  electrical   fail pending/*: nothing fails under the pending row dcc_faw:electrical: remove the row
    FAIL  drc          fail rule/M2.S.6: 44 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
                       fail rule/M3.S.6: 94 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
    FAIL  routing      fail rules/Corner_Spacing/M2: 221, M3: 436, M4: 9, M5: 1
                       fail rules/Lef58EolKeepOut/M2: 3 (one held net against the new register u_bank.window_age_q[3])
    FAIL  goals        fail nets_rerouted: 3032 (at most 2000)
    ERROR record       runs/signoff.csv has no row for dcc_faw
    SIGNOFF FAIL dcc_faw (not signed off)

E12's four faults are gone: structure, LVS, parasitics and electrical fail
only on their stale pending rows, which are removed. Sign-off's frozen figures:
1,424 cells added, 246 removed, 6 resized, 0 moved, and 3,032 start nets whose
wire changed, against this job's goal of 2,000. Setup +6.4 ps and hold +6.6 ps
(slack, every mode and corner), 92.436 mW, 610,800 um of wire. The bench's
window figures on the final netlist are those of the patched RTL: 250, 186.2,
250 and 182.8 per 1,000 cycles.

What remains is the corner spacing that the route's first pass left (sign-off
counts 667 corner-spacing markers where the route's own check kept 666; the
KLayout deck sees 138 of them in its sampled windows), the count of rerouted
nets, and the record row that a passing run writes. These stand in
signoff/pending.

What was not run or read
------------------------

- No clean ``make signoff`` of both releases; release 1.3's database is B13's.
- The route's passes after the first; the views (``make faw-views``) and the
  LEF comparison with release 1.3's; ``tests/run_all --strict`` on E13's
  database.
- A probe of the router with the kept nets as ordinary routed nets marked as
  fixed bumps (``setFixedBump``), on E12's routed database with two nets
  free and 14 threads: track assignment took only the two free nets, but the
  iterations changed the wire data of 683 of the fixed nets (two iterations,
  24.8 minutes, 29.8 GB), and the router's own check in that session found one
  corner-spacing marker where the merged database has 666. Fixed bumps
  therefore neither hold the kept wires nor show the router the rule. What is
  left to try is the router's repair iterations (ripup of the nets at markers
  only) on the merged database with every net ordinary, through the
  single-step interface; a probe with no guides at all stopped at once
  (DRT-0626, guide loading failed).
