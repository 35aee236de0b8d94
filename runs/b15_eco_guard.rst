B15: the timing ECO keeps its hold repairs off functional setup paths
=====================================================================

Run B14 missed setup by 40.0 ps at SS in FUNC_HI and FUNC_LO after the
timing ECO. The ECO repairs each mode in a session of its own, FUNC_HI first
and then hold alone in SHIFT and FUNC_LO. The SHIFT session times the
``l3_*`` inputs against ck_scan with a minimum input delay of 0, and saw a
hold miss at ``u_intake.expect_second`` behind ``l3_req_valid``. It put an
``HB4xp67`` of 116 ps on the port's own net, where every L3 request path
starts, and FUNC_HI fell from +42.0 ps to -45.6 ps at SS before the route
and -39.9 ps after it. A SHIFT session sees none of the functional setup
slack, so its repair had no reason to avoid that net.

Fix
---

Commit cab6fdd changes only ``flow/eco.tcl``. Each functional session now
lists the nets whose driver has under 150 ps of setup slack at either corner,
and the endpoints under 150 ps with their slack. The SHIFT and FUNC_LO
sessions repair hold with those nets marked dont-touch, so their hold cells go
on branches that only their own endpoints use. An endpoint that only guarded
nets reach gets a delay cell right at its pin, the cell with the least
slow-corner delay that covers the shortfall at FF, and only where 1.25 times
that delay plus 10 ps leaves its least functional setup slack at 0 or more.
The factor comes from the first trial, where an RVT ``HB1xp67`` at
``u_intake.ready`` cost 35.6 ps against the table's 29 ps. FUNC_LO now also
repairs setup when it finds a miss. The delay table is written by
``scripts/delay_cells.py`` from the kit's Liberty.

The sessions were first run by hand on B14's routed database, with the
checkout's ``flow/eco.tcl``, before the run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ECO session result, B14's routed database
     - B14
     - B15
   * - FUNC_HI before its repair, setup at SS
     - +42.0 ps
     - +42.0 ps
   * - SHIFT hold cells
     - 10, one on ``l3_req_valid``'s net
     - 10 off 2,968 guarded nets, 2 at endpoint pins
   * - SHIFT hold at FF after its repair
     - +6.1 ps
     - +6.1 ps
   * - FUNC_LO before its repair, setup at SS
     - -45.6 ps
     - +20.6 ps
   * - nets changed, then routed again
     - 46
     - 50
   * - after the route, setup at SS (FUNC_HI and FUNC_LO)
     - -39.9 ps, TNS -0.335 ns
     - +19.6 ps
   * - after the route, hold at FF (every mode)
     - +4.9 ps
     - +5.4 ps

The two endpoint cells::

   Guarded hold: u_intake.expect_second$_SDFFE_PP0P_/D takes HB1xp67_ASAP7_75t_R, short by 10.4 ps with 148.2 ps of functional setup slack
   Guarded hold: u_intake.ready$_SDFF_PP0_/D takes HB1xp67_ASAP7_75t_SL, short by 5.9 ps with 42.0 ps of functional setup slack

Run B15
-------

``make signoff THREADS=8 BACKEND_THREADS=14 SIGNOFF_ARGS=--record`` ran in
B14's clone, fast-forwarded to commit cab6fdd. The stage stamps hash their
inputs, and only the ECO stage's changed, so make restarted from the ECO on
B14's routed database and reused synthesis to detailed route. It was stopped
at its bench step once the GDS was written, and sign-off, the project's own
checks and then the views ran by hand in the same clone.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Stage
     - Result
   * - synthesis to detailed route
     - B14's (72,423 cells from synthesis, 72,013 placed in 10,792.7 um2, 0
       violations after iteration 4)
   * - timing ECO
     - 13 cells in FUNC_HI, 12 in SHIFT, none in FUNC_LO; 50 nets changed;
       the block routed again to 0 violations after iteration 7 in 55.4
       minutes, 32.8 GB at the peak
   * - after the ECO's route
     - setup +19.6 ps at SS in FUNC_HI and FUNC_LO, +932.7 ps in SHIFT;
       hold +5.4 ps at FF in every mode, +22.0 ps at SS in FUNC_HI and
       FUNC_LO and +11.1 ps in SHIFT
   * - final
     - 75,691 cells, 11,365.7 um2, 588,624 um of wire

Sign-offs S15 and S16
---------------------

Sign-off S15 ran on B15's final database at cab6fdd and was stopped once its
slack check had read every mode and corner: 54 of 55 items passed, and the one
failure was the pending row ``dcc:slack``, which had nothing left to hold.
Commit dd65c86 emptied signoff/pending, and S16 ran the whole sign-off again
on the same database::

   PASS  slack        54 of 54 items passed, 3046 s
   PASS  drc          3 of 3 items passed, 3400 s
   PASS  gatesim      24 of 24 items passed, 3455 s
   PASS  mutants      2 of 2 items passed, 3596 s
   SIGNOFF PASS dcc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - S14 (B14)
     - S16 (B15)
   * - setup at SS, FUNC_HI and FUNC_LO
     - -40.0 ps, 24 endpoints
     - +20.3 ps
   * - hold, worst (SHIFT at FF)
     - met
     - +4.8 ps
   * - hold, FUNC_HI at FF
     - met
     - +5.4 ps
   * - final cells, cell area
     - 75,689, 11,365.6 um2
     - 75,691, 11,365.7 um2
   * - power, IR drop (estimates)
     - not finished
     - 92.9 mW, 1.22%

The bench ran by ``make bench`` in the same clone, and ``tests/run_all
--strict`` then passed 6 of 6: latency 4 cycles at both rates, SLVT 8.99%,
four-state reset, rate switch, clock budgets (ck_ctl 323.0 ps insertion and
70.8 ps skew, ck_fab 236.5 ps and 61.0 ps in FUNC_HI) and scan shift through
8 chains of 14,586 flops.

The views first failed their Liberty read-back: ``scripts/check_liberty.py``
read the allowed constant outputs from signoff/dcc.toml alone, after they had
moved to an included file, and failed ten tied DFI outputs. Commit a15936e
reads the included files, and ``make views`` ran again at that commit.

Not done
--------

- The guard rests on a fixed 150 ps, more than the slowest hold cell takes at
  SS into the l3_req_valid net. A hold miss that only a path with less
  functional slack than one delay cell costs can reach would be left, and the
  ECO then says so in its log.
- ``repair_guarded_hold`` repeats the shape of ``repair_scan_hold`` in
  ``flow/backend_common.tcl``. That file feeds every back-end stage's stamp,
  so a shared procedure there would have restarted the run from the clock
  tree.
- FUNC_LO keeps 19.6 ps at SS. The endpoint cell at ``u_intake.ready`` costs
  about 21 ps of it, because SHIFT needs 5.9 ps of hold there that no branch
  off the functional path can give.
