# Amami-DCC

Amami-DCC is the compound-access controller for one 128-bit channel of a server processor's stacked-DRAM cache. It takes READ, WRITE and FILL requests for 64-byte lines from the L3 on the fabric clock, keeps each 29-way set's tags in the same 2 KB DRAM row as its data, reads the three tag bursts and the hit way as one compound access, and answers with the line, a miss, a completion or a dirty victim. It drives the PHY over a 1:2 DFI at 850 or 425 MHz and is programmed over an 8-bit register ring. The block is `dcc`, one flat level in ASAP7 with eight `fakeregfile_64x64` two-clock macros (four for write data, four for response data).

![Placed layout](runs/placed.png)

The picture is the placed database of run P5 (south edge DFI, north edge L3, the TSV keep-out west of centre and the macro row east of it).

## Targets and results

| target | limit | measured | run | commit |
|---|---|---|---|---|
| read-hit rate over banks, refresh running | at least 250 per 1000 ck_ctl cycles | 250.0 | bench `workload` | 91da0a1 |
| last tag beat to data column read at the DFI | at most 4 cycles, both rates | 4 at 850 MHz (bench `workload`), 4 on every read at 425 MHz (bench `mixed_lo`) | bench | 91da0a1 |
| placed setup slack at SS, FUNC_HI | at least -5% of the period | ck_ctl +0.090 ns, ck_fab -0.010 ns | P5 | 3dc3f5e |
| placed setup slack at SS, FUNC_LO | at least -5% of the period | ck_ctl +1.041 ns, ck_fab -0.010 ns | P5 | 3dc3f5e |
| starting utilisation, 1.7:1 outline | 54% | 53.8% over the core less the keep-out, core 204.282 x 120.150 um | P5 | 3dc3f5e |
| SLVT share of cells | at most 35% | 7.9% of the placed cells | P5 | 3dc3f5e |
| rate switch, mux from library cells | 50 switches each way, no ck_ctl pulse under 588 ps, traffic matches the model | shortest pulse 588 ps high and low; bench `rate_switch` passes | tests/rate_switch | 4b06499 |
| scan chains | eight chains, every flop but synchronisers | 8 chains of 1,785 or 1,786 flops shift through (2 lockup latches) | P5, tests/scan_shift | 3dc3f5e |
| clock skew per domain | at most 80 ps | ck_ctl 62.3 ps, ck_fab 36.2 ps, ck_ring 3.5 ps, macro clock pins included (placement parasitics) | B1 | f472fba |
| insertion on ck_ctl (PHY pin through the mux) and ck_fab | at most 350 ps | ck_ctl 360.0 ps (missed by 10 ps), ck_fab 236.0 ps (placement parasitics) | B1 | f472fba |
| setup and hold, every mode, SS and FF, one layout | no negative slack | after the clock trees, with placement parasitics: no negative slack in any mode or corner (worst setup +0.001 ns on ck_fab); not yet run on a routed layout | B1 | f472fba |
| static IR drop per rail | at most 2% | not yet run | | |
| SIGNOFF PASS in FUNC_HI, FUNC_LO and SHIFT | | not yet run | | |

Size: the first synthesis at 32 queue entries gave 72,020 cells; at 28 entries synthesis gives 69,565 cells (14,401 flops, 10,409 um2 of cells with scan flops counted at their scan size, 1,873 um2 of macros), and placement 69,359 cells plus 3,488 taps (P5). That is well above the planned 50,000 instances; the queue depth is set to 28, where every bench run passes, while 24 loses the full read-hit rate at T_RDLAT 15; depths 25 to 27 were not tried (runs/p4_queue_depth.rst).

Closed: the function against the specification (twelve bench runs, the protocol models, mutants), the placed timing bound, the floorplan and scan targets. Open: detailed routing, the ck_ctl insertion, IR drop, every sign-off check on a routed layout, and RTL freeze. The design is not signed off, and no layout has been routed yet. The placement-stage estimate, which reserves a quarter of every routing layer, overflows by about 14,800 in the macro band (runs/p4_queue_depth.rst), but the back-end global route of the clock-tree database, which reserves 20% of M2 only, ends with no overflow (run B2); detailed routing has been started and has not finished. The figures on macros rest on the macro's typical-only timing view and are estimates.

## Using the repository

The tools are the machine's OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in slang front end, Verilator, Icarus Verilog, KLayout and the ASAP7 platform, and `signoff`, the installed sign-off command, which judges every check that this project does not write itself. `make model` also needs rumur (Debian package `rumur`).

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: the bench and mutants under `signoff`, synthesis, floorplan, power grid, placement with scan stitching, the placed timing in every mode, `signoff run --early` on the placed database and the floorplan check |
| `make bench` | the twelve testbench runs under `signoff` |
| `make model` | the two Murphi protocol models (outside CI) |
| `make synth`, `make floorplan`, `make place` | the flow up to the placed database in build/dcc |
| `make check-floorplan` | holds the placed database to the floorplan and scan targets |
| `tests/run_all` | the project's own checks: rate switch, four-state reset check, scan shift, clock budgets, SLVT share, latency |

The specification is in doc/: interface.rst (ports, protocols, registers), plan.rst (floorplan, clocking and budgets), integration.rst (what the top level provides), design_review.rst (review findings and the runs that cover them) and models.rst (the protocol models). runs/ holds the run table and records.
