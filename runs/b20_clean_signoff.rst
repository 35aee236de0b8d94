B20: release 1.7 in one clean make signoff, sign-off S19 not ended
====================================================================

Run B20 is one
``make signoff THREADS=8 BACKEND_THREADS=12 SIGNOFF_ARGS=--record`` in a
clean clone of commit 75b0389 on an empty build folder, started at 17:52.
Commit 75b0389 is release 1.7: the RTL of commit 5b8f850, one assignment of
the drain after run B19's commit 6a3caf5, with the specification, testbench
and cycle model of release 1.7. B20 wrote the GDS at 21:00 (3 hours 8
minutes). Its bench step passed 19 of 19 items in 35.8 minutes, and its sign-off step S19 started at 21:37. At 23:40, when the session had to land its work, S19 had passed 24 items (size, structure, placement, design, grid, crossings, equiv, lvs, macros, bench, parasitics, electrical, corners, slack, coverage, power, ir, routing, drc, clocks, constrained, exceptions, sdc, rtl), failed none and not ended. The run was stopped with the session, so ``tests/run_all --strict`` and ``make views`` did not run.

Beside it ran run M5 (runs/m5_reset_sweep.rst), ``make model`` (five of five
pass, 5.4 minutes) and, from 19:54 at nice 19, ``make verify THREADS=4`` of a
testbench change in another clone. That verify was stopped at 21:40, before
its bench ended, to leave the machine to the sign-off step. B20's bench step
took 35.8 minutes against B17's 18.5.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Stage
     - Result
   * - synthesis
     - 73,744 cells, 15,053 flops; B19 had 74,292
   * - placement (20 minutes from the start)
     - 73,459 cells placed (4,355 taps besides), 11,193.6 um2, 57.0%
       utilisation, SLVT 8.4%
   * - clock trees (8.9 minutes)
     - ck_ctl 334.3 ps insertion and 47.3 ps skew, ck_fab 236.4 ps and
       45.0 ps, ck_ring 129.9 ps and 11.0 ps, by the tree stage's own
       estimate
   * - global route (4.7 minutes)
     - no overflow, 752,415 um; M2 49.6%, M3 41.1%, M4 37.2% of resources
   * - detailed route (60.8 minutes at 12 threads, peak 30.6 GB)
     - 33,847, 5,258, 3,864, 207, 14, 5, 5 and 0 violations over
       iterations 0 to 7
   * - timing ECO, repair
     - FUNC_HI +34.4 ps setup at SS and +3.0 ps hold at FF before its
       repair, 15 cells; SHIFT -6.5 ps hold at FF before, 33 hold cells
       with 980 setup-critical nets held; FUNC_LO needs no repair
   * - timing ECO, route (66.4 minutes)
     - every signal wire cleared and routed again; 33,469, 5,292, 3,977,
       222, 11, 2, 2, 2 and 0 violations over iterations 0 to 8; no
       antenna violation and no net without a wire
   * - after the ECO's route, on its own extraction
     - setup +22.7 ps at SS in FUNC_HI and FUNC_LO, +1,013.4 ps in SHIFT;
       hold +7.1 ps at FF in every mode
   * - final database
     - 77,117 cells in 11,643.6 um2, 5.0% more cells than placement

Against B19, the trial layout of commit 6a3caf5, the setup margin after the
ECO's route grew from +4.8 to +22.7 ps. The RTL differs in one assignment,
and placement and routing took other paths from there.

Sign-off S19, as far as it ran
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - S18 (release 1.6, B17)
     - S19 (release 1.7, B20)
   * - setup at SS, FUNC_HI and FUNC_LO
     - +43.8 ps
     - +88.7 ps
   * - setup at SS, SHIFT
     - +1,011.6 ps
     - +1,070.3 ps
   * - hold, worst (FF)
     - +7.0 ps (every mode)
     - +7.1 ps (FUNC_HI and FUNC_LO), +22.3 ps in SHIFT
   * - final cells, cell area
     - 75,299, 11,328.1 um2
     - 77,117, 11,643.6 um2
   * - IR drop (estimates, typical-only register file view)
     - VDD 1.12% (7.9 mV), VSS 1.22% (8.6 mV)
     - VDD 1.12% (7.9 mV), VSS 1.22% (8.6 mV)
   * - read-hit rate (bench)
     - 250; T_FAW 20: 183.2 at 850 MHz and 182.6 at 425 MHz
     - 250; T_FAW 20: 190.2 at 850 MHz and 186.6 at 425 MHz

The slack item timed every mode at SS, TT and FF on the sign-off's own
extraction, which gives more setup margin than the ECO's (+88.7 against
+22.7 ps). The layout picture ``b20_layout.png`` was drawn from B20's final
database by ``scripts/layout_picture.py``.

The bench step shared the machine with a ``make verify`` until 21:40, and the
sign-off step ran longer than B17's. The gate simulation's two netlist builds
were still compiling at 23:19, 1 hour 42 minutes into S19, when B17's S18 had
ended after 1 hour 44 minutes.

Not done
--------

- The rest of S19 (the four items still to come, gate simulation, mutants, faults and goals),
  ``tests/run_all --strict`` and ``make views``. Release 1.7 is therefore not
  signed off, and the next clean ``make signoff`` must start at the beginning
  of a session with the machine to itself.
- Release 1.7 is not tagged in this checkout.
