B16: release 1.6, the refresh mend laid out
===========================================

Release 1.6 changes release 1.5's RTL in one place. A due bank takes its REF
once its row is closed and its ACT spacing has passed, even with an access
granted to it, and takes no ACT until that REF (commits 4ef5239 and 18e383f,
runs/m2_measurements.rst). Run B16 is one
``make signoff THREADS=8 BACKEND_THREADS=12 SIGNOFF_ARGS=--record`` in a
clean clone of commit 521804e on an empty build folder, started at 16:59. It
wrote the GDS at 20:37, 3 hours 38 minutes in, passed its bench step (19 of
19 items) and was in its sign-off step (S17) when the session ended. The
sign-off did not end, and the project's own checks and the views did not run,
so release 1.6 is not signed off.

At 21:28, the last reading, these items of S17 had ended, each a pass: design,
size, structure, placement, grid, crossings, lvs, parasitics, electrical,
slack (54 of 54), corners, equiv, rtl, macros and coverage. Its timing reads
setup +43.8 ps at SS in FUNC_HI and FUNC_LO and +1,011.6 ps in SHIFT, and hold
+7.0 ps at FF in every mode (+7.9 ps in SHIFT at SS). Gatesim, mutants, drc,
routing, power, ir, clocks, sdc, constrained, exceptions, levels, goals,
faults and record had not ended.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Stage
     - Result
   * - synthesis and placement
     - 71,705 cells placed (4,355 taps besides), 10,890.7 um2 of cell area in
       the placement report, 55.7% utilisation, SLVT 8.4%
   * - clock trees (14.4 minutes)
     - ck_ctl 341.6 ps insertion and 56.1 ps skew, ck_fab 235.1 ps and
       36.5 ps, by the tree stage's own estimate
   * - global route (6.9 minutes)
     - no overflow, 28.4% of the resources in use, 736,788 um; setup
       +28.1 ps, hold +10.0 ps
   * - detailed route (70.8 minutes at 12 threads, peak 30.2 GB)
     - 31,594, 5,226, 3,866, 218, 8 and 0 violations over iterations 0 to 5
   * - timing ECO, repair
     - FUNC_HI +41.7 ps setup at SS and +4.1 ps hold at FF before its
       repair, 17 hold cells; SHIFT 9 cells with 2,700 setup-critical nets
       held; FUNC_LO needs no repair; 51 nets changed
   * - timing ECO, route (78.7 minutes)
     - every signal wire cleared and routed again, 0 violations after
       iteration 7 (iterations 5 and 6 held one)
   * - after the ECO's route, on its own extraction
     - setup +29.0 ps at SS in FUNC_HI and FUNC_LO, +1,011.6 ps in SHIFT;
       hold +7.0 ps at FF in FUNC_HI and FUNC_LO, +4.2 ps in SHIFT
   * - final database
     - 75,299 cells in 11,328.1 um2, 5.0% more cells than placement;
       B15 had 75,691 in 11,365.7 um2

The ECO's setup figure after its route, +29.0 ps, is 9 ps above B15's
+19.6 ps, and S17's slack item reads +43.8 ps on sign-off's extraction.

``b16_layout.png`` is B16's final database by unit, drawn by
``scripts/layout_picture.py``.

Not run
-------

- The rest of sign-off S17, ``tests/run_all --strict`` and ``make views`` on
  B16's final database: the session ended while ``make signoff`` ran S17.
- Release 1.6 needs ``make signoff`` again from a clean clone in one
  invocation, long enough for its sign-off step to end.
