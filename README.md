# Amami-DCC

Amami-DCC is the compound-access controller for one 128-bit channel of a server processor's stacked-DRAM cache. It takes READ, WRITE and FILL requests for 64-byte lines from the L3 on the fabric clock, keeps each 29-way set's tags in the same 2 KB DRAM row as its data, reads the three tag bursts and the hit way as one compound access, and answers with the line, a miss, a completion or a dirty victim. It drives the PHY over a 1:2 DFI at 850 or 425 MHz and is programmed over an 8-bit register ring. The block is `dcc`, one flat level in ASAP7 with eight `fakeregfile_64x64` two-clock macros: four for write data west of the TSV keep-out, under the L3 request pins, and four for response data under the L3 response pins.

![Final layout of run B8 by unit](runs/b8_layout.png)

The picture is the final database of run B8, the closing run of release 1.0, drawn by `scripts/layout_picture.py` (`make picture`): cells coloured by unit, the write buffer's register files (W0 to W3) west of the TSV keep-out, the response buffer's (R0 to R3) under the response pins, DFI along the south edge and the L3 ports along the north (runs/b8_closing_run.rst).

`dcc` is **not signed off**. Release 1.0 is the best routed database so far, from run B8: the detailed route converges with no violation, and sign-off S5 passes every check but three, each open in signoff/pending with its figure: 16 shorts between the M1 and M2 supply rails and the register files' obstructions (routing), one hold miss of 2.2 ps at a ring input in SHIFT (slack), and 27 pins over the slew limit, 20 of them on the test-mode net (electrical). The project's clock check misses by 0.3 ps of skew in SHIFT. See the release notes below.

## RTL freeze

The RTL is frozen at commit d40f8da. The core is fixed at 204.714 um x 120.420 um, 1.70 to 1, in a die of 209.034 um x 124.740 um, with the keep-out at x 43.092 to 84.024 um and y 41.040 to 83.430 um. That outline gave a starting utilisation of 54.0% over the core less the keep-out (12,370 um2 of 22,917 um2, 70,548 cells, run B3). Since commit 3f5ecc0 synthesis keeps registers that hold equal values apart, so that each pairs with its RTL register in sign-off, and gives 70,921 cells (14,505 flops) and 54.1% (12,408 um2) in the same outline (run B4, doc/plan.rst). From here an RTL change needs a reason from a report, a review or a failing test.

| commit | change | reason |
|---|---|---|
| ede5990 | the L3 response payload's source is selected by the slot count, not by `advance && slot_count != 0`, so `l3_rsp_ready` reaches 11 endpoints instead of the select of 311 payload bits | setup -16 ps at SS from `l3_rsp_ready` in S4 (runs/r1_response_ready.rst); bench, mutants (27 of 30, 20 of 20) and coverage unchanged |

With that change synthesis gives 70,882 cells (14,505 flops) and the same 54.1% starting utilisation (run B6).

## Targets and results

Every figure of this table comes from run B8 (`make signoff` from a clean checkout of commit 087facb, its routed ECO turned off after it stopped, runs/b8_closing_run.rst) and its sign-off S5, unless the row names another run. Figures on the register files rest on their typical-only timing and power view and are estimates.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| read-hit rate over banks, refresh running | at least 250 per 1000 ck_ctl cycles | 250 | S5 (bench `workload`) | 087facb |
| last tag beat to data column read at the DFI | at most 4 cycles, both rates | 4 at 850 MHz and at 425 MHz (tests/latency) | B8 | 087facb |
| starting utilisation, 1.7:1 outline | 54% | 54.1% over the core less the keep-out (12,408 um2 of 22,917 um2); 55.2% placed with taps | B4; B8 | 3f5ecc0; 087facb |
| cells | at most 100,000 | 70,882 from synthesis (14,505 flops), 91,582 final in 12,336.0 um2 besides 1,872.6 um2 of register files | B8 | 087facb |
| SLVT share of cells | at most 35% | 19.7% of the final cells (18,059 of 91,582, tests/slvt_share), most of them hold and scan-input delay cells | B8 | 087facb |
| rate switch, mux from library cells | 50 switches each way, no ck_ctl pulse under 588 ps, traffic matches the model | passes (tests/rate_switch) | B8 | 087facb |
| scan chains | eight chains, every flop but synchronisers | 8 chains of 1,798 or 1,799 flops (14,388 scan flops), two lockup latches (tests/scan_shift on the final netlist) | B8 | 087facb |
| clock skew per domain, macro clock pins included | at most 80 ps | ck_ctl 60.0 ps, ck_fab 75.5 ps, ck_ring 13.5 ps in FUNC_HI; in SHIFT ck_scan_ctl 62.2 ps, ck_scan_ring 23.8 ps and **ck_scan_fab 80.3 ps, not met** (tests/clock_budget, extracted wires) | B8 | 087facb |
| insertion on ck_ctl (PHY pin through the mux) and ck_fab | at most 350 ps | met: ck_ctl 336.6 ps, ck_fab 255.7 ps in FUNC_HI (tests/clock_budget, extracted wires) | B8 | 087facb |
| port skew at the port registers | within 5% of the period of each clock's mean | passes in every mode (sign-off's clocks check) | S5 | 087facb |
| setup and hold, every mode, SS and FF, one layout | no negative slack | setup +0.048 ns at SS; hold passes in every mode and corner but one endpoint, **-0.002 ns in SHIFT at SS** (`ring_in_data[2]` to `u_ring.ring_out_data[2]`) | S5 | 087facb |
| slew, capacitance, fanout | the library's and 0.32 ns | **27 pins over 0.32 ns at SS** (6 at TT, 18 at FF): 20 on or behind the test-mode port buffer's net, worst 0.470 ns at the ck_fab mux's select, and 7 on one logic net of 83 pins by at most 1.8 ps | S5 | 087facb |
| detailed route | no violation, no short | the router ends with 0 violations after 9 iterations in 81 minutes; **16 shorts** in sign-off, M2 supply rails over the register files' obstructions | B8, S5 | 087facb |
| DRC and LVS | no class of error beyond a stock block's | pass | S5 | 087facb |
| static IR drop per rail | at most 2% | VDD 1.12% (7.9 mV at register file g_rbuf[3]), VSS 1.23% (8.6 mV at g_rbuf[0]) at 97.2 mW in FUNC_HI (estimate, typical-only macro view) | S5 | 087facb |
| four-state reset check | no control output unknown after reset | passes (tests/xcheck) | B8 | 087facb |
| mutants and coverage | signoff's bars | 27 of 30 (one more equivalent) and 20 of 20 in control logic, the three survivors listed in runs/mutants.rst; 100% of counted lines and branches, six points left out with reasons | S5 | 087facb |
| equivalence, clock domain crossings | every crossing listed and of its scheme | equivalence passes; 15 of 15 crossing entries pass, the reset scheme included | S5 | 087facb |
| SIGNOFF PASS in FUNC_HI, FUNC_LO and SHIFT | | **not signed off**: 20 checks pass; routing, slack and electrical are open as above; drc, lvs, parasitics and clocks pass but failed on the pending rows of run B5 that the clean checkout still held, which are removed since | S5 | 087facb |

Size: synthesis gives 70,882 cells (14,505 flops) with every register kept; the final database of B8 holds 91,582 cells in 12,336.0 um2 besides the 1,872.6 um2 of register files, 29% more cells than placement, most of the growth hold and scan-input delay cells. That is well above the 50,000 instances of the first estimate; the queue depth is 28, where every bench run passes, while 24 loses the full read-hit rate at T_RDLAT 15 (runs/p4_queue_depth.rst).

### Where the design stands

Closed in S5, on run B8: the function against the specification (twelve bench runs on the RTL and on the final netlist, the protocol models, mutants, coverage), equivalence, the comparison with the RTL, the crossings, the structure, the grid and static IR drop, setup in every mode and corner, hold in every mode and corner but one endpoint, the port budgets and port skew, placement, DRC, LVS and parasitics. The detailed route converges on its own. Open, each with its figure and cause in signoff/pending:

- routing: 16 shorts, one for each supply net and register file: pdngen runs every M1 and M2 rail whole across the core, over the files' M1 to M3 obstructions. The grid stage now ends the rails at each file's halo (runs/e6_rails_over_files.rst), not yet rebuilt through routing and sign-off.
- slack: hold -2.2 ps at SS in SHIFT from `ring_in_data[2]`; the flow's own timing read +2.9 ps there. The routed ECO, which would have mended it, stopped (runs/b8_closing_run.rst), and with the fixes of 857f525 its route step still does not converge (runs/e5_eco_on_b8.rst).
- electrical: `test_mode` is held constant in every mode, so the timer left its port buffer's net untimed and no repair saw its 0.47 ns of slew; 7 more pins on one logic net of 83 pins are over by at most 1.8 ps. From 857f525 the repair after the tree lifts the case analysis and buffers the net.
- the project's clock check: ck_scan_fab skew 80.3 ps in SHIFT against 80 ps.

The picture of the global route's usage is runs/b8_congestion.png; the record of the run, the detailed route's iterations and the calibration on the orderly route are in runs/b8_closing_run.rst.

### Since release 1.0

Each change below was made after B8 and measured as its record says; none has yet gone through a clean `make signoff`.

| change | commit | evidence |
|---|---|---|
| the tree stage feeds a register file clock pin that arrives more than 10 ps after its domain's median from an earlier point of its tree, timing each trial; removes the register root behind the ck_ctl trunk; builds leaves of up to 20 sinks within 40 um on BUFx12f | d66d561 | tree stage on B7's placement: ck_ctl 331.8 ps insertion and 43.3 ps skew, ck_fab 257.8 ps and 57.2 ps, against 353.5/45.4 and 267.3/71.2 (runs/e4_clock_insertion.rst) |
| the test-mode net's slew repaired with the case analysis lifted (after the tree, at global route, in the ECO); ECO hold margin 6 ps; the ECO's route clears the nets around a pin without access and routes again | 857f525 | the tree repair buffers the test-mode net (E4 tree, FUNC_HI session); on B8's routed database the ECO's repair buffers it too and its route gets past DRT-1231 on `u_sched.entry_tag[188]`, but stops on another pin in iteration 2 and does not converge (runs/e5_eco_on_b8.rst) |
| the grid stage keeps the M1 and M2 rails off the register files; the floorplan check counts supply wires and vias over the files | 20bdb3f | on B8's floorplan: 0 rail shapes and vias over the files against 993 (runs/e6_rails_over_files.rst) |
| the ECO's route step leaves the routed wires standing when no net changed, and otherwise clears every signal wire and routes the block again at the route stage's settings, since this router reroutes every net in its first iteration (ripup mode 3 too) | c9bf842 | the unchanged path wrote B8's routed database back in 2.4 minutes; the rerouting path is not yet run (runs/e7_eco_route.rst) |

## Release notes

### 1.0

Release 1.0 is the annotated tag `v1.0`. Its figures are those of the table above, from `make signoff` of a clean checkout of commit 087facb (run B8); the tagged commit differs from 087facb only in what no stage reads: runs/, the README, doc/, signoff/pending (which holds S5's three open checks), and `scripts/timing_excerpts.py` with its `make worst-paths` target, which wrote runs/b8_worst_paths.rst, the worst path of each mode and corner.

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
