# Amami-DCC

Amami-DCC is the compound-access controller for one 128-bit channel of a server processor's stacked-DRAM cache. It takes READ, WRITE and FILL requests for 64-byte lines from the L3 on the fabric clock, keeps each 29-way set's tags in the same 2 KB DRAM row as its data, reads the three tag bursts and the hit way as one compound access, and answers with the line, a miss, a completion or a dirty victim. It drives the PHY over a 1:2 DFI at 850 or 425 MHz and is programmed over an 8-bit register ring. The block is `dcc`, one flat level in ASAP7 with eight `fakeregfile_64x64` two-clock macros (four for write data, four for response data).

![Routed layout](runs/routed.png)

The picture is the routed database of run B4, whose detailed route was stopped after its first iteration (south edge DFI, north edge L3, the TSV keep-out west of centre and the macro row east of it; the vertical wiring on top is M7).

## RTL freeze

The RTL is frozen at commit d40f8da. The core is fixed at 204.714 um x 120.420 um, 1.70 to 1, in a die of 209.034 um x 124.740 um, with the keep-out at x 43.092 to 84.024 um and y 41.040 to 83.430 um. That outline gave a starting utilisation of 54.0% over the core less the keep-out (12,370 um2 of 22,917 um2, 70,548 cells, run B3). Since commit 3f5ecc0 synthesis keeps registers that hold equal values apart, so that each pairs with its RTL register in sign-off, and gives 70,921 cells (14,505 flops) and 54.1% (12,408 um2) in the same outline (run B4, doc/plan.rst). From here an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

| target | limit | measured | run | commit |
|---|---|---|---|---|
| read-hit rate over banks, refresh running | at least 250 per 1000 ck_ctl cycles | 250.0 | bench `workload` | d40f8da |
| last tag beat to data column read at the DFI | at most 4 cycles, both rates | 4 at 850 MHz, 4 on every read at 425 MHz (tests/latency) | bench `workload`, `mixed_lo` | d40f8da |
| starting utilisation, 1.7:1 outline | 54% | 54.1% over the core less the keep-out (12,408 um2 of 22,917 um2) | B4 | 3f5ecc0 |
| SLVT share of cells | at most 35% | 11.5% of the final cells (9,358 of 81,400, tests/slvt_share) | B4 | 9cca0af |
| rate switch, mux from library cells | 50 switches each way, no ck_ctl pulse under 588 ps, traffic matches the model | passes (tests/rate_switch) | B4 | 9cca0af |
| scan chains | eight chains, every flop but synchronisers | 8 chains of 1,798 or 1,799 flops shift through on the final netlist (tests/scan_shift), which also flags the eight stale scan_in nets of B4 (fixed in 872015a, not rebuilt) | B4 | 9cca0af |
| clock skew per domain | at most 80 ps | ck_ctl 45.6 ps, ck_fab 44.0 ps, ck_ring 7.9 ps in FUNC_HI, macro clock pins included (tests/clock_budget, final database) | B4 | 9cca0af |
| insertion on ck_ctl (PHY pin through the mux) and ck_fab | at most 350 ps | ck_ctl 290.8 ps, ck_fab 182.6 ps in FUNC_HI (tests/clock_budget, final database) | B4 | 9cca0af |
| setup and hold, every mode, SS and FF, one layout | no negative slack | FUNC_HI setup at SS -0.078 ns (339 endpoints, TNS -8.459 ns) and one output -0.010 ns; hold at FF -0.007 ns on 6 scan inputs (7 in SHIFT); on a route stopped after one iteration, with no ECO | S3 on B4 | 9cca0af |
| static IR drop per rail | at most 2% | VDD 5.42%, VSS 6.68% at 99.0 mW in FUNC_HI, worst in the channels between register files (estimate, typical-only macro view) | S3 on B4 | 9cca0af |
| four-state reset check | no control output unknown after reset | passes (tests/xcheck) | B4 | 9cca0af |
| mutants and coverage | signoff's bars | 27 of 30 and 20 of 20 in control logic; 100% of counted lines and branches, four unreachable points excluded with reasons | `make verify` | e66d68c |
| clock domain crossings | every crossing listed and of its scheme | 15 of 15 entries pass, the reset scheme included | S3 on B4 | 9cca0af |
| SIGNOFF PASS in FUNC_HI, FUNC_LO and SHIFT | | not signed off: 18 checks pass; rtl passes but failed on its stale pending row, structure fails on the stale scan_in nets, and routing, ir, drc, lvs, slack, clocks (ck_fab port skew 51.5 ps against 50 ps on one register) and electrical are open in signoff/pending (runs/b4_grid_and_ports.rst) | S3 on B4 | 9cca0af |

Size: synthesis of the frozen RTL gives 70,921 cells (14,505 flops) with every register kept; the final database of B4 holds 81,400 cells in 11,806 um2 besides the 1,873 um2 of macros, 14.7% more cells than placement, most of them hold buffers. That is well above the planned 50,000 instances; the queue depth is 28, where every bench run passes, while 24 loses the full read-hit rate at T_RDLAT 15 (runs/p4_queue_depth.rst).

Closed: the function against the specification (twelve bench runs on the RTL and on the final netlist, the protocol models, mutants, coverage), equivalence of the final netlist with the synthesised one, the comparison with the RTL (every register pairs since synthesis keeps registers apart), the crossings, the floorplan and scan targets, skew, insertion, SLVT share, latency, the rate switch, and the port buffers on the PHY clocks and scan ports. Open, each with its figure in signoff/pending: detailed routing, which was stopped after its first iteration in run B4 so that sign-off could run within the session, and the shorts and DRC markers that it leaves; setup in FUNC_HI and a few hold misses at scan inputs, with the timing ECO not yet run on a routed database in full; slew on the unfinished route; static IR drop, which the register files' own grid brought from 7.26% and 10.59% to 5.42% and 6.68% and which now sits in the channels between the files; and the stale scan_in nets of B4, fixed in the flow but not rebuilt. The design is not signed off. The figures on macros rest on the macro's typical-only timing view and are estimates.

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
| `make gds` | the back end: clock trees, repair, global and detailed route, the timing ECO on the extracted routes, fill and GDS in build/backend (`ROUTE_ITERATIONS=N` stops detailed routing after iteration N, `ECO=0` passes the routed database on without the ECO) |
| `make eco` | the back end up to the timing ECO |
| `make signoff` | every stage to GDS, then `signoff run signoff/dcc.toml`, `tests/run_all --strict` on the signed-off database and `make views` (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make views` | the hand-off views in build/views: GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and the SDC of each mode |
| `tests/run_all` | the project's own checks: rate switch, four-state reset check, scan shift, clock budgets, SLVT share, latency |

The specification is in doc/: interface.rst (ports, protocols, registers), plan.rst (floorplan, clocking and budgets), integration.rst (what the top level provides), design_review.rst (review findings and the runs that cover them) and models.rst (the protocol models). runs/ holds the run table and records.
