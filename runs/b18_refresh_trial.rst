B18: trial layout of the refresh-by-age RTL
===========================================

Release 1.7 replaces the refresh rule of release 1.6, in which every bank fell
due in turn once per interval and took its REF at once, by one in which each
bank counts the ticks since its own REF (doc/interface.rst, Refresh). The change
adds about 400 flops to ``dcc_bank``: 16 ages, 16 counts of the ticks since
T_RFC ended, a 16 x 16 order matrix and a 16-bit drain mask. Run B18 lays out
the RTL of commit 22e8e98 to see whether the change closes in the same
floorplan, before the RTL was final. That commit and the later ones that this
record names (4d38566, 20646cd) were lost before they landed. The work was
committed again as 48ce072 and the commits after it, and the RTL then changed
again (runs/m4_measurements.rst), so that this record's figures were not checked
against any landed commit. It is ``make gds THREADS=4
BACKEND_THREADS=6`` in a clean clone on an empty build folder, started at 07:16
beside the bench and model work, so its times are not comparable with B17's at
12 threads. It is not a sign-off run, and commits 4d38566 and later change the
RTL again in small ways.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Stage
     - Result
   * - placement
     - 74,235 cells placed (4,355 taps besides), 11,208.3 um2, 57.1%
       utilisation, SLVT 8.3%; B17 placed 71,705 in 10,763.7 um2
   * - clock trees (7.3 minutes)
     - ck_ctl 340.9 ps insertion and 50.7 ps skew, ck_fab 235.2 ps and
       40.8 ps, by the tree stage's own estimate
   * - global route (7.0 minutes)
     - no overflow, 750,964 um
   * - detailed route (97.4 minutes for the stage at 6 threads, peak 27.9 GB)
     - 31,259, 4,164, 3,156, 44, 8, 4, 4 and 0 violations over iterations 0
       to 7; B17 had 31,594 at iteration 0 and 0 after iteration 5
   * - timing ECO, before its repair, on its own extraction
     - setup +37.7 ps at SS and hold +1.9 ps at FF in FUNC_HI and FUNC_LO;
       SHIFT +966.7 ps and +4.2 ps; 4 hold cells in FUNC_HI and 1 in SHIFT
       bring hold to +6.4 ps

A placement trial of commit 20646cd (``make place`` with global route after
the tree stage) read +0.178 ns of setup at placement and +0.110 ns at global
route in FUNC_HI, against +0.133 ns at placement for B14.

What was not run
----------------

The ECO's route was running when this record was written, so the final
database, the GDS, the views and sign-off were not reached in this session,
and no sign-off figure of release 1.7 exists. The trial shows that the
refresh change fits the floorplan and routes with no violation at a setup
margin like B17's; a clean ``make signoff`` of the final RTL is still needed.
