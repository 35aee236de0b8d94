# Amami-DCC

Amami-DCC is the compound-access controller for one 128-bit channel of a server processor's stacked-DRAM cache. It takes READ, WRITE and FILL requests for 64-byte lines from the L3 on the fabric clock, keeps each 29-way set's tags in the same 2 KB DRAM row as its data, reads the three tag bursts and the hit way as one compound access, and answers with the line, a miss, a completion or a dirty victim. It drives the PHY over a 1:2 DFI at 850 or 425 MHz and is programmed over an 8-bit register ring. The block is `dcc`, one flat level in ASAP7 with eight `fakeregfile_64x64` two-clock macros: four for write data west of the TSV keep-out, under the L3 request pins, and four for response data under the L3 response pins.

![Final layout of run B10 by unit](runs/b10_layout.png)

The picture is the final database of run B10, drawn by `scripts/layout_picture.py` (`make picture`): cells coloured by unit, the write buffer's register files (W0 to W3) west of the TSV keep-out, the response buffer's (R0 to R3) under the response pins, DFI along the south edge and the L3 ports along the north (runs/b10_closing_run.rst).

`dcc` is **signed off**. Sign-off S9 gives `SIGNOFF PASS dcc: 27 passed` on the final database of run B10, in FUNC_HI, FUNC_LO and SHIFT at SS, TT and FF, and `tests/run_all --strict` passes all six of the project's own checks on it. Both detailed routes converge on their own, and signoff/pending is empty. Release 1.2 is this database (runs/b10_closing_run.rst). Run B11, one `make signoff` from a clean clone of commit a47b3e9 on a machine whose build folder began empty, repeated every stage's figures and gave the same verdict, `SIGNOFF PASS dcc: 27 passed` (sign-off S10, signoff 1.6d), with runs/signoff.csv written again byte for byte (runs/b11_clean_run.rst). In the clean clones the lock check had no copy of the locked limits to compare and was not applicable; in this checkout it passes (`signoff run signoff/dcc.toml --only lock`). Figures that rest on the register files' typical-only view are estimates.

## RTL freeze

The RTL is frozen at commit d40f8da. The core is fixed at 204.714 um x 120.420 um, 1.70 to 1, in a die of 209.034 um x 124.740 um, with the keep-out at x 43.092 to 84.024 um and y 41.040 to 83.430 um. That outline gave a starting utilisation of 54.0% over the core less the keep-out (12,370 um2 of 22,917 um2, 70,548 cells, run B3). Since commit 3f5ecc0 synthesis keeps registers that hold equal values apart, so that each pairs with its RTL register in sign-off, and gives 70,921 cells (14,505 flops) and 54.1% (12,408 um2) in the same outline (run B4, doc/plan.rst). From here an RTL change needs a reason from a report, a review or a failing test.

| commit | change | reason |
|---|---|---|
| ede5990 | the L3 response payload's source is selected by the slot count, not by `advance && slot_count != 0`, so `l3_rsp_ready` reaches 11 endpoints instead of the select of 311 payload bits | setup -16 ps at SS from `l3_rsp_ready` in S4 (runs/r1_response_ready.rst); bench, mutants (27 of 30, 20 of 20) and coverage unchanged |

With that change synthesis gives 70,882 cells (14,505 flops) and the same 54.1% starting utilisation (run B6).

## Targets and results

Every figure of this table comes from run B10 and its sign-off S8, and run B11 with its sign-off S10 (a clean clone of a47b3e9, runs/b11_clean_run.rst) repeated each of them (B10: `make signoff THREADS=8 BACKEND_THREADS=14 SIGNOFF_ARGS=--record` in a clean clone of commit 85a9a58; runs/b10_closing_run.rst), unless the row names another run. S9 is the sign-off of the same command run again in that folder at commit ede7b11, which removed the two pending rows and changed no stage's inputs, so every stage kept its stamp. Figures on the register files rest on their typical-only timing and power view and are estimates.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| read-hit rate over banks, refresh running | at least 250 per 1000 ck_ctl cycles | 250 | S8 (bench `workload`) | 85a9a58 |
| last tag beat to data column read at the DFI | at most 4 cycles, both rates | 4 at 850 MHz and at 425 MHz (tests/latency) | B10 | 85a9a58 |
| starting utilisation, 1.7:1 outline | 54% | 54.1% over the core less the keep-out (12,408 um2 of 22,917 um2); 55.2% placed with taps | B4; B10 | 3f5ecc0; 85a9a58 |
| cells | at most 100,000 | 70,882 from synthesis (14,505 flops), 89,882 final in 12,144.1 um2 besides 1,872.6 um2 of register files | B10 | 85a9a58 |
| SLVT share of cells | at most 35% | 18.5% of the final cells (16,594 of 89,882, tests/slvt_share), most of them hold and scan-input delay cells | B10 | 85a9a58 |
| rate switch, mux from library cells | 50 switches each way, no ck_ctl pulse under 588 ps, traffic matches the model | passes (tests/rate_switch) | B10 | 85a9a58 |
| scan chains | eight chains, every flop but synchronisers | 8 chains of 1,798 or 1,799 flops (14,388 scan flops), two lockup latches (tests/scan_shift on the final netlist) | B10 | 85a9a58 |
| clock skew per domain, macro clock pins included | at most 80 ps | met: ck_ctl 63.0 ps, ck_fab 48.9 ps, ck_ring 12.2 ps in FUNC_HI; in SHIFT ck_scan_ctl 65.7 ps, ck_scan_fab 50.4 ps, ck_scan_ring 22.5 ps (tests/clock_budget, extracted wires) | B10 | 85a9a58 |
| insertion on ck_ctl (PHY pin through the mux) and ck_fab | at most 350 ps | met: ck_ctl 323.3 ps, ck_fab 229.9 ps in FUNC_HI (tests/clock_budget, extracted wires) | B10 | 85a9a58 |
| port skew at the port registers | within 5% of the period of each clock's mean | passes in every mode (sign-off's clocks check); at SS the farthest ck_ctl port register is 22.7 ps from the mean (bound 58.8 ps) and the farthest ck_fab one 14.3 ps (bound 50 ps) | S8 | 85a9a58 |
| setup and hold, every mode, SS and FF, one layout | no negative slack | met: setup +0.029 ns at SS, hold +0.004 ns at the worst (SHIFT at SS and at FF), +0.006 ns in FUNC_HI at FF | S8 | 85a9a58 |
| slew, capacitance, fanout | the library's and 0.32 ns | met: no pin over a limit at SS, TT or FF; worst slew 0.281 ns at FF, worst load 12.0 fF of 23.0 fF | S8 | 85a9a58 |
| detailed route | no violation, no short | the route stage ends with 0 violations after iteration 6, in 48.7 minutes of routing, and the ECO's route after iteration 5; no short in sign-off | B10, S8 | 85a9a58 |
| DRC and LVS | no class of error beyond a stock block's | pass | S8 | 85a9a58 |
| static IR drop per rail | at most 2% | VDD 1.12% (7.9 mV), VSS 1.22% (8.6 mV) at 92.8 mW in FUNC_HI (estimate, typical-only macro view) | S8 | 85a9a58 |
| four-state reset check | no control output unknown after reset | passes (tests/xcheck) | B10 | 85a9a58 |
| mutants and coverage | signoff's bars | 27 of 30 (one more equivalent) and 20 of 20 in control logic, the three survivors listed in runs/mutants.rst; 100% of counted lines (1,419) and branches (593), six points left out with reasons | S8 | 85a9a58 |
| equivalence, clock domain crossings | every crossing listed and of its scheme | equivalence passes; 15 of 15 crossing entries pass, the reset scheme included | S8 | 85a9a58 |
| SIGNOFF PASS in FUNC_HI, FUNC_LO and SHIFT | | **SIGNOFF PASS**: 27 checks pass, nothing pending | S9 | ede7b11 |
| the same, from one `make signoff` of a clean checkout | | **SIGNOFF PASS**: 27 checks pass, nothing pending; every figure of S8 repeated | B11, S10 | a47b3e9 |

Size: synthesis gives 70,882 cells (14,505 flops) with every register kept; the final database of B10 holds 89,882 cells in 12,144.1 um2 besides the 1,872.6 um2 of register files, 27% more cells than placement, most of the growth hold and scan-input delay cells. That is well above the 50,000 instances of the first estimate; the queue depth is 28, where every bench run passes, while 24 loses the full read-hit rate at T_RDLAT 15 (runs/p4_queue_depth.rst).

### Where the design stands

Closed in S9, on run B10: the function against the specification (twelve bench runs on the RTL and on the final netlist, the protocol models, mutants, coverage), equivalence, the comparison with the RTL, the crossings, the structure, the grid and static IR drop, routing with no short, setup and hold in every mode and corner, slew and capacitance, the port budgets and port skew, placement, DRC, LVS and parasitics. The project's clock check passes with ck_fab skew at 48.9 ps, and no pin is over the slew limit at any corner.

What is left is margin and known limits, not misses:

- Hold is +3.8 ps at the worst, in SHIFT, from the input `dfi_rddata[69]` at SS and +3.9 ps inside the ring node at FF (+6.0 ps in FUNC_HI at FF). A top's flat timing can read hold inside a block a few ps worse than the block alone, so these paths should be timed again at the top.
- Power (92.8 mW) and IR drop rest on the register files' typical-only view and are estimates.
- Three mutants survive, each with its reason in runs/mutants.rst.
- Chains 0, 2, 5 and 6 start 150 to 277 um from their `scan_in` ports, the keep-out is a placement blockage only, and the LEF declares no symmetry (doc/integration.rst).

### Since release 1.1

Each change below went through run B10.

| change | commit | evidence |
|---|---|---|
| the tree stage feeds a register leaf whose latest register comes more than 20 ps after its domain's median from an earlier point of its tree, timing each trial, as it already did for register file clock pins | 85a9a58 | tree stage on B9's placement: ck_fab skew 70.0 to 33.4 ps, insertion 274.3 to 237.0 ps (runs/e9_leaf_feed.rst); routed in B10, ck_fab skew 48.9 ps against E8's 90.0 |
| the ECO repairs slew to 15% under the limit instead of 5%, since its route moves long nets' slew by 5 to 10% | 85a9a58 | 18 slew buffers where 5% inserted 2 on B9's route (runs/e9_leaf_feed.rst); no pin over the slew limit in S8, against 46 at FF in S7 |
| after its route the ECO times every mode at both corners, one session a mode, and lists each pin over its slew or capacitance limit | 85a9a58 | on E8's database it read the 46 pins that S7 found; in B10 it listed none |
| the electrical and clock_budget rows removed from signoff/pending | ede7b11 | S8 found nothing under either row |
| `scripts/port_budget_use.py` prints doc/integration.rst's port budget use from a sign-off folder | a9dce55 | it prints S5's table as the document gave it, and S8's now stands there |

### Release 1.1, changes since 1.0

Each change below went through run B9 or E8.

| change | commit | evidence |
|---|---|---|
| the tree stage feeds a register file clock pin that arrives more than 10 ps after its domain's median from an earlier point of its tree, timing each trial; removes the register root behind the ck_ctl trunk; builds leaves of up to 20 sinks within 40 um on BUFx12f | d66d561 | tree stage on B7's placement: ck_ctl 331.8 ps insertion and 43.3 ps skew, ck_fab 257.8 ps and 57.2 ps, against 353.5/45.4 and 267.3/71.2 (runs/e4_clock_insertion.rst); on B9's placement ck_ctl 331.5/43.2 and ck_fab 274.3/70.0 |
| the test-mode net's slew repaired with the case analysis lifted (after the tree, at global route, in the ECO); ECO hold margin 6 ps | 857f525 | no test-mode pin over the slew limit in S6 and S7 |
| the grid stage keeps the M1 and M2 rails off the register files; the floorplan check counts supply wires and vias over the files | 20bdb3f | on B8's floorplan: 0 rail shapes and vias over the files against 993 (runs/e6_rails_over_files.rst); no short in S6 and S7 |
| the ECO's route step leaves the routed wires standing when no net changed, and otherwise clears every signal wire and routes the block again at the route stage's settings, since this router reroutes every net in its first iteration (ripup mode 3 too) | c9bf842 | runs/e7_eco_route.rst; B9's ECO route converged in 50.5 minutes |
| the ECO routes from the stored global routes instead of a new global route | 36c9f8d | hold in SHIFT -15.1 ps in S6 (B9), +6.2 ps in S7 (E8) (runs/e8_eco_stored_routes.rst) |

## Release notes

### 1.2

Release 1.2 is the annotated tag `v1.2`. Its figures are those of the table above, from run B10 and its sign-offs S8 and S9: `make signoff THREADS=8 BACKEND_THREADS=14 SIGNOFF_ARGS=--record` in a clean clone of commit 85a9a58, run again in the same folder at ede7b11 with every stage's stamp unchanged. The tagged commit differs from 85a9a58 only in what no stage reads: runs/, the README, doc/, signoff/pending and `scripts/port_budget_use.py`.

- Signed off: `dcc`, with SIGNOFF PASS in sign-off S9 (27 checks pass; lock, frozen, antenna, rebuilt, levels, faults and record not applicable in the clone), and `tests/run_all --strict` passes.
- Pending: nothing. signoff/pending is empty.
- Changed since 1.1: late register leaves of the clock trees fed from earlier points, the ECO's slew margin, and the ECO's timing of every mode after its route (table above).
- To rebuild every view: `make signoff THREADS=8 BACKEND_THREADS=14` from a clean checkout. It takes about three hours and ten minutes on 15 cores and 47 GB (each detailed route peaks at 33 GB) and ends with `make views`; `make pin-table` and `make picture` then write doc/pin_order.rst and the pictures.

### 1.1

Release 1.1 is the annotated tag `v1.1`. Its figures were those of this README's table at the tag, from run E8 and sign-off S7: `make signoff` in a clean clone of commit 36c9f8d, on run B9's databases up to the detailed route. B9 built those from a clean clone of 04a2926, whose scripts for those stages equal 36c9f8d's, so their content stamps matched and E8 ran the ECO onward. The tagged commit differs from 36c9f8d only in what gives the same results: runs/, the README, the figures of doc/integration.rst, signoff/pending, and two settings that no stage has read since c9bf842, removed from flow/backend_settings.tcl. doc/pin_order.rst, written again from E8's database, is unchanged.

- Signed off: nothing as a whole. `dcc` is not signed off; 24 of sign-off's checks pass on E8's final database, and routing and slack, which failed only on stale pending rows, pass with them removed.
- Pending, with the reason in signoff/pending: electrical (46 pins over the slew limit at FF and 13 at TT, on two nets) and the project's clock check (ck_fab skew 90.0 ps, ck_scan_fab 87.1 ps).
- Changed since 1.0: the clock trees, the test-mode net's repair, the rails kept off the register files, and an ECO that routes the whole block again from the stored global routes (table of release 1.1's changes above).
- To rebuild every view: `make signoff THREADS=8 BACKEND_THREADS=14` from a clean checkout. That one command was not run at 36c9f8d from the start: B9 and E8 together are its stages. It takes about three and a half hours on 15 cores and 47 GB (each detailed route peaks at 34 GB) and ends with `make views`; `make pin-table` and `make picture` then write doc/pin_order.rst and the pictures.

### 1.0

Release 1.0 is the annotated tag `v1.0`. Its figures were those of this README's table at the tag, from `make signoff` of a clean checkout of commit 087facb (run B8); the tagged commit differs from 087facb only in what no stage reads: runs/, the README, doc/, signoff/pending (which holds S5's three open checks), and `scripts/timing_excerpts.py` with its `make worst-paths` target, which wrote runs/b8_worst_paths.rst, the worst path of each mode and corner.

- Signed off: nothing as a whole. `dcc` is not signed off; 20 of sign-off's checks pass on B8's final database.
- Pending, with the reason in signoff/pending: routing (16 rail shorts at the register files), slack (hold -2.2 ps at one ring input in SHIFT at SS), electrical (27 pins, 20 of them on the test-mode net), and the project's clock check (ck_scan_fab skew 80.3 ps).
- B8's routed ECO stopped with DRT-1231 and was turned off (`ECO=0`), so the final database is the routed one.
- To rebuild every view from the tag: `make signoff ECO=0 THREADS=8 BACKEND_THREADS=14` from a clean checkout (at this tag the routed ECO stops with DRT-1231, so B8's second invocation turned it off). It takes about three hours to sign-off on 15 cores and 47 GB (the detailed route peaks at 34 GB) and ends with `make views`, which writes the views to build/views with a MANIFEST that names the database and commit of each; `make pin-table` and `make picture` then write doc/pin_order.rst and the pictures.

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
| `make gds` | the back end: clock trees, repair, global and detailed route, the timing ECO on the extracted routes (one session a mode, resizing and inserting cells, then the whole block routed again if any net changed, since the router reroutes every net in its first iteration, and every mode timed after it), fill and GDS in build/backend (`ROUTE_ITERATIONS=N` stops detailed routing after iteration N, `ECO=0` passes the routed database on without the ECO) |
| `make eco` | the back end up to the timing ECO |
| `make signoff` | every stage to GDS, then `signoff run signoff/dcc.toml`, `tests/run_all --strict` on the signed-off database and `make views` (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make views` | the hand-off views in build/views: GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and the SDC of each mode, with a MANIFEST, the sign-off's worst paths of each mode at SS and FF, and three read-back checks (the LEF against the database, the Liberty against the port budgets, the netlist and SDC in a fresh timing session) |
| `make pin-table`, `make picture`, `make worst-paths RUN=B10` | doc/pin_order.rst from the final database; the layout by unit and the global route's congestion map in build/pictures; runs/b10_worst_paths.rst, the worst path of each mode, corner and check from the views' copies of sign-off's reports |
| `tests/run_all` | the project's own checks: rate switch, four-state reset check, scan shift, clock budgets, SLVT share, latency |

The specification is in doc/: interface.rst (ports, protocols, registers), plan.rst (floorplan, clocking and budgets), integration.rst (what the top level provides), design_review.rst (review findings and the runs that cover them) and models.rst (the protocol models). runs/ holds the run table and records.
