B17: release 1.6 in one clean make signoff, sign-off S18
=========================================================

Run B17 is one
``make signoff THREADS=8 BACKEND_THREADS=12 SIGNOFF_ARGS=--record`` in a
clean clone of commit fc66ecf on an empty build folder, started at 22:14.
Commit fc66ecf has the RTL, testbench, constraints and flow of run B16's
commit 521804e; the commits between them change only documents and run
records. B17 wrote the GDS at 01:46 (3 hours 32 minutes), passed its bench
step (19 of 19 items, 18.5 minutes), and its sign-off step S18 ended at 03:49
with::

   PASS  faults       4 of 4 items passed, 1080 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dcc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

``tests/run_all --strict`` and ``make views`` then ran in the same
invocation (section "Own checks and views").

Stages
------

Every stage repeated B16's result at the same thread counts: the same
violation count in every routing iteration, the same ECO cells and the same
final cells and area. Only the times differ.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Stage
     - Result
   * - synthesis and placement
     - 71,917 cells from synthesis, 71,705 placed in 10,763.7 um2
   * - clock trees (14.3 minutes)
     - ck_ctl 341.6 ps insertion and 56.1 ps skew, ck_fab 235.1 ps and
       36.5 ps, by the tree stage's own estimate
   * - global route (5.5 minutes)
     - no overflow, 736,788 um
   * - detailed route (67.8 minutes at 12 threads, peak 29.7 GB)
     - 31,594, 5,226, 3,866, 218, 8 and 0 violations over iterations 0 to 5
   * - timing ECO, repair
     - FUNC_HI +41.7 ps setup at SS and +4.1 ps hold at FF before its
       repair, 17 hold cells; SHIFT 9 cells with 2,700 setup-critical nets
       held; FUNC_LO needs no repair; 51 nets changed
   * - timing ECO, route (80.8 minutes)
     - every signal wire cleared and routed again; 31,943, 5,205, 3,785,
       232, 23, 1, 1 and 0 violations over iterations 0 to 7
   * - after the ECO's route, on its own extraction
     - setup +29.0 ps at SS in FUNC_HI and FUNC_LO, +1,011.6 ps in SHIFT;
       hold +7.0 ps at FF in FUNC_HI and FUNC_LO, +4.2 ps in SHIFT
   * - final database
     - 75,299 cells in 11,328.1 um2, 5.0% more cells than placement

Sign-off S18
------------

S18 ran every item of signoff/dcc.toml on B17's final database, with
signoff/pending empty.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - S16 (release 1.5, B15)
     - S18 (release 1.6, B17)
   * - setup at SS, FUNC_HI and FUNC_LO
     - +20.3 ps
     - +43.8 ps
   * - setup at SS, SHIFT
     - +933 ps
     - +1,011.6 ps
   * - hold, worst (FF)
     - +4.8 ps (SHIFT)
     - +7.0 ps (every mode)
   * - final cells, cell area
     - 75,691, 11,365.7 um2
     - 75,299, 11,328.1 um2
   * - wire
     - 588,625 um
     - 589,840 um
   * - power, IR drop (estimates, typical-only register file view)
     - 92.9 mW, 1.22%
     - 92.6 mW; VDD 1.12% (7.9 mV), VSS 1.22% (8.6 mV)
   * - read-hit rate (bench)
     - 250; T_FAW 20: 184.8 and 183.4
     - 250; T_FAW 20: 183.2 at 850 MHz and 182.6 at 425 MHz
   * - coverage, mutants
     - 100%; 27 of 30, 20 of 20
     - 100% (no uncovered point); 27 of 30, 20 of 20, survivors 9, 16
       and 20 (runs/mutants.rst), one mutant judged equivalent
   * - faults
     - 3 of 3
     - 4 of 4, the old REF rule (``tests/faults/ref_waits_for_grant.patch``)
       among them

Own checks and views
--------------------

``tests/run_all --strict`` passed 6 of 6 on the final database:

- latency: tag to data 4 cycles at 850 MHz (3,263 data reads) and at 425 MHz
  (220), from the bench step's ``workload`` and ``mixed_lo`` runs;
- slvt_share: 7,447 of 75,299 cells SLVT, 9.89%;
- xcheck: no control output unknown after reset;
- rate_switch: 50 switches each way, no ck_ctl pulse under 588 ps;
- clock_budget, at SS with the late derate: ck_ctl 330.4 ps insertion and
  76.6 ps skew, ck_fab 231.6 and 54.2 ps, ck_ring 107.8 and 15.7 ps in
  FUNC_HI (FUNC_LO within 0.5 ps of it); ck_scan_ctl 348.1 and 64.3 ps,
  ck_scan_fab 348.1 and 58.9 ps, ck_scan_ring 342.4 and 24.9 ps in SHIFT;
- scan_shift: 8 chains of 1,819 or 1,820 flops, 14,554 scan flops, lockup
  latches in chains 6 and 7, shifted through their reported lengths.

``make views`` then wrote the views with a MANIFEST naming fc66ecf and read
them back: LEF with 0 misses, both Liberty corners within every port budget,
every object of each mode's SDC found and every endpoint timed. The run ended
at 04:02, 5 hours 48 minutes after it started.

The flow's picture script drew B17's final database into a PNG equal byte for
byte to ``b16_layout.png``, so that file stands for both runs.

ck_ctl's skew, 76.6 ps, leaves 3.4 ps to the 80 ps limit, against 70.8 ps in
release 1.5, and ck_scan_ctl's insertion, 348.1 ps, leaves 1.9 ps to the
350 ps that the clock check holds every domain to in every mode.

Not done
--------

- Release 1.6 is not tagged in this checkout.
- The figures in doc/integration.rst come from earlier runs and were not
  read again on B17's database.
