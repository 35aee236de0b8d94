# Amami-DCC

Amami-DCC is the compound-access controller for one 128-bit channel of a server processor's stacked-DRAM cache. It takes READ, WRITE and FILL requests for 64-byte lines from the L3 on the fabric clock, keeps each 29-way set's tags in the same 2 KB DRAM row as its data, reads the three tag bursts and the hit way as one compound access, and answers with the line, a miss, a completion or a dirty victim. It drives the PHY over a 1:2 DFI at 850 or 425 MHz and is programmed over an 8-bit register ring. The block is `dcc`, one flat level in ASAP7 with eight `fakeregfile_64x64` two-clock macros (four for write data, four for response data).

![Routed layout](runs/routed.png)

The picture is the routed database of run B3 (south edge DFI, north edge L3, the TSV keep-out west of centre and the macro row east of it; the vertical wiring on top is M7).

## RTL freeze

The RTL is frozen at commit d40f8da. The core is fixed at 204.714 um x 120.420 um, 1.70 to 1, in a die of 209.034 um x 124.740 um, with the keep-out at x 43.092 to 84.024 um and y 41.040 to 83.430 um. That outline gave a starting utilisation of 54.0% over the core less the keep-out (12,370 um2 of 22,917 um2, 70,548 cells, run B3). Since commit 3f5ecc0 synthesis keeps registers that hold equal values apart, so that each pairs with its RTL register in sign-off, and gives 70,921 cells (14,505 flops) and 54.1% (12,408 um2) in the same outline (run B4, doc/plan.rst). From here an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

| target | limit | measured | run | commit |
|---|---|---|---|---|
| read-hit rate over banks, refresh running | at least 250 per 1000 ck_ctl cycles | 250.0 | bench `workload` | d40f8da |
| last tag beat to data column read at the DFI | at most 4 cycles, both rates | 4 at 850 MHz, 4 on every read at 425 MHz (tests/latency) | bench `workload`, `mixed_lo` | d40f8da |
| starting utilisation, 1.7:1 outline | 54% | 54.0% over the core less the keep-out | B3 | d40f8da |
| SLVT share of cells | at most 35% | 12.1% of the final cells (9,772 of 80,966, tests/slvt_share) | B3 | 5821580 |
| rate switch, mux from library cells | 50 switches each way, no ck_ctl pulse under 588 ps, traffic matches the model | passes (tests/rate_switch) | B3 | 5821580 |
| scan chains | eight chains, every flop but synchronisers | 8 chains of 1,786 flops shift through on the final netlist (tests/scan_shift) | B3 | 5821580 |
| clock skew per domain | at most 80 ps | ck_ctl 64.8 ps, ck_fab 25.8 ps, ck_ring 7.8 ps in FUNC_HI, macro clock pins included (tests/clock_budget, final database) | B3 | 5821580 |
| insertion on ck_ctl (PHY pin through the mux) and ck_fab | at most 350 ps | ck_ctl 287.2 ps, ck_fab 154.1 ps in FUNC_HI (tests/clock_budget, final database) | B3 | 5821580 |
| setup and hold, every mode, SS and FF, one layout | no negative slack | FUNC_HI setup at SS -0.071 ns on ck_ctl (24 endpoints), ck_fab +0.007 ns; SHIFT hold -0.012 ns at SS and -0.032 ns at FF (163 endpoints); FUNC_LO met | S2 on B3 | 5821580 |
| static IR drop per rail | at most 2% | VDD 7.26%, VSS 10.59% at 98.6 mW in FUNC_HI (estimate, typical-only macro view) | S2 on B3 | 5821580 |
| four-state reset check | no control output unknown after reset | passes (tests/xcheck) | B3 | 5821580 |
| mutants and coverage | signoff's bars | 27 of 30 and 20 of 20 in control logic; 100% of counted lines and branches, four unreachable points excluded with reasons | `make verify` | e66d68c |
| clock domain crossings | every crossing listed and of its scheme | 15 of 15 entries pass, the reset scheme included | B3 | 5821580 |
| SIGNOFF PASS in FUNC_HI, FUNC_LO and SHIFT | | not signed off: 20 checks pass, 8 fail (rtl, routing, ir, drc, lvs, slack, clocks, electrical), each in signoff/pending (runs/s2_first_signoff.rst) | S2 on B3 | 5821580 |

Size: synthesis of the frozen RTL gives 70,548 cells (14,405 flops); the final database holds 80,966 cells in 11,703 um2 besides the 1,873 um2 of macros, 15.1% more cells than placement, most of them hold buffers. That is well above the planned 50,000 instances; the queue depth is 28, where every bench run passes, while 24 loses the full read-hit rate at T_RDLAT 15 (runs/p4_queue_depth.rst).

Closed: the function against the specification (twelve bench runs on the RTL and on the final netlist, the protocol models, mutants, coverage), equivalence of the final netlist with the synthesised one, the crossings, the floorplan and scan targets, skew, insertion, SLVT share, latency and the rate switch. Open, each with its figure in signoff/pending: detailed routing, which was stopped after two iterations with 28,445 violations so that every later stage and sign-off could run, and the shorts and DRC markers that it leaves; setup in FUNC_HI and hold in SHIFT; slew and the missing port buffers on the PHY clocks and five scan ports, which also leave the PHY clocks with no tree before the mux's registers; static IR drop, which needs a stronger grid; and the RTL comparison, which cannot pair the registers that synthesis names otherwise. The design is not signed off. The figures on macros rest on the macro's typical-only timing view and are estimates.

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
