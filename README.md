# Amami-DCC

Amami-DCC is the compound-access controller for one 128-bit channel of a server processor's stacked-DRAM cache. It takes READ, WRITE and FILL requests for 64-byte lines from the L3 on the fabric clock, keeps each 29-way set's tags in the same 2 KB DRAM row as its data, reads the three tag bursts and the hit way as one compound access, and answers with the line, a miss, a completion or a dirty victim. It drives the PHY over a 1:2 DFI at 850 or 425 MHz and is programmed over an 8-bit register ring. The block is `dcc`, one flat level in ASAP7 with eight `fakeregfile_64x64` two-clock macros (four for write data, four for response data).

![Routed layout](runs/routed.png)

The picture is the final database of run B5, whose detailed route was stopped after iteration 4 (south edge DFI, north edge L3, the TSV keep-out west of centre and the macro row east of it; the vertical wiring on top is M7).

## RTL freeze

The RTL is frozen at commit d40f8da. The core is fixed at 204.714 um x 120.420 um, 1.70 to 1, in a die of 209.034 um x 124.740 um, with the keep-out at x 43.092 to 84.024 um and y 41.040 to 83.430 um. That outline gave a starting utilisation of 54.0% over the core less the keep-out (12,370 um2 of 22,917 um2, 70,548 cells, run B3). Since commit 3f5ecc0 synthesis keeps registers that hold equal values apart, so that each pairs with its RTL register in sign-off, and gives 70,921 cells (14,505 flops) and 54.1% (12,408 um2) in the same outline (run B4, doc/plan.rst). From here an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

| target | limit | measured | run | commit |
|---|---|---|---|---|
| read-hit rate over banks, refresh running | at least 250 per 1000 ck_ctl cycles | 250.0 | bench `workload` | d40f8da |
| last tag beat to data column read at the DFI | at most 4 cycles, both rates | 4 at 850 MHz, 4 on every read at 425 MHz (tests/latency) | bench `workload`, `mixed_lo` | d40f8da |
| starting utilisation, 1.7:1 outline | 54% | 54.1% over the core less the keep-out (12,408 um2 of 22,917 um2) | B4 | 3f5ecc0 |
| SLVT share of cells | at most 35% | 11.7% of the final cells (9,550 of 81,730, tests/slvt_share) | B5 | 3e2d977 |
| rate switch, mux from library cells | 50 switches each way, no ck_ctl pulse under 588 ps, traffic matches the model | passes (tests/rate_switch) | B5 | 3e2d977 |
| scan chains | eight chains, every flop but synchronisers | 8 chains of 1,798 or 1,799 flops (14,388 scan flops) shift through on the final netlist (tests/scan_shift) | B5 | 3e2d977 |
| clock skew per domain | at most 80 ps | ck_ctl 45.6 ps, ck_fab 44.0 ps, ck_ring 7.9 ps in FUNC_HI, macro clock pins included (tests/clock_budget, final database) | B5 | 3e2d977 |
| insertion on ck_ctl (PHY pin through the mux) and ck_fab | at most 350 ps | ck_ctl 290.8 ps, ck_fab 182.6 ps in FUNC_HI (tests/clock_budget, final database) | B5 | 3e2d977 |
| setup and hold, every mode, SS and FF, one layout | no negative slack | setup at SS -0.016 ns on 52 endpoints (0.327 ns in all) in FUNC_HI and FUNC_LO, after the ECO's 149 Vt swaps; hold at FF -0.019 ns on 11 endpoints in FUNC_HI and 102 in SHIFT, at scan inputs; 367 nets had no parasitics (the ECO fault below), on a route stopped after iteration 4 | S4 on B5 | 3e2d977 |
| static IR drop per rail | at most 2% | met: VDD 1.47% (10.3 mV at register file g_rbuf[1]), VSS 1.67% (11.7 mV at g_rbuf[0]) at 98.9 mW in FUNC_HI (estimate, typical-only macro view) | S4 on B5 | 3e2d977 |
| four-state reset check | no control output unknown after reset | passes (tests/xcheck) | B5 | 3e2d977 |
| mutants and coverage | signoff's bars | 27 of 30 and 20 of 20 in control logic; 100% of counted lines and branches, four unreachable points excluded with reasons | `make verify` | e66d68c |
| clock domain crossings | every crossing listed and of its scheme | 15 of 15 entries pass, the reset scheme included | S4 on B5 | 3e2d977 |
| SIGNOFF PASS in FUNC_HI, FUNC_LO and SHIFT | | not signed off: 18 checks pass; structure and ir pass but failed on their pending rows, which are removed since; parasitics fails on the 367 nets that the ECO left without wires (fixed in dbe773c, not rebuilt); routing, drc, lvs, slack, clocks (ck_fab port skew 93.4 ps against 50 ps on 18 of 673 port registers) and electrical are open in signoff/pending (runs/b5_clean_signoff.rst) | S4 on B5 | 3e2d977 |

Size: synthesis of the frozen RTL gives 70,921 cells (14,505 flops) with every register kept; the final database of B5 holds 81,730 cells in 11,842.5 um2 besides the 1,873 um2 of macros, 15.1% more cells than placement, most of them hold buffers. That is well above the planned 50,000 instances; the queue depth is 28, where every bench run passes, while 24 loses the full read-hit rate at T_RDLAT 15 (runs/p4_queue_depth.rst).

Run B5 is the first `make signoff` from a clean checkout in one invocation (commit 3e2d977, `THREADS=12 BACKEND_THREADS=14 ROUTE_ITERATIONS=4`, about 5 hours 45 minutes on 15 cores, runs/b5_clean_signoff.rst). Closed: the function against the specification (twelve bench runs on the RTL and on the final netlist, the protocol models, mutants, coverage), equivalence of the final netlist with the synthesised one, the comparison with the RTL (every register pairs since synthesis keeps registers apart), the crossings, the structure, the floorplan and scan targets, skew, insertion, SLVT share, latency, the rate switch, the port buffers on the PHY clocks and scan ports, and static IR drop, which the supply stripes in the register files' pin channels brought under 2% (S4). Open, each with its figure in signoff/pending: detailed routing, which was stopped after iteration 4 with 24,224 router violations, 93% of them in the corridor between the keep-out and the first register file and in the band north of the keep-out, and the shorts and DRC markers that it leaves; 367 nets that the timing ECO left without wires in B5 (open in lvs, routing and parasitics; the ECO is fixed in commit dbe773c and has not run through sign-off since); setup -0.016 ns on 52 endpoints and hold at scan inputs; slew at SS; and ck_fab port skew. The design is not signed off. The figures on macros rest on the macro's typical-only timing view and are estimates.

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
| `make gds` | the back end: clock trees, repair, global and detailed route, the timing ECO on the extracted routes (Vt swaps only, so no wire moves), fill and GDS in build/backend (`ROUTE_ITERATIONS=N` stops detailed routing after iteration N, `ECO=0` passes the routed database on without the ECO) |
| `make eco` | the back end up to the timing ECO |
| `make signoff` | every stage to GDS, then `signoff run signoff/dcc.toml`, `tests/run_all --strict` on the signed-off database and `make views` (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make views` | the hand-off views in build/views: GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and the SDC of each mode |
| `tests/run_all` | the project's own checks: rate switch, four-state reset check, scan shift, clock budgets, SLVT share, latency |

The specification is in doc/: interface.rst (ports, protocols, registers), plan.rst (floorplan, clocking and budgets), integration.rst (what the top level provides), design_review.rst (review findings and the runs that cover them) and models.rst (the protocol models). runs/ holds the run table and records.
