# Amami-DCC

Amami-DCC is the compound-access controller for one 128-bit channel of a server processor's stacked-DRAM cache. It takes READ, WRITE and FILL requests for 64-byte lines from the L3 on the fabric clock, keeps each 29-way set's tags in the same 2 KB DRAM row as its data, reads the three tag bursts and the hit way as one compound access, and answers with the line, a miss, a completion or a dirty victim. It drives the PHY over a 1:2 DFI at 850 or 425 MHz and is programmed over an 8-bit register ring. The block is `dcc`, one flat level in ASAP7 with eight `fakeregfile_64x64` two-clock macros: four for write data west of the TSV keep-out, under the L3 request pins, and four for response data under the L3 response pins.

![Final layout of run E8 by unit](runs/e8_layout.png)

The picture is the final database of run E8, drawn by `scripts/layout_picture.py` (`make picture`): cells coloured by unit, the write buffer's register files (W0 to W3) west of the TSV keep-out, the response buffer's (R0 to R3) under the response pins, DFI along the south edge and the L3 ports along the north (runs/e8_eco_stored_routes.rst).

`dcc` is **not signed off**. Release 1.1 is the best routed database so far, from run E8 (run B9's route with the ECO of commit 36c9f8d): the route and the ECO's route converge with no violation, and sign-off S7 passes every check but one, electrical, open in signoff/pending with its figure: 46 pins over the 0.32 ns slew limit at FF and 13 at TT, on two long nets. Setup and hold are met in every mode and corner. The project's clock check misses ck_fab skew by 10 ps. See the release notes below.

## RTL freeze

The RTL is frozen at commit d40f8da. The core is fixed at 204.714 um x 120.420 um, 1.70 to 1, in a die of 209.034 um x 124.740 um, with the keep-out at x 43.092 to 84.024 um and y 41.040 to 83.430 um. That outline gave a starting utilisation of 54.0% over the core less the keep-out (12,370 um2 of 22,917 um2, 70,548 cells, run B3). Since commit 3f5ecc0 synthesis keeps registers that hold equal values apart, so that each pairs with its RTL register in sign-off, and gives 70,921 cells (14,505 flops) and 54.1% (12,408 um2) in the same outline (run B4, doc/plan.rst). From here an RTL change needs a reason from a report, a review or a failing test.

| commit | change | reason |
|---|---|---|
| ede5990 | the L3 response payload's source is selected by the slot count, not by `advance && slot_count != 0`, so `l3_rsp_ready` reaches 11 endpoints instead of the select of 311 payload bits | setup -16 ps at SS from `l3_rsp_ready` in S4 (runs/r1_response_ready.rst); bench, mutants (27 of 30, 20 of 20) and coverage unchanged |

With that change synthesis gives 70,882 cells (14,505 flops) and the same 54.1% starting utilisation (run B6).

## Targets and results

Every figure of this table comes from run E8 and its sign-off S7 (`make signoff` in a clean clone of commit 36c9f8d, on run B9's stages up to the detailed route, which B9 built from a clean clone of 04a2926 with the same back-end scripts for those stages; runs/b9_closing_run.rst, runs/e8_eco_stored_routes.rst), unless the row names another run. Figures on the register files rest on their typical-only timing and power view and are estimates.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| read-hit rate over banks, refresh running | at least 250 per 1000 ck_ctl cycles | 250 | S7 (bench `workload`) | 36c9f8d |
| last tag beat to data column read at the DFI | at most 4 cycles, both rates | 4 at 850 MHz and at 425 MHz (tests/latency) | E8 | 36c9f8d |
| starting utilisation, 1.7:1 outline | 54% | 54.1% over the core less the keep-out (12,408 um2 of 22,917 um2); 55.2% placed with taps | B4; B9 | 3f5ecc0; 04a2926 |
| cells | at most 100,000 | 70,882 from synthesis (14,505 flops), 89,921 final in 12,143.6 um2 besides 1,872.6 um2 of register files | B9; E8 | 04a2926; 36c9f8d |
| SLVT share of cells | at most 35% | 18.4% of the final cells (16,562 of 89,921, tests/slvt_share), most of them hold and scan-input delay cells | E8 | 36c9f8d |
| rate switch, mux from library cells | 50 switches each way, no ck_ctl pulse under 588 ps, traffic matches the model | passes (tests/rate_switch) | E8 | 36c9f8d |
| scan chains | eight chains, every flop but synchronisers | 8 chains of 1,798 or 1,799 flops (14,388 scan flops), two lockup latches (tests/scan_shift on the final netlist) | E8 | 36c9f8d |
| clock skew per domain, macro clock pins included | at most 80 ps | ck_ctl 64.3 ps, ck_ring 12.2 ps and **ck_fab 90.0 ps, not met** in FUNC_HI; in SHIFT ck_scan_ctl 65.0 ps, ck_scan_ring 22.5 ps and **ck_scan_fab 87.1 ps, not met** (tests/clock_budget, extracted wires) | E8 | 36c9f8d |
| insertion on ck_ctl (PHY pin through the mux) and ck_fab | at most 350 ps | met: ck_ctl 326.2 ps, ck_fab 267.4 ps in FUNC_HI (tests/clock_budget, extracted wires) | E8 | 36c9f8d |
| port skew at the port registers | within 5% of the period of each clock's mean | passes in every mode (sign-off's clocks check) | S7 | 36c9f8d |
| setup and hold, every mode, SS and FF, one layout | no negative slack | met: setup +0.034 ns at SS, hold +0.005 ns at the worst (SHIFT at FF), +0.006 ns in FUNC_HI at FF | S7 | 36c9f8d |
| slew, capacitance, fanout | the library's and 0.32 ns | **46 pins over 0.32 ns at FF**, worst 0.339 ns, and 13 at TT by at most 1.8 ps, none at SS, on two nets of 88 and 71 pins | S7 | 36c9f8d |
| detailed route | no violation, no short | the route stage ends with 0 violations after 5 iterations in 49 minutes (B9), the ECO's route after 9 iterations in 51 minutes; no short in sign-off | B9; E8, S7 | 04a2926; 36c9f8d |
| DRC and LVS | no class of error beyond a stock block's | pass | S7 | 36c9f8d |
| static IR drop per rail | at most 2% | VDD 1.12% (7.9 mV), VSS 1.22% (8.6 mV) at 92.7 mW in FUNC_HI (estimate, typical-only macro view) | S7 | 36c9f8d |
| four-state reset check | no control output unknown after reset | passes (tests/xcheck) | E8 | 36c9f8d |
| mutants and coverage | signoff's bars | 27 of 30 (one more equivalent) and 20 of 20 in control logic, the three survivors listed in runs/mutants.rst; 100% of counted lines and branches, six points left out with reasons | S7 | 36c9f8d |
| equivalence, clock domain crossings | every crossing listed and of its scheme | equivalence passes; 15 of 15 crossing entries pass, the reset scheme included | S7 | 36c9f8d |
| SIGNOFF PASS in FUNC_HI, FUNC_LO and SHIFT | | **not signed off**: 24 checks pass; electrical is open as above; routing and slack pass but failed on S6's pending rows that the clone still held, which are removed since | S7 | 36c9f8d |

Size: synthesis gives 70,882 cells (14,505 flops) with every register kept; the final database of E8 holds 89,921 cells in 12,143.6 um2 besides the 1,872.6 um2 of register files, 27% more cells than placement, most of the growth hold and scan-input delay cells. That is well above the 50,000 instances of the first estimate; the queue depth is 28, where every bench run passes, while 24 loses the full read-hit rate at T_RDLAT 15 (runs/p4_queue_depth.rst).

### Where the design stands

Closed in S7, on run E8: the function against the specification (twelve bench runs on the RTL and on the final netlist, the protocol models, mutants, coverage), equivalence, the comparison with the RTL, the crossings, the structure, the grid and static IR drop, routing with no short, setup and hold in every mode and corner, the port budgets and port skew, placement, DRC, LVS and parasitics. Both detailed routes converge on their own. Open, each with its figure and cause in signoff/pending:

- electrical: 46 pins over the slew limit at FF, worst 0.339 ns, and 13 at TT, on two long nets (`net28427`, 88 pins, and `net6434`, 71 pins). The ECO repairs slew to 5% under the limit on the routed database, and then routes the whole block again, which moves these nets by about as much (in B9's sign-off S6 the same nets had 5 pins over at FF).
- the project's clock check: ck_fab skew 90.0 ps in FUNC_HI and FUNC_LO and ck_scan_fab 87.1 ps in SHIFT, the latest sink `u_resp.release_toggle[13]`, which the tree stage already placed last (ck_fab 70.0 ps there).

Run B9 closed the two other classes that S5 left open. The rails no longer cross the register files, and the route converges four iterations earlier. Hold in SHIFT broke in B9's sign-off S6 (-15.1 ps) because the ECO's route step began with a new global route, which moved the scan clock's feed to the fab mux; E8 routes from the stored global routes, and hold passes (runs/b9_closing_run.rst, runs/e8_eco_stored_routes.rst).

### Since release 1.0

Each change below went through run B9 or E8.

| change | commit | evidence |
|---|---|---|
| the tree stage feeds a register file clock pin that arrives more than 10 ps after its domain's median from an earlier point of its tree, timing each trial; removes the register root behind the ck_ctl trunk; builds leaves of up to 20 sinks within 40 um on BUFx12f | d66d561 | tree stage on B7's placement: ck_ctl 331.8 ps insertion and 43.3 ps skew, ck_fab 257.8 ps and 57.2 ps, against 353.5/45.4 and 267.3/71.2 (runs/e4_clock_insertion.rst); on B9's placement ck_ctl 331.5/43.2 and ck_fab 274.3/70.0 |
| the test-mode net's slew repaired with the case analysis lifted (after the tree, at global route, in the ECO); ECO hold margin 6 ps | 857f525 | no test-mode pin over the slew limit in S6 and S7 |
| the grid stage keeps the M1 and M2 rails off the register files; the floorplan check counts supply wires and vias over the files | 20bdb3f | on B8's floorplan: 0 rail shapes and vias over the files against 993 (runs/e6_rails_over_files.rst); no short in S6 and S7 |
| the ECO's route step leaves the routed wires standing when no net changed, and otherwise clears every signal wire and routes the block again at the route stage's settings, since this router reroutes every net in its first iteration (ripup mode 3 too) | c9bf842 | runs/e7_eco_route.rst; B9's ECO route converged in 50.5 minutes |
| the ECO routes from the stored global routes instead of a new global route | 36c9f8d | hold in SHIFT -15.1 ps in S6 (B9), +6.2 ps in S7 (E8) (runs/e8_eco_stored_routes.rst) |

## Release notes

### 1.1

Release 1.1 is the annotated tag `v1.1`. Its figures are those of the table above, from run E8 and sign-off S7: `make signoff` in a clean clone of commit 36c9f8d, on run B9's databases up to the detailed route. B9 built those from a clean clone of 04a2926, whose scripts for those stages equal 36c9f8d's, so their content stamps matched and E8 ran the ECO onward. The tagged commit differs from 36c9f8d only in what gives the same results: runs/, the README, the figures of doc/integration.rst, signoff/pending, and two settings that no stage has read since c9bf842, removed from flow/backend_settings.tcl. doc/pin_order.rst, written again from E8's database, is unchanged.

- Signed off: nothing as a whole. `dcc` is not signed off; 24 of sign-off's checks pass on E8's final database, and routing and slack, which failed only on stale pending rows, pass with them removed.
- Pending, with the reason in signoff/pending: electrical (46 pins over the slew limit at FF and 13 at TT, on two nets) and the project's clock check (ck_fab skew 90.0 ps, ck_scan_fab 87.1 ps).
- Changed since 1.0: the clock trees, the test-mode net's repair, the rails kept off the register files, and an ECO that routes the whole block again from the stored global routes (table above).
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
| `make gds` | the back end: clock trees, repair, global and detailed route, the timing ECO on the extracted routes (one session a mode, resizing and inserting cells, then the whole block routed again if any net changed, since the router reroutes every net in its first iteration), fill and GDS in build/backend (`ROUTE_ITERATIONS=N` stops detailed routing after iteration N, `ECO=0` passes the routed database on without the ECO) |
| `make eco` | the back end up to the timing ECO |
| `make signoff` | every stage to GDS, then `signoff run signoff/dcc.toml`, `tests/run_all --strict` on the signed-off database and `make views` (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make views` | the hand-off views in build/views: GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and the SDC of each mode, with a MANIFEST, the sign-off's worst paths of each mode at SS and FF, and three read-back checks (the LEF against the database, the Liberty against the port budgets, the netlist and SDC in a fresh timing session) |
| `make pin-table`, `make picture`, `make worst-paths RUN=B8` | doc/pin_order.rst from the final database; the layout by unit and the global route's congestion map in build/pictures; runs/b8_worst_paths.rst, the worst path of each mode, corner and check from the views' copies of sign-off's reports |
| `tests/run_all` | the project's own checks: rate switch, four-state reset check, scan shift, clock budgets, SLVT share, latency |

The specification is in doc/: interface.rst (ports, protocols, registers), plan.rst (floorplan, clocking and budgets), integration.rst (what the top level provides), design_review.rst (review findings and the runs that cover them) and models.rst (the protocol models). runs/ holds the run table and records.
