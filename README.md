# Amami-DCC

Amami-DCC is the compound-access controller for one 128-bit channel of a server processor's stacked-DRAM cache. It takes READ, WRITE and FILL requests for 64-byte lines from the L3 on the fabric clock, keeps each 29-way set's tags in the same 2 KB DRAM row as its data, reads the three tag bursts and the hit way as one compound access, and answers with the line, a miss, a completion or a dirty victim. It drives the PHY over a 1:2 DFI at 850 or 425 MHz and is programmed over an 8-bit register ring. The block is `dcc`, one flat level in ASAP7 with eight `fakeregfile_64x64` two-clock macros: four for write data west of the TSV keep-out, under the L3 request pins, and four for response data under the L3 response pins.

![Placed layout of run B6 by unit](runs/b6_layout.png)

The picture is run B6's database after the clock trees and their repair, cells coloured by unit: the write buffer's register files (W0 to W3) west of the TSV keep-out, the response buffer's (R0 to R3) under the response pins, DFI along the south edge and the L3 ports along the north. B6 is the first run of this arrangement (runs/c1_floorplan.rst, runs/b6_split_floorplan.rst).

## RTL freeze

The RTL is frozen at commit d40f8da. The core is fixed at 204.714 um x 120.420 um, 1.70 to 1, in a die of 209.034 um x 124.740 um, with the keep-out at x 43.092 to 84.024 um and y 41.040 to 83.430 um. That outline gave a starting utilisation of 54.0% over the core less the keep-out (12,370 um2 of 22,917 um2, 70,548 cells, run B3). Since commit 3f5ecc0 synthesis keeps registers that hold equal values apart, so that each pairs with its RTL register in sign-off, and gives 70,921 cells (14,505 flops) and 54.1% (12,408 um2) in the same outline (run B4, doc/plan.rst). From here an RTL change needs a reason from a report, a review or a failing test.

| commit | change | reason |
|---|---|---|
| ede5990 | the L3 response payload's source is selected by the slot count, not by `advance && slot_count != 0`, so `l3_rsp_ready` reaches 11 endpoints instead of the select of 311 payload bits | setup -16 ps at SS from `l3_rsp_ready` in S4 (runs/r1_response_ready.rst); bench, mutants (27 of 30, 20 of 20) and coverage unchanged |

With that change synthesis gives 70,882 cells (14,505 flops) and the same 54.1% starting utilisation (run B6).

## Targets and results

| target | limit | measured | run | commit |
|---|---|---|---|---|
| read-hit rate over banks, refresh running | at least 250 per 1000 ck_ctl cycles | 250.0 | bench `workload` | d40f8da |
| last tag beat to data column read at the DFI | at most 4 cycles, both rates | 4 at 850 MHz, 4 on every read at 425 MHz (tests/latency) | bench `workload`, `mixed_lo` | d40f8da |
| starting utilisation, 1.7:1 outline | 54% | 54.1% over the core less the keep-out (12,408 um2 of 22,917 um2) | B4 | 3f5ecc0 |
| SLVT share of cells | at most 35% | 11.7% of the final cells (9,550 of 81,730, tests/slvt_share) | B5 | 3e2d977 |
| rate switch, mux from library cells | 50 switches each way, no ck_ctl pulse under 588 ps, traffic matches the model | passes (tests/rate_switch) | B5 | 3e2d977 |
| scan chains | eight chains, every flop but synchronisers | 8 chains of 1,798 or 1,799 flops (14,388 scan flops) shift through on the final netlist (tests/scan_shift) | B5 | 3e2d977 |
| clock skew per domain | at most 80 ps | not met: ck_ctl 74.4 ps, ck_fab 135.1 ps in FUNC_HI, ck_scan_ctl 81.0 ps in SHIFT, macro clock pins included (tests/clock_budget on B5's final database, run again at 1c50d90; the 44.0 ps that it first reported timed every wire as zero, runs/e3_hold_slew_fab_skew.rst) | B5 | 3e2d977 |
| insertion on ck_ctl (PHY pin through the mux) and ck_fab | at most 350 ps | not met: ck_ctl 375.6 ps, ck_fab 326.4 ps in FUNC_HI (tests/clock_budget on B5's final database, run again at 1c50d90; the 290.8 ps that it first reported timed every wire as zero) | B5 | 3e2d977 |
| setup and hold, every mode, SS and FF, one layout | no negative slack | setup at SS -0.016 ns on 52 endpoints (0.327 ns in all) in FUNC_HI and FUNC_LO, after the ECO's 149 Vt swaps; hold at FF -0.019 ns on 11 endpoints in FUNC_HI and 102 in SHIFT, at scan inputs; 367 nets had no parasitics (the ECO fault below), on a route stopped after iteration 4 | S4 on B5 | 3e2d977 |
| static IR drop per rail | at most 2% | met: VDD 1.47% (10.3 mV at register file g_rbuf[1]), VSS 1.67% (11.7 mV at g_rbuf[0]) at 98.9 mW in FUNC_HI (estimate, typical-only macro view) | S4 on B5 | 3e2d977 |
| four-state reset check | no control output unknown after reset | passes (tests/xcheck) | B5 | 3e2d977 |
| mutants and coverage | signoff's bars | 27 of 30 and 20 of 20 in control logic; 100% of counted lines and branches, four unreachable points excluded with reasons | `make verify` | e66d68c |
| clock domain crossings | every crossing listed and of its scheme | 15 of 15 entries pass, the reset scheme included | S4 on B5 | 3e2d977 |
| SIGNOFF PASS in FUNC_HI, FUNC_LO and SHIFT | | not signed off: 18 checks pass; structure and ir pass but failed on their pending rows, which are removed since; parasitics fails on the 367 nets that the ECO left without wires (fixed in dbe773c, not rebuilt); routing, drc, lvs, slack, clocks (ck_fab port skew 93.4 ps against 50 ps on 18 of 673 port registers) and electrical are open in signoff/pending (runs/b5_clean_signoff.rst) | S4 on B5 | 3e2d977 |

Size: synthesis gives 70,882 cells (14,505 flops) with every register kept (run B6); the final database of B5 held 81,730 cells in 11,842.5 um2 besides the 1,873 um2 of macros, most of the growth hold buffers. That is well above the 50,000 instances of the first estimate; the queue depth is 28, where every bench run passes, while 24 loses the full read-hit rate at T_RDLAT 15 (runs/p4_queue_depth.rst).

### Where the design stands

The design is not signed off. The last complete sign-off is S4, on run B5 (commit 3e2d977, runs/b5_clean_signoff.rst), and every figure of the table that names B5 or S4 comes from it. Open there, each with its figure in signoff/pending: detailed routing, stopped after iteration 4 with 24,224 violations in the corridor between the keep-out and the first register file and in the band north of the keep-out, and the shorts and DRC markers that it leaves; 367 nets that B5's ECO left without wires (lvs, routing, parasitics); setup -0.016 ns and hold at scan inputs; slew at SS; ck_fab port skew; and, since the project's clock check was corrected, clock skew and insertion (`clock_budget`). Closed in S4: the function against the specification (twelve bench runs on the RTL and on the final netlist, the protocol models, mutants, coverage), equivalence, the comparison with the RTL, the crossings, the structure, the floorplan and scan targets, SLVT share, latency, the rate switch, the port buffers and static IR drop. The figures on macros rest on the macro's typical-only timing view and are estimates.

Since S4, each change below has been made and measured as its record says, and none has yet gone through a full sign-off:

| change | commit | evidence |
|---|---|---|
| register files as one group of two stacked facing pairs each side of the keep-out, in place of one row; 76.6% of the core east of the keep-out open at every height of the middle band, against 17.5% | f4ae856 | overflow of the calibrated global-route estimate 467 against 16,476 for the row, at placement (runs/c1_floorplan.rst) |
| a quarter of every layer reserved at global route and in the placement estimate, from the comparison of six reservations with B5's router markers; placement routability-driven as well as timing-driven | 9f45cb0, dc256f0 | runs/c1_floorplan.rst; in B6 the global route ended with no overflow after 23 rounds, but with 19% more wire than B5 and setup -136 ps, hold -111 ps before its repair |
| L3 response payload selected by the slot count | ede5990 | runs/r1_response_ready.rst |
| scan chains stitched band by band: the sorts stood the other way round, so each chain ran up and down the die (490 mm of stitches on B5 against 49 mm replayed in order) | 436751d | runs/e3_hold_slew_fab_skew.rst; with it the split arrangement's placement estimate at 25% has no overflow and 26% router usage, against 467 and 58% (run C2, runs/b6_split_floorplan.rst) |
| the clock check reads back the extracted parasitics and counts latency from the source pin | 9f45cb0, 1c50d90 | B5's figures above; it is seen to fail on B5's final database |
| a 20 ps hold margin on scan inputs by delay cells at the pins, slew repaired with a 25% margin after the tree, and a routed ECO that resizes and inserts cells with only the changed nets routed again | 9f45cb0, 1c50d90 | runs/e3_hold_slew_fab_skew.rst; the ECO's route step has not finished on a routed database |
| the GDS merge no longer shortens paths at zero-extension ends (the 14 shapes missing in S4) | ad3fe5f | runs/v1_views_and_gds.rst |
| hand-off views read back (LEF, Liberty, netlist with SDC), a manifest, timing copies, the pin order table and the layout by unit | ad3fe5f | runs/v1_views_and_gds.rst; the Liberty and SHIFT SDC faults that the checks found in B5's views are fixed |

Run B6, the first `make signoff` of the new arrangement from a clean checkout of 6ed51ae, was stopped in its global route once C2 showed that its placement carried the stitching fault (runs/b6_split_floorplan.rst). Run B7 continues from C2's placement with the flow of 1c50d90: its global route took one round of 25 seconds with no overflow, 759,721 um of wire against B5's 1,286,541 um, and +37.9 ps setup and +9.8 ps hold after its repair; the detailed router's iteration 0 left 31,965 violations against B5's 95,034, and the later iterations, the ECO and sign-off had not run at this commit.

## Using the repository

The tools are the machine's OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in slang front end, Verilator, Icarus Verilog, KLayout and the ASAP7 platform, and `signoff`, the installed sign-off command, which judges every check that this project does not write itself. `make model` also needs rumur (Debian package `rumur`).

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: the bench, mutants and coverage under `signoff`, synthesis, floorplan, power grid, placement with scan stitching, the placed timing in every mode, `signoff run --early` on the placed database and the floorplan check |
| `make bench` | the twelve testbench runs under `signoff` |
| `make model` | the two Murphi protocol models (outside CI) |
| `make synth`, `make floorplan`, `make place` | the flow up to the placed database in build/dcc |
| `make check-floorplan` | holds the placed database to the floorplan and scan targets |
| `make verify` | the bench, mutants and coverage under `signoff` (part of `make ci`) |
| `make gds` | the back end: clock trees, repair, global and detailed route, the timing ECO on the extracted routes (one session a mode, resizing and inserting cells, with only the changed nets routed again), fill and GDS in build/backend (`ROUTE_ITERATIONS=N` stops detailed routing after iteration N, `ECO=0` passes the routed database on without the ECO) |
| `make eco` | the back end up to the timing ECO |
| `make signoff` | every stage to GDS, then `signoff run signoff/dcc.toml`, `tests/run_all --strict` on the signed-off database and `make views` (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make views` | the hand-off views in build/views: GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and the SDC of each mode, with a MANIFEST, the sign-off's worst paths of each mode at SS and FF, and three read-back checks (the LEF against the database, the Liberty against the port budgets, the netlist and SDC in a fresh timing session) |
| `make pin-table`, `make picture` | doc/pin_order.rst from the final database; the layout by unit and the global route's congestion map in build/pictures |
| `tests/run_all` | the project's own checks: rate switch, four-state reset check, scan shift, clock budgets, SLVT share, latency |

The specification is in doc/: interface.rst (ports, protocols, registers), plan.rst (floorplan, clocking and budgets), integration.rst (what the top level provides), design_review.rst (review findings and the runs that cover them) and models.rst (the protocol models). runs/ holds the run table and records.
