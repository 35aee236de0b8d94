B19: trial layout of release 1.7's refresh RTL
==============================================

Run B19 lays out commit 6a3caf5 to see whether release 1.7's refresh RTL closes
in release 1.6's floorplan before a clean sign-off run. Against release 1.6 the
RTL adds the per-bank refresh ages, the counts since T_RFC ended, the 16 x 16
order matrix and the drain's sweep mask, and keeps a due bank's ACT hold to the
drain. Commit 5b8f850 changed one assignment of the drain after B19 started
(a bank swept once takes no second REF), so B19 is not the layout of release
1.7's final RTL and is not a sign-off run.

It is ``make gds THREADS=8 BACKEND_THREADS=12`` in a clean clone on an empty
build folder, the thread counts of B17, started at 12:03 beside the bench
builds, run V2 and run M4 (runs/m4_measurements.rst). It wrote the GDS after
3 hours 1 minute.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Stage
     - Result
   * - synthesis
     - 74,292 cells (15,053 flops), 11,025.3 um2 of cells; B17 had 71,705
       placed
   * - placement
     - 74,156 cells placed (4,355 taps besides), 11,261.3 um2, 57.3%
       utilisation, SLVT 8.7%
   * - clock trees (9.2 minutes)
     - ck_ctl 339.7 ps insertion and 53.9 ps skew, ck_fab 240.2 ps and
       44.3 ps, by the tree stage's own estimate
   * - global route (6.2 minutes)
     - no overflow, 755,299 um
   * - detailed route (62.7 minutes, peak 30.4 GB)
     - 32,742, 5,063, 3,756, 129, 16, 2, 1, 1 and 0 violations over
       iterations 0 to 8
   * - timing ECO, repair
     - FUNC_HI +21.7 ps setup at SS and -3.9 ps hold at FF before its
       repair, 17 cells added and 3 resized; SHIFT 21 cells with 1,465
       setup-critical nets held; FUNC_LO needs no repair; 82 nets changed
   * - timing ECO, route (64.6 minutes)
     - every signal wire cleared and routed again; 33,125, 5,052, 3,552, 137
       and 0 violations over iterations 0 to 4; no antenna violation
   * - after the ECO's route, on its own extraction
     - setup +4.8 ps at SS in FUNC_HI and FUNC_LO, +1,035.4 ps in SHIFT;
       hold +7.2 ps at FF in FUNC_HI and FUNC_LO, +5.6 ps in SHIFT
   * - final database
     - 77,763 cells in 11,704.7 um2, 4.9% more cells than placement

The picture of the final database is runs/b19_layout.png (``make picture``).
The bank engine, which holds the new registers, lies along the south-west edge
between the write buffer's register files and the DFI pins.

Diagnosis
---------

The design routes with no violation and no overflow, but the setup margin
after the ECO's route is +4.8 ps against B17's +29.0 ps on the same
extraction. The ECO reroutes every signal wire, and the repair before it read
+21.7 ps, so about 17 ps was lost to the new route. B17's sign-off S18 read
+43.8 ps where the ECO read +29.0 ps, so a sign-off of this database would
likely pass setup, but with less margin than release 1.6. The worst paths were
not read in this run, because ``make views`` was not run.

What was not run
----------------

Sign-off, ``tests/run_all --strict`` and ``make views`` were not run on B19's
database. Release 1.7 still needs one clean ``make signoff`` of its final
commit. If its setup falls below zero there, the worst paths and the ECO
route's loss are the first things to read.
