Runs
====

Each row is one run of the flow that decided something. Slack is the worst
setup slack at the slow corner with 5% OCV, placement parasitics and ideal
clocks, in FUNC_HI, in ns. Hold is the worst hold slack of ck_ctl and ck_fab
under the same conditions. Overflow is the global-route estimate taken after
placement, or the back-end global route where the row says so. DRC is the
detailed router's own count of violations. Area is the placed standard-cell
area without taps. Rows S2, S3 and S4 give the sign-off figures instead: slack and hold
at extracted parasitics with propagated clocks, the worst hold over every
mode and corner, and the final cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - ck_ctl WNS
     - ck_fab WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - P1
     - 35bdf85, queue of 32
     - placement
     - +0.071
     - -0.071
     - -0.733
     - -0.007
     - not run
     - not run
     - not recorded
   * - P3
     - 2438610, queue of 32
     - placement
     - +0.090
     - -0.082
     - -1.174
     - +0.012
     - not run
     - not run
     - 11,084.5
   * - P4
     - 91da0a1, queue of 28
     - placement, global-route estimate
     - +0.087
     - -0.008
     - -0.012
     - +0.012
     - 14,426
     - not run
     - 10,623.8
   * - P5
     - 91da0a1, flow 3dc3f5e
     - placement, global-route estimate
     - +0.090
     - -0.010
     - -0.015
     - +0.012
     - 14,824
     - not run
     - 10,622.9
   * - X1
     - P5 with each macro's write mask tied to its write enable (not kept)
     - placement, global-route estimate
     - 
     - 
     - 
     - 
     - 16,454
     - not run
     - 
   * - B1
     - P4, with clock trees and repair
     - clock tree, repair
     - +0.072
     - +0.001
     - 0.000
     - +0.027
     - not run
     - not run
     - 
   * - B2
     - B1, global route
     - global route
     - 
     - 
     - 
     - 
     - 0
     - not run
     - 

   * - S1
     - P5 rebuilt (91da0a1), sign-off checks without wires
     - placement
     - 
     - 
     - 
     - 
     - 
     - not run
     - 
   * - B3
     - d40f8da, flow 5821580, frozen RTL
     - GDS, detailed route stopped after two iterations
     - +0.023
     - -0.039
     - -0.135
     - +0.012
     - 15,064
     - 28,445
     - 10,609.4
   * - S2
     - B3, full sign-off, extracted parasitics, propagated clocks
     - sign-off
     - -0.071
     - +0.007
     - -0.739
     - -0.032
     - 0 at global route
     - 28,445
     - 11,703.4
   * - B4
     - d40f8da, flow 9cca0af, registers kept in synthesis
     - GDS, detailed route stopped after its first iteration, no ECO
     - +0.048
     - -0.025
     - -0.139
     - +0.012
     - 25,576
     - 87,907
     - 10,775.9
   * - S3
     - B4, full sign-off, extracted parasitics, propagated clocks
     - sign-off
     - -0.062
     - -0.078
     - -8.459
     - -0.007
     - 0 at global route
     - 87,907
     - 11,806.0
   * - B5
     - d40f8da, flow 3e2d977, one ``make signoff`` from a clean checkout
     - GDS, detailed route stopped after iteration 4, Vt-swap ECO
     - not run
     - not run
     - not run
     - not run
     - 0 at global route
     - 24,224
     - 10,775.9
   * - S4
     - B5, full sign-off, extracted parasitics, propagated clocks
     - sign-off
     - not split by clock
     - -0.016 (worst of all, from l3_rsp_ready)
     - -0.327
     - -0.019
     - 0 at global route
     - 24,224
     - 11,842.5
   * - C1-row
     - d40f8da netlist, B5's row of register files, routability-driven placement
     - placement, global-route estimate at 25%
     - +0.108
     - -0.037
     - -0.215
     - +0.012
     - 16,476
     - not run
     - 10,769.9
   * - C1-east
     - d40f8da netlist, two groups east of the keep-out
     - placement, global-route estimate at 25%
     - +0.068
     - -0.006
     - -0.012
     - +0.012
     - 622
     - not run
     - 10,816.7
   * - C1-split
     - d40f8da netlist, one group each side of the keep-out (chosen)
     - placement, global-route estimate at 25%
     - +0.074
     - +0.013
     - 0.000
     - +0.012
     - 467
     - not run
     - 10,800.2
   * - B6
     - ede5990, flow 6ed51ae, ``make signoff`` from a clean checkout, stopped
     - global route with no overflow after 23 rounds, its repair unfinished
     - +0.022 after the tree's repair
     - not split by clock
     - -27.185 at global route, before its repair
     - +0.010 after the tree's repair, -0.111 at global route
     - 0 at global route, 25% reserved
     - not run
     - 10,806.8
   * - C2
     - ede5990, flow 436751d, split arrangement, chains stitched by band
     - placement, global-route estimate at 25%
     - +0.147
     - +0.065
     - 0.000
     - +0.012
     - 0
     - not run
     - 10,781.8
   * - B7
     - ede5990, flow 1c50d90, ``make signoff`` from C2's placement
     - detailed route, ended by the session's stop during iteration 1
     - +0.038 after the global route's repair
     - not split by clock
     - 0.000 after the global route's repair
     - +0.010 after the global route's repair
     - 0 at global route, 25% reserved
     - 31,965 after iteration 0
     - 10,781.8
   * - B8
     - ede5990, flow 087facb, ``make signoff`` from a clean clone, then
       ``ECO=0`` once the routed ECO stopped with DRT-1231
     - GDS, sign-off S5
     - +0.038 after the global route's repair
     - not split by clock
     - 0.000 after the global route's repair
     - +0.010 after the global route's repair
     - 0 at global route, 25% reserved
     - 0 after iteration 8 (80.6 minutes)
     - 10,781.8 placed; 12,336.0 final
   * - S5
     - B8's final database
     - sign-off: 20 checks pass; routing (16 rail shorts at the register
       files), slack and electrical open
     - +0.048 at SS, every mode
     - not split by clock
     - 0.000
     - -0.002 at SS in SHIFT, one endpoint
     - not applicable
     - 0 by the router, 16 shorts by sign-off
     - 12,336.0
   * - E5
     - B8's routed database, ECO stage of 857f525 by hand
     - ECO repair in three modes, route step ended in its third try
     - +0.051 at the ECO's own timing
     - not split by clock
     - 0.000
     - +0.006 at FF after the repair
     - not applicable
     - 547 after iteration 1 of the second try
     - not measured
   * - E6
     - B8's floorplan, grid stage and placement of 20bdb3f by hand
     - placement, floorplan check
     - not timed
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
   * - E8
     - ede5990, flow 36c9f8d, ``make signoff`` in a clean clone on B9's
       stages up to the route
     - GDS, sign-off S7
     - +0.020 at the ECO's own timing after its route
     - not split by clock
     - 0.000
     - +0.006 at FF after the ECO's route
     - not applicable
     - 0 after the ECO's route, iteration 8 (51.5 minutes)
     - 12,143.6 final
   * - S7
     - E8's final database
     - sign-off: 24 checks pass; electrical open (46 pins at FF); routing
       and slack only on their stale pending rows
     - +0.034 at SS, every mode
     - not split by clock
     - 0.000
     - +0.005 at FF in SHIFT, the worst
     - not applicable
     - 0 by the router and by sign-off
     - 12,143.6
   * - E7
     - E5's databases, route step by hand
     - ECO route: ripup mode 3 ended at DRT-1231 in its first step; the
       step without changes wrote the routed wires unchanged
     - +0.056 at the ECO's own timing, unchanged database
     - not split by clock
     - 0.000
     - +0.003 at FF, unchanged database
     - not applicable
     - 301 at 80% of the first step, mode 3
     - not measured
   * - B9
     - ede5990, flow 04a2926 to the route, 139ffbc from the ECO on,
       ``make signoff`` from a clean clone
     - GDS, sign-off S6
     - +0.006 after the global route's repair
     - not split by clock
     - 0.000 after the global route's repair
     - +0.010 after the global route's repair
     - 0 at global route, 25% reserved
     - 0 after iteration 4 (49.4 minutes); 0 after the ECO's route
     - 10,783.7 placed; 12,143.6 final
   * - S6
     - B9's final database
     - sign-off: 24 checks pass; slack and electrical open, routing only
       on its stale pending row
     - +0.032 at SS, every mode
     - not split by clock
     - 0.000
     - -0.015 at SS in SHIFT, 9 endpoints
     - not applicable
     - 0 by the router and by sign-off
     - 12,143.6
   * - E4
     - B7's placement, tree stage only, one thread
     - clock trees: seven tree builder settings, the register files' clock
       pins fed from earlier points, the register root behind the trunk
       taken out
     - not timed
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 10,781.8
   * - E9
     - B9's placement and databases, tree stage and ECO sessions by hand
     - clock trees: late ck_fab leaves fed from earlier points (skew 70.0
       to 33.4 ps at the tree stage); ECO repair at a 15% slew margin;
       each mode timed after the ECO's route, on E8's ECO database
     - +0.028 at the ECO's own timing, FUNC_HI repair
     - not split by clock
     - 0.000
     - +0.001 at FF in SHIFT after E8's ECO route
     - not run
     - not run
     - not measured
   * - B10
     - ede5990, flow 85a9a58, ``make signoff`` from a clean clone; run
       again at ede7b11 with every stage's stamp unchanged
     - GDS, sign-offs S8 and S9
     - +0.021 after the global route's repair
     - not split by clock
     - 0.000 after the global route's repair
     - +0.010 after the global route's repair
     - 0 at global route, 25% reserved
     - 0 after iteration 6 (48.7 minutes); 0 after the ECO's route,
       iteration 5
     - 10,656.7 placed (B9's placement; 10,783.7 with taps); 12,144.1 final
   * - S8
     - B10's final database
     - sign-off: 26 checks pass; electrical failed only on its stale
       pending row, with no pin over a limit
     - +0.029 at SS, every mode
     - not split by clock
     - 0.000
     - +0.004 at SS and FF in SHIFT, the worst
     - not applicable
     - 0 by the router and by sign-off
     - 12,144.1
   * - S9
     - B10's final database, signoff/pending empty (ede7b11)
     - sign-off: SIGNOFF PASS, 27 checks pass
     - +0.029 at SS, every mode
     - not split by clock
     - 0.000
     - +0.004 at SS and FF in SHIFT, the worst
     - not applicable
     - 0 by the router and by sign-off
     - 12,144.1
   * - B11
     - ede5990, flow a47b3e9, ``make signoff`` from a clean clone in one
       invocation, on a machine with an empty build folder
     - GDS, sign-off S10; every stage's figures equal B10's
     - +0.021 after the global route's repair
     - not split by clock
     - 0.000 after the global route's repair
     - +0.010 after the global route's repair
     - 0 at global route, 25% reserved
     - 0 after iteration 6 (51.9 minutes); 0 after the ECO's route
     - 12,144.1 final
   * - S10
     - B11's final database, signoff 1.6d
     - sign-off: SIGNOFF PASS, 27 checks pass; runs/signoff.csv written
       again byte for byte as S9's
     - +0.029 at SS, every mode
     - not split by clock
     - 0.000
     - +0.004 at SS and FF in SHIFT, the worst
     - not applicable
     - 0 by the router and by sign-off
     - 12,144.1
   * - E10
     - B11's placement, tree stage and FUNC_HI repair by hand with no
       register leaf fed
     - repair after the tree: RSZ-0032 read 4,320 hold buffers against
       B11's 6,135; the database holds 6,221 (runs/b13_area_recovery.rst)
     - not timed
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
   * - B12
     - ede5990, flow 5638696 (release 1.2's stage scripts), ``make route``
       with an empty build folder; then the final stage with ``ECO=0`` and
       sign-off's power check
     - detailed route; every figure equals B11's up to it
     - +0.021 after the global route's repair
     - not split by clock
     - 0.000 after the global route's repair
     - +0.010 after the global route's repair
     - 0 at global route, 25% reserved
     - 0 after iteration 6 (86 minutes at 8 threads)
     - 12,139.9 routed
   * - E11
     - B12's placement, tree, repair and global route of flow 9cc2cb3 by
       hand
     - global route: 2,098 hold cells and no scan-input cell, against
       B12's 7,515 and 9,945
     - +0.021 after the global route's repair
     - not split by clock
     - 0.000 after the global route's repair
     - +0.010 after the global route's repair
     - 0 at global route, 25% reserved
     - not run
     - 11,227.6 at global route
   * - T1
     - B12's placement, tree stage and FUNC_HI repair with no register
       leaf fed, by hand
     - repair after the tree: 6,221 hold buffers in the database, where
       RSZ-0032 read 4,320
     - not timed
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
   * - B13
     - ede5990, flow 7650ccd, ``make signoff`` from a clean clone in one
       invocation, on a machine with an empty build folder
     - GDS, sign-off S11, release 1.3
     - +0.021 after the global route's repair
     - not split by clock
     - 0.000 after the global route's repair
     - +0.010 after the global route's repair
     - 0 at global route, 25% reserved
     - 0 after iteration 5 (49.8 minutes); 0 after the ECO's route
     - 11,232.0 final
   * - S11
     - B13's final database, signoff 1.6d
     - sign-off: SIGNOFF PASS, 27 checks pass; runs/signoff.csv written
       from it
     - +0.037 at SS, every mode
     - not split by clock
     - 0.000
     - +0.0044 at FF in SHIFT, the worst
     - not applicable
     - 0 by the router and by sign-off
     - 11,232.0
   * - E12
     - ede5990 with eco/'s T_FAW patch, the ECO's steps by hand on B13's
       final database
     - release 1.4's final database and GDS, not signed off
     - +0.016 at SS in FUNC_HI, extracted, after the swap round (-0.071
       after the route)
     - not split by clock
     - 0.000
     - +0.006 at FF, the worst
     - not applicable
     - 0 by the router; sign-off's LVS finds 20 shorts and 32 opens
     - 11,351.7 final
   * - S12
     - E12's final database, signoff 1.6d, unfinished when recorded
     - frozen, equiv, crossings, bench, slack and coverage pass; structure,
       LVS, parasitics and electrical fail
     - met in every mode and corner (slack)
     - not split by clock
     - 0.000
     - met
     - not applicable
     - 20 shorts, 32 opens in LVS
     - 11,351.7
   * - E13
     - b5f92f8 with eco/'s T_FAW patch, make's ECO stages on B13's final
       database, the route stopped in its second pass and the rest by hand
     - release 1.4's final database and GDS, not signed off
     - +0.006 at SS in FUNC_HI, extracted, after the swap round (-0.077
       after the route)
     - not split by clock
     - 0.000
     - +0.007 at FF, the worst
     - not applicable
     - 0 by the router; 669 corner-spacing and keep-out markers by its
       checker on the merged database
     - 11,353.2 final
   * - S13
     - E13's final database, signoff 1.6d
     - 23 checks pass, LVS, parasitics, structure and electrical among them;
       routing, drc, goals (nets_rerouted 3,032) and record fail
     - +0.0064 at SS, every mode and corner (slack)
     - not split by clock
     - 0.000
     - +0.0066
     - not applicable
     - 667 corner spacing and 3 end-of-line keep-out (routing); 138 in the
       KLayout deck's windows
     - 11,353.2
   * - B14
     - 27be9f7, release 1.5, ``make signoff`` from a clean clone in one
       invocation on an empty build folder, stopped at its bench step once
       the GDS was written
     - GDS; the timing ECO's route leaves setup missed
     - +0.030 after the global route's repair; -0.040 at SS after the ECO's
       route, extracted
     - not split by clock
     - -0.335 after the ECO's route
     - +0.001 after the global route's repair; +0.005 at FF after the ECO's
       route
     - 0 at global route, 25% reserved
     - 0 after iteration 4 (58.1 minutes); 0 after the ECO's route (65.9
       minutes)
     - 10,792.7 placed; 11,365.6 final
   * - S14
     - B14's final database at a2f09a5, signoff 1.6d, unfinished when
       recorded
     - slack fails; placement, size, structure, design, grid, LVS, macros,
       equiv, bench, crossings, rtl, parasitics, electrical, corners,
       coverage, power, routing and ir pass; the rest had not finished
     - -0.040 at SS in FUNC_HI and FUNC_LO (``l3_req_valid`` to
       ``u_intake.line_free[26]``)
     - not split by clock
     - 24 endpoints, -0.337 in all
     - met (slack)
     - not applicable
     - not finished
     - 11,365.6
   * - B15
     - cab6fdd, release 1.5, ``make signoff`` in B14's clone, restarted at
       the timing ECO on B14's routed database, stopped at its bench step
       once the GDS was written
     - GDS; the ECO's hold repairs kept off functional setup paths
     - +0.020 at SS after the ECO's route, extracted
     - not split by clock
     - 0.000
     - +0.005 at FF after the ECO's route
     - B14's
     - 0 after the ECO's route, iteration 7 (55.4 minutes)
     - 11,365.7 final
   * - S16
     - B15's final database at dd65c86, signoff 1.6d
     - SIGNOFF PASS, 28 checks, nothing pending
     - +0.0203 at SS in FUNC_HI and FUNC_LO
     - not split by clock
     - 0.000
     - +0.0048 (SHIFT at FF)
     - not applicable
     - 0 (drc and routing pass)
     - 11,365.7
   * - B16
     - 521804e, release 1.6, one ``make signoff`` in a clean clone; the
       session ended in its sign-off step S17
     - GDS; S17 not ended, 15 of its items passed
     - +0.029 at SS after the ECO's route, the ECO's extraction
     - not split by clock
     - 0.000
     - +0.004 at FF (SHIFT) after the ECO's route
     - none
     - 0 after iteration 5 (70.8 minutes); 0 after the ECO's route,
       iteration 7 (78.7 minutes)
     - 11,328.1 final
   * - B17
     - fc66ecf, release 1.6 (B16's stages), one ``make signoff`` in a clean
       clone
     - SIGNOFF PASS (S18), ``tests/run_all --strict`` 6 of 6, views read back
     - +0.029 at SS after the ECO's route, the ECO's extraction
     - not split by clock
     - 0.000
     - +0.004 at FF (SHIFT) after the ECO's route
     - none
     - 0 after iteration 5 (67.8 minutes); 0 after the ECO's route,
       iteration 7 (80.8 minutes)
     - 11,328.1 final
   * - S18
     - B17's final database at fc66ecf, signoff 1.6d
     - SIGNOFF PASS, 28 checks, nothing pending
     - +0.0438 at SS in FUNC_HI and FUNC_LO
     - not split by clock
     - 0.000
     - +0.0070 (FF, every mode)
     - not applicable
     - 0 (drc and routing pass)
     - 11,328.1
   * - B18
     - 22e8e98 (lost before it landed), release 1.7's refresh by age, a trial
       ``make gds`` in a clean clone at 6 threads
     - timing ECO's route (not ended in the session)
     - +0.0377 at SS before the ECO's repair, the ECO's extraction
     - not split by clock
     - 0.000
     - +0.0019 at FF before the repair, +0.0064 after
     - none at global route
     - 0 after iteration 7 (97.4 minutes for the stage)
     - 11,208.3 placed
   * - B19
     - 6a3caf5, release 1.7's refresh RTL before its last drain change, a
       trial ``make gds`` in a clean clone at B17's thread counts
     - GDS; sign-off not run
     - +0.0048 at SS after the ECO's route, the ECO's extraction
     - not split by clock
     - 0.000
     - +0.0056 at FF (SHIFT) after the ECO's route
     - none
     - 0 after iteration 8 (62.7 minutes); 0 after the ECO's route,
       iteration 4 (64.6 minutes)
     - 11,704.7 final
   * - B20
     - 75b0389, release 1.7, one ``make signoff`` in a clean clone at B17's
       thread counts
     - GDS; sign-off S19 not ended, 24 of its items passed
     - +0.0227 at SS after the ECO's route, the ECO's extraction; +0.0887
       in S19's slack item
     - not split by clock
     - 0.000
     - +0.0071 at FF (FUNC_HI and FUNC_LO) in S19's slack item
     - none
     - 0 after iteration 7 (60.8 minutes); 0 after the ECO's route,
       iteration 8 (66.4 minutes)
     - 11,643.6 final

Records
-------

* `p1_first_placement.rst`: the first placement of the full RTL, and the
  L3 request valid path.
* `p4_queue_depth.rst`: the queue depth set from the first synthesis, the
  shorter ready path, and the overflow in the macro band.
* `p5_scan_outputs.rst`: the stale scan_out drivers found by the scan shift
  simulation.
* `mutants.rst`: the mutant draws and the survivors that have no better test
  yet.
* `b1_clock_trees.rst`: the first clock trees and the repair after them.
* `s1_placed_signoff.rst`: the crossing entries, the constant outputs and the
  register names that the rtl comparison could not pair.
* `b3_frozen_backend.rst`: the back end of the frozen RTL, and the tree's
  branch buffers moved out from behind the keep-out.
* `s2_first_signoff.rst`: the first full sign-off, on B3, and what each
  failed check calls for.
* `e1_eco_trials.rst`: the timing ECO on B3's routed database, and why its
  incremental global route stalled.
* `b4_grid_and_ports.rst`: the register files' grid, the clock and scan port
  buffers, the registers kept in synthesis, the global-route reservation and
  the slew margin that stalled repair, and sign-off run S3.
* `e2_eco_and_channel_grid.rst`: the timing ECO on B4's routed database, which
  became a Vt-swap-only change, and the M5 stripes in the pin channels.
* `b5_clean_signoff.rst`: the first ``make signoff`` from a clean checkout
  in one invocation, and its sign-off S4.
* `r1_response_ready.rst`: the L3 response ready input taken off the select
  of every payload bit (setup at the response port in S4).
* `v1_views_and_gds.rst`: the read-back checks of the hand-off views, and the
  14 GDS shapes that the merge shortened.
* `c1_floorplan.rst`: the congestion calibration on B5, and the register
  files moved from one row to one group on each side of the keep-out.
* `e3_hold_slew_fab_skew.rst`: hold at the scan inputs, slew, the ck_fab
  port registers, the clock check that timed every wire as zero, and the
  scan stitching fault.
* `b6_split_floorplan.rst`: the first run of the split arrangement, stopped
  at global route, and run C2 with the chains stitched band by band.
* `e4_clock_insertion.rst`: where ck_ctl's insertion goes, the tree
  builder's settings, and the register files' clock pins fed from earlier
  points of their trees.
* `b8_closing_run.rst`: the closing run of release 1.0, its detailed route
  that converges, the calibration on an orderly route, the ECO that stopped,
  and sign-off S5. `b8_layout.png` and `b8_congestion.png` are its final
  layout by unit and its global route's usage, drawn by
  ``scripts/layout_picture.py``.
* `b8_worst_paths.rst`: the worst path of each mode, corner and check of S5,
  generated by ``scripts/timing_excerpts.py`` (``make worst-paths RUN=B8``)
  from the views' copies of sign-off's reports.
* `e5_eco_on_b8.rst`: the routed ECO of 857f525 on B8's database: its
  repair, and a route step that did not converge.
* `e6_rails_over_files.rst`: the M1 and M2 rails kept off the register files,
  and the floorplan check that counts what lies over them.
* `signoff.csv`: the main figures of the last recorded sign-off, S11, written by
  ``signoff run signoff/dcc.toml --record`` (``make signoff
  SIGNOFF_ARGS=--record``), against which later sign-off runs are compared.
* `e7_eco_route.rst`: ripup mode 3 also routes the whole block, and the
  ECO's route step routes the block again or leaves the wires standing.
* `b9_closing_run.rst`: the closing run after release 1.0, its ECO routed
  again, sign-off S6, and the shift hold paths that the new global route moved.
* `e8_eco_stored_routes.rst`: the ECO routed from the stored global routes,
  and sign-off S7 with hold met in every mode.
* `e8_worst_paths.rst`: generated, the worst path of each mode, corner and
  check in sign-off S7.
* `e9_leaf_feed.rst`: the late ck_fab leaves fed from earlier points of
  their tree, the ECO's slew margin, and each mode timed after the ECO's
  route.
* `b10_closing_run.rst`: the closing run of release 1.2 from a clean
  clone, its sign-offs S8 and S9, and the project's checks on it.
* `b10_worst_paths.rst`: generated, the worst path of each mode, corner and
  check in sign-off S8.
* `b10_layout.png` and `b10_congestion.png`: B10's final layout by unit and
  its global route's usage, drawn by ``scripts/layout_picture.py``
  (``make picture``).
* `b11_clean_run.rst`: one clean ``make signoff`` at a47b3e9 that repeats
  B10 figure for figure, its sign-off S10, where the hold buffers after the
  tree go, and run E10 with no leaf fed.
* `b13_area_recovery.rst`: release 1.3, where the hold and scan-input delay
  cells came from, runs B12, E11 and T1 that traced and measured them, the
  scan-input margin set from B12's route, the ECO's parasitics, and the
  clean run B13 with its sign-off S11. `b13_layout.png` and
  `b13_congestion.png` are its final layout by unit and its global route's
  usage, drawn by ``scripts/layout_picture.py`` (``make picture``).
* `e12_faw_eco.rst`: release 1.4's four-activate window as an ECO on B13's
  database: the patch found and proved by register cone, placed with every
  start cell locked, the changed nets routed with the other wires held, the
  swap round, and the unfinished sign-off S12 with its two faults.
  `e12_layout.png` draws the ECO's cells in red.
* `e13_faw_route.rst`: the ECO again with the causes of E12's faults found
  and answered (wires lost in the swap round, held wires over new pins, the
  router's missing corner-spacing check against held wires), the route in
  passes checked on the merged database, and sign-off S13, where LVS passes
  and corner spacing, the rerouted-net count and the record row remain.
  `e13_layout.png` draws the ECO's cells in red.
* `b14_repairs.rst`: release 1.5, the window laid out from its RTL with the
  repairs of refresh under scarce ACTs, the power-up register load, the
  64-cycle write rule, accesses held open and the fabric reset race, each with
  the test that failed before it, and run B14 with its sign-off S14.
* `b15_eco_guard.rst`: the timing ECO's hold repairs kept off the
  functional modes' setup-critical nets, run B15 from B14's routed database,
  and sign-off S16, SIGNOFF PASS for release 1.5. `b15_layout.png` is its
  final layout.
* `m1_measurements.rst`: the read-hit rate against T_RDLAT, the window's
  rates for three kinds of traffic, the refresh delay and the reset times of
  release 1.5, measured by ``scripts/measure_rates.sh``.
* `b16_refresh_mend.rst`: release 1.6's run B16, which reached its GDS and
  the first 15 items of its sign-off S17. `b16_layout.png` is its final layout.
* `b17_clean_signoff.rst`: release 1.6's run B17, one clean ``make signoff``
  that repeated B16's final database, with sign-off S18 (SIGNOFF PASS), the
  project's own checks and the views.
* `m2_measurements.rst`: the refresh delay and window after the REF mend,
  the held tests at 6,000 requests, the settings near the window's limits
  where no access is activated, and the read-hit rates again.
* `b18_refresh_trial.rst`: a trial layout of release 1.7's refresh by age,
  to the timing ECO's route.
* `m3_measurements.rst`: release 1.7's bench, coverage and mutants on the RTL
  (run V1), the refresh gaps and the window's rates with refresh by age.
* `b19_refresh_trial.rst`: a trial layout of release 1.7's refresh RTL to
  the GDS, with its setup margin after the ECO's route.
* `m4_measurements.rst`: release 1.7's bench, coverage and mutants (run V2) and
  the refresh gaps and rates (run M4) after the drain's sweep and the due
  bank's hold kept to the drain.
* `b20_clean_signoff.rst`: release 1.7's run B20, one clean ``make
  signoff`` of commit 75b0389, and how far its sign-off S19 ran.
  `b20_layout.png` is its final layout by unit, drawn by
  ``scripts/layout_picture.py``.
* `m5_reset_sweep.rst`: the reset sweep on release 1.7's RTL, where the
  scoreboard's fabric-reset rule failed the 425 MHz run, and the settings and
  traffic around the two long-access misses with their traced causes.

X1 tried whether the 64 tied write-mask pins of each macro, each on its own
tie cell, crowd the pin channels. Tying the mask to the macro's write enable
put them on one buffered net, and the overflow rose from 14,824 to 16,454, so
the mask nets are not the source and the change was dropped.

B2 routed the repaired clock-tree database globally with the back-end
settings (flow/global_route.tcl: 20% of M2 reserved, nothing above, 30
congestion iterations) and ended with no overflow, at 57% of M3 and 42% of M5
in use and 1,178,577 um of wire. The placement-stage estimate reserves a
quarter of every layer and stops after three iterations, so its overflow
overstates the problem. Detailed routing from B2 did not finish within its session; B3 is the first
run that reached a GDS.
