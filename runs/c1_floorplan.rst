C1: congestion calibration and the register files' arrangement
================================================================

Run B5's detailed route stopped after five iterations with 24,224
violations, 93% of them in the 23.5 um between the keep-out and the first
register file and in the band north of the keep-out. Its global route had
reported no overflow, with only M2 reserved by 20%. Run C1 first asked at
which layer reservations the global router's crowded tiles fall where the
detailed router left its markers, and then placed three arrangements of the
register files from the same netlist and judged them at the global route.

Calibration on B5
-----------------

``flow/congestion.tcl`` routed B5's database after the global-route repairs
(8_grt.odb, the database that the detailed router started from) with each set
of reservations, ten rounds of rip-up, overflow allowed and the clock nets'
non-default rules dropped. ``scripts/congestion_map.py`` binned its crowded
tiles and B5's final violation markers in 10 um bins and compared them. A bin
counts as crowded when it holds at least 1% of its map's total. Three
threads each.

.. list-table::
   :header-rows: 1
   :widths: 10 34 14 14 14 14

   * - Set
     - Reservation
     - Overflow
     - Markers in crowded bins, whole die
     - Same, register files left out
     - Crowded bins with markers, files left out
   * - a
     - M2 20% (B5's global route)
     - 1
     - 0.0%
     - 0.0%
     - none crowded
   * - b
     - every layer 25%
     - 19,119
     - 5.2%
     - 56.0%
     - 7 of 7
   * - c
     - M2 40%, M3 and M4 30%, M5 20%, M6 and M7 10%
     - 10,337
     - 5.2%
     - 41.0%
     - 5 of 5
   * - d
     - every layer 35%
     - 62,786
     - 11.1%
     - 79.0%
     - 12 of 17
   * - e
     - M2 50%, M3 and M4 45%, M5 to M7 none
     - 2,978
     - 5.5%
     - 0.0%
     - none crowded
   * - f
     - M2 60%, M3 55%, M4 50%, M5 10%
     - 18,638
     - 4.0%
     - 55.8%
     - 8 of 8

"Register files left out" clears the bins from x 100 to 210 um and y 40 to
80 um, the row of files. No reservation matched the markers bin for bin over
the whole die. Every set that overflowed put most of its overflow over the
row of files, where the router counts the register files' own M5 and M7
stripes against the vertical layers, and where B5's detailed route left few
markers. Outside the row, 25% on every layer marks only tiles that hold
markers, at the keep-out's north-east corner, and 35% marks most of the
marker bins but also tiles north and south of the row that routed clean. B5's
reservation marks nothing.

A quarter of every signal layer is therefore the calibrated reservation, the
highest measured one whose crowded tiles outside the files all hold markers.
It is set once, in ``flow/backend_settings.tcl``, for the placement estimate
and the back end's global route alike. The calibration is weak: outside the
files only a few tiles overflow, and over the files the two maps disagree.

::

   cal_b.rpt, bins of 10 um (overflow)
   y\x     90   100   110   120   130   140   150   160   170   180   190   200
    70      0   181    92   184   324   376   481   445   469   481   511   372
    60      1   190   587   300   557   658   711   475   550   678   545   575
    50      1   184   542   288   504   323   702  1015  1099  1022  1234   781
    40      0    89   125   222   156   217   211   107   148   182    87   122
   route_drc.rpt of B5, bins of 10 um (violations)
   y\x     60    70    80    90   100   110   120   130   140   150
    90     68   538   711   437   322   635  1005    95   461    39
    80     52   900  2315  2524  2535   118   191     0    92     4
    70      0     0   250  1786   969     2    42     0    54     0
    60      0     0   917  2403   616     1     0     0     3     0
    50      0     0   205   715   134   126     1     0   207     0
    40      0     0   224  1042   344   131   141     0   193     0

Routability-driven placement
----------------------------

Global placement is now routability-driven as well as timing-driven. With
the global router as its estimate (``-routability_use_grt``), the timing-driven
repair after the routability loop stopped with a floating-point exception
(signal 8 in ``rsz::RepairDesign::repairNetWire``) on all three arrangements,
so the loop takes its estimate from RUDY, OpenROAD's default. The crash was
not reduced further.

Three arrangements
------------------

Each arrangement went from B5's synthesised netlist through floorplan, grid,
routability-driven placement with scan, and the placed timing, on four
threads (commit dc256f0 holds the three; the floorplan keeps the chosen one
since f4ae856). The estimates ran on the placed databases, before any clock
tree or repair buffer.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - one row (B5's)
     - two groups east of the keep-out
     - one group each side
   * - open east of the keep-out, narrowest, with halos
     - 17.5%
     - 53.2%
     - 76.6%
   * - overflow, every layer 25% (calibrated)
     - 16,476
     - 622
     - 467
   * - overflow, every layer 35%
     - 59,453
     - 44,823
     - 46,889
   * - overflow, M2 to M4 by about half
     - 1,836
     - 0
     - 8
   * - RUDY congestion at the end of placement
     - 1.008
     - 1.038
     - 0.985
   * - setup at SS in FUNC_HI, ck_ctl and ck_fab, ideal clocks (ns)
     - +0.108, -0.037
     - +0.068, -0.006
     - +0.074, +0.013
   * - setup at SS in FUNC_LO, ck_ctl (ns)
     - +1.031
     - +1.038
     - +1.022

At the calibrated 25%, the split arrangement's 467 overflow sit over and
beside the response buffer's group (x 160 to 210 um, y 60 to 90 um), where
the files' own stripes take M5 and M7::

   est_b.rpt of the split arrangement, bins of 10 um
   y\x    130   140   150   160   170   180   190   200
    80      0     0     1     0     0     0    33    18
    70      1     4     6    15   134    63    44    23
    60      1     0     1    18    65    34     1     0

.. image:: c1_split_placed.png

The split arrangement was chosen (``doc/plan.rst``, register files): it
leaves the widest band open, has the lowest RUDY congestion and the best
ck_fab slack, and stands each buffer beside the port that uses it on the
fabric clock. Two groups east of the keep-out had 0 overflow with the lower
layers reserved, but its first lane repeats the old corridor between the
keep-out and a file. The row, for comparison:

.. image:: c1_row_placed.png

Not run
-------

Every placement here, and B5's routed database that the calibration used,
had its scan chains stitched in order of x alone, which ran each chain up
and down the die (runs/b6_split_floorplan.rst). With the chains stitched
band by band, the split arrangement's estimate at 25% fell from 467 to no
overflow and its router usage from 58% to 26% (run C2), so the stitches
were most of the vertical traffic that the calibration and the comparison
saw. Neither has been repeated without them.

No arrangement was routed in detail in C1; the closing run B6 routes the
split one. The placed slack has ideal clocks and no skew, so the long ck_ctl
paths of the split arrangement are judged after the tree in B6 (design
review R3-1). The calibration rests on one routed database, B5's.
