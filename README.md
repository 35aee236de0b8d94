# Amami-DCC

Amami-DCC is the compound-access controller for one 128-bit channel of a server processor's stacked-DRAM cache. It takes READ, WRITE and FILL requests for 64-byte lines from the L3 on the fabric clock, keeps each 29-way set's tags in the same 2 KB DRAM row as its data, reads the three tag bursts and the hit way as one compound access, and answers with the line, a miss, a completion or a dirty victim. It drives the PHY over a 1:2 DFI at 850 or 425 MHz and is programmed over an 8-bit register ring. The block is `dcc`, one flat level in ASAP7 with eight `fakeregfile_64x64` two-clock macros: four for write data west of the TSV keep-out, under the L3 request pins, and four for response data under the L3 response pins.

![Final layout of run B17 by unit](runs/b16_layout.png)

The picture is release 1.6's final database, from run B17, drawn by `scripts/layout_picture.py` (`make picture`): cells coloured by unit, the write buffer's register files (W0 to W3) west of the TSV keep-out, the response buffer's (R0 to R3) under the response pins, DFI along the south edge and the L3 ports along the north. B17 repeated run B16's final database cell for cell, and its picture is byte for byte the one that B16's database gave, kept as runs/b16_layout.png (runs/b17_clean_signoff.rst).

Release 1.7 changes the refresh rules (table "Release 1.7, changes since 1.6") and is **not signed off**. Run B20, one `make signoff THREADS=8 BACKEND_THREADS=12 SIGNOFF_ARGS=--record` in a clean clone of its commit 75b0389 on an empty build folder, wrote the GDS after 3 hours 8 minutes with no routing violation, and its sign-off S19 had passed 24 of its items when the session's landing time came, with no item failed; the rest of S19, `tests/run_all --strict` and `make views` had not ended (runs/b20_clean_signoff.rst). Each bank counts the ticks since its own REF and the banks are refreshed oldest first, a due bank's waiting access holds back other banks' ACTs only in a rate switch's drain, and the drain refreshes every bank once after its last access. The refresh window then holds and requests are served at the allowed settings that the specification now gives, T_XS among them, except where long accesses outlast what is left of a bank's window, a known miss (release notes "1.7"). Release 1.6 below is the last release signed off.

Release 1.6 is **signed off**: `SIGNOFF PASS dcc: 28 passed` in sign-off S18 (signoff 1.6d, nothing pending), and `tests/run_all --strict` passes 6 of 6. Both ran in run B17, one `make signoff THREADS=8 BACKEND_THREADS=12 SIGNOFF_ARGS=--record` in a clean clone of commit fc66ecf on an empty build folder, which wrote the GDS after 3 hours 32 minutes and ended with `make views` (runs/b17_clean_signoff.rst). Release 1.6 mends the refresh window, which release 1.5 missed at settings that the specification allows: a due bank now takes its REF once its row is closed, even with an access granted to it, and takes no ACT until that REF (commits 4ef5239 and 18e383f, runs/m2_measurements.rst). Run B16, the same command at commit 521804e, whose stages equal fc66ecf's, reached the same final database, but the session ended during its sign-off (runs/b16_refresh_mend.rst).

Release 1.5 was signed off by sign-off S16 on run B15's final database at commit dd65c86 (runs/b15_eco_guard.rst). B15 was not one clean invocation: it restarted at the timing ECO on run B14's routed database in B14's clone.

Release 1.4 was an ECO on release 1.3's database and was never signed off. Its patches, scripts and sign-off files are in eco/release_1_4/, outside the build and CI, and run at commit 21b648c.

## RTL freeze

The RTL is frozen at commit d40f8da. The core is fixed at 204.714 um x 120.420 um, 1.70 to 1, in a die of 209.034 um x 124.740 um, with the keep-out at x 43.092 to 84.024 um and y 41.040 to 83.430 um. That outline gave a starting utilisation of 54.0% over the core less the keep-out (12,370 um2 of 22,917 um2, 70,548 cells, run B3). Since commit 3f5ecc0 synthesis keeps registers that hold equal values apart, so that each pairs with its RTL register in sign-off, and gives 70,921 cells (14,505 flops) and 54.1% (12,408 um2) in the same outline (run B4, doc/plan.rst). From here an RTL change needs a reason from a report, a review or a failing test.

| commit | change | reason |
|---|---|---|
| ede5990 | the L3 response payload's source is selected by the slot count, not by `advance && slot_count != 0`, so `l3_rsp_ready` reaches 11 endpoints instead of the select of 311 payload bits | setup -16 ps at SS from `l3_rsp_ready` in S4 (runs/r1_response_ready.rst); bench, mutants (27 of 30, 20 of 20) and coverage unchanged |

With that change synthesis gives 70,882 cells (14,505 flops) and the same 54.1% starting utilisation (run B6).

Release 1.5 changes the RTL to fold in release 1.4's window and to mend five rules of the specification that releases 1.3 and 1.4 broke, each shown by a failing bench test (runs/b14_repairs.rst): commits cda9b13, 62a1729, 780aa17, 4650fe6, 18014c6, 4408a42, 62dc9d8 and f5d6275. With them synthesis gives 72,423 cells in the same outline (run B14).

## Targets and results

### Release 1.7

Release 1.7 has no complete sign-off. The rows below come from run V2 (`make verify THREADS=6` in a clean clone of commit b3f80a9), run M4 (`scripts/measure_rates.sh` on the same commit, runs/m4_measurements.rst) and run B20, the clean `make signoff` of commit 75b0389, whose sign-off S19 had not ended (runs/b20_clean_signoff.rst). Commits after b3f80a9 change the specification and the testbench and, in 5b8f850, one assignment of the drain; run V3 passes the bench at 626516a with two more tests.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| read-hit rate over banks, refresh running | at least 250 per 1000 ck_ctl cycles | 250; with T_FAW 20, 190.2 at 850 MHz and 186.6 at 425 MHz | V2 (bench `workload`, `rdlat`) | b3f80a9 |
| refresh window, every bank | 2 x 16 x T_REFI x 1.176 ns | kept in every bench run; in M4's 104 runs, at most 519.8 ns of 602.1 ns at T_REFI 16 and 1,044.3 ns of 1,204.2 ns at 425 MHz, both with the largest timing registers; missed at 425 MHz with T_REFI 16, T_RFC 127 and T_RDLAT 31 (release notes "1.7") | V2, M4 | b3f80a9 |
| requests served at every allowed setting | every request answered | every bench run ends with every request answered, at T_REFI / r equal to T_RRD, to T_FAW / 4 and to (T_RFC + 1) / 16 among them | V2, V3 | b3f80a9, 626516a |
| cells | at most 100,000 | 73,744 from synthesis, 73,459 placed in 11,193.6 um2 (57.0%), 77,117 in the final database in 11,643.6 um2 | B20 | 75b0389 |
| setup and hold, every mode, SS and FF | no negative slack | met in S19's slack item (54 of 54): setup +0.0887 ns at SS in FUNC_HI and FUNC_LO, +1.070 ns in SHIFT; hold +0.0071 ns at the worst (FF, FUNC_HI and FUNC_LO) | B20, S19 | 75b0389 |
| detailed route | no violation | 0 after iteration 7 (60.8 minutes), and 0 after the ECO's route, iteration 8 (66.4 minutes); global route with no overflow | B20 | 75b0389 |
| coverage, mutants | signoff's bars | 1,527 of 1,527 lines and 641 of 641 branches; mutants 27 of 30 (two more equivalent) and 20 of 20, survivors 9, 16 and 20 | V2 | b3f80a9 |
| SIGNOFF PASS in FUNC_HI, FUNC_LO and SHIFT | | not ended: 24 of its items passed in S19 when the session's landing time came | B20, S19 | 75b0389 |

### Release 1.6

Every figure of this table comes from run B17 and its sign-off S18, one `make signoff THREADS=8 BACKEND_THREADS=12 SIGNOFF_ARGS=--record` in a clean clone of commit fc66ecf (runs/b17_clean_signoff.rst), unless the row names another run. Figures on the register files rest on their typical-only view and are estimates.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| read-hit rate over banks, refresh running | at least 250 per 1000 ck_ctl cycles | 250; with T_FAW 20, 183.2 at 850 MHz and 182.6 at 425 MHz | S18 (bench `workload`, `rdlat`) | fc66ecf |
| refresh window, every bank | 2 x 16 x T_REFI x 1.176 ns | kept in every bench run; the three held tests at 6,000 requests: 929.0 ns of 1,204.2 ns at 425 MHz, 488.0 ns and 443.4 ns of 602.1 ns at 850 MHz | S18 (bench), M2 | fc66ecf, 521804e |
| last tag beat to data column read at the DFI | at most 4 cycles, both rates | 4 at 850 MHz (3,263 reads) and at 425 MHz (220 reads) (tests/latency) | B17 | fc66ecf |
| cells | at most 100,000 | 71,917 from synthesis, 71,705 placed in 10,763.7 um2, 75,299 final in 11,328.1 um2 | B17 | fc66ecf |
| SLVT share of cells | at most 35% | 9.89% (7,447 of 75,299, tests/slvt_share) | B17 | fc66ecf |
| rate switch, mux from library cells | 50 switches each way, no ck_ctl pulse under 588 ps, traffic matches the model | passes (tests/rate_switch) | B17 | fc66ecf |
| scan chains | eight chains, every flop but synchronisers | 8 chains of 1,819 or 1,820 flops, 14,554 scan flops, two lockup latches, shifted through their reported lengths (tests/scan_shift on the final netlist) | B17 | fc66ecf |
| clock skew per domain | at most 80 ps | met: ck_ctl 76.6 ps, ck_fab 54.2 ps, ck_ring 15.7 ps in FUNC_HI; ck_scan_ctl 64.3 ps, ck_scan_fab 58.9 ps, ck_scan_ring 24.9 ps in SHIFT (tests/clock_budget) | B17 | fc66ecf |
| insertion on ck_ctl and ck_fab | at most 350 ps | met: ck_ctl 330.4 ps, ck_fab 231.6 ps in FUNC_HI (tests/clock_budget) | B17 | fc66ecf |
| setup and hold, every mode, SS and FF | no negative slack | met: setup +0.0438 ns at SS in FUNC_HI and FUNC_LO, +1.012 ns in SHIFT; hold +0.0070 ns at the worst (FF, every mode) | S18 | fc66ecf |
| detailed route | no violation | 0 after iteration 5 (67.8 minutes), and 0 after the ECO's route, iteration 7 (80.8 minutes); 589,842 um of wire; global route with no overflow | B17 | fc66ecf |
| static IR drop per rail | at most 2% | VDD 1.12% (7.9 mV), VSS 1.22% (8.6 mV) at 92.6 mW (estimate, typical-only macro view) | S18 | fc66ecf |
| DRC, LVS, equivalence, crossings, structure, grid, placement, bench, gate simulation, RTL comparison, parasitics, electrical, corners, coverage, mutants, power, routing, clocks, SDC, exceptions, goals, faults | signoff's bars | pass; coverage 100% of lines and branches; mutants 27 of 30 (one more equivalent) and 20 of 20, survivors 9, 16 and 20 (runs/mutants.rst); 4 of 4 faults caught, the old REF rule among them | S18 | fc66ecf |
| hand-off views read back | LEF, Liberty, netlist and SDC checks | pass: LEF with 0 misses, both Liberty corners within every port budget, every SDC object found and every endpoint timed in each mode (`make views`) | B17 | fc66ecf |
| SIGNOFF PASS in FUNC_HI, FUNC_LO and SHIFT, from one `make signoff` of a clean checkout | | **SIGNOFF PASS**: 28 checks pass, nothing pending | B17, S18 | fc66ecf |

### Release 1.5

Every figure of this table comes from run B15 (runs/b15_eco_guard.rst), whose stages up to detailed route are run B14's, `make signoff THREADS=8 BACKEND_THREADS=14 SIGNOFF_ARGS=--record` in a clean clone of commit 27be9f7, and whose timing ECO, fill and GDS ran at commit cab6fdd. Sign-off S16 and the project's own checks ran on its final database at commit dd65c86, and the views at a15936e; neither changes a stage script, constraint or RTL. Figures on the register files rest on their typical-only view and are estimates.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| read-hit rate over banks, refresh running | at least 250 per 1000 ck_ctl cycles | 250; with T_FAW 20, 184.8 at 850 MHz and 183.4 at 425 MHz | S16 (bench `workload`, `rdlat`) | dd65c86 |
| last tag beat to data column read at the DFI | at most 4 cycles, both rates | 4 at 850 MHz and at 425 MHz (tests/latency) | B15 | dd65c86 |
| cells | at most 100,000 | 72,415 from synthesis (14,703 registers), 72,013 placed in 10,792.7 um2, 75,691 final in 11,365.7 um2 | B14, B15 | 27be9f7, cab6fdd |
| SLVT share of cells | at most 35% | 8.99% (6,802 of 75,691, tests/slvt_share) | B15 | dd65c86 |
| rate switch, mux from library cells | 50 switches each way, no ck_ctl pulse under 588 ps, traffic matches the model | passes (tests/rate_switch) | B15 | dd65c86 |
| scan chains | eight chains, every flop but synchronisers | 8 chains, 14,586 scan flops, shifted through their reported lengths (tests/scan_shift on the final netlist) | B15 | dd65c86 |
| clock skew per domain | at most 80 ps | met: ck_ctl 70.8 ps, ck_fab 61.0 ps, ck_ring 15.0 ps in FUNC_HI; ck_scan_ctl 70.0 ps, ck_scan_fab 65.4 ps, ck_scan_ring 24.0 ps in SHIFT (tests/clock_budget) | B15 | dd65c86 |
| insertion on ck_ctl and ck_fab | at most 350 ps | met: ck_ctl 323.0 ps, ck_fab 236.5 ps in FUNC_HI (tests/clock_budget) | B15 | dd65c86 |
| setup and hold, every mode, SS and FF | no negative slack | met: setup +0.020 ns at SS in FUNC_HI and FUNC_LO, +0.933 ns in SHIFT; hold +0.0048 ns at the worst (SHIFT at FF), +0.0054 ns in FUNC_HI at FF | S16 | dd65c86 |
| detailed route | no violation | 0 after iteration 4 (58.1 minutes), and 0 after the ECO's route, iteration 7 (55.4 minutes); 588,625 um of wire; global route with no overflow | B14, B15 | 27be9f7, cab6fdd |
| static IR drop per rail | at most 2% | 1.22% (8.6 mV) at 92.9 mW (estimate, typical-only macro view) | S16 | dd65c86 |
| DRC, LVS, equivalence, crossings, structure, grid, placement, bench, gate simulation, RTL comparison, parasitics, electrical, corners, coverage, mutants, power, routing, clocks, SDC, exceptions, goals, faults | signoff's bars | pass; coverage 100% of lines and branches; mutants 27 of 30 and 20 of 20, survivors 9, 16 and 20 (runs/mutants.rst) | S16 | dd65c86 |
| hand-off views read back | LEF, Liberty, netlist and SDC checks | pass: LEF with 0 misses, both Liberty corners within every port budget, every SDC object found and every endpoint timed in each mode (`make views`) | views | a15936e |
| SIGNOFF PASS in FUNC_HI, FUNC_LO and SHIFT | | **SIGNOFF PASS**: 28 checks pass, nothing pending | S16 | dd65c86 |

### Release 1.3

Every figure of this table comes from run B13 and its sign-off S11, `make signoff THREADS=8 BACKEND_THREADS=14 SIGNOFF_ARGS=--record` in a clean clone of commit 7650ccd (runs/b13_area_recovery.rst), unless the row names another run. Figures on the register files rest on their typical-only timing and power view and are estimates.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| read-hit rate over banks, refresh running | at least 250 per 1000 ck_ctl cycles | 250 | S11 (bench `workload`) | 7650ccd |
| last tag beat to data column read at the DFI | at most 4 cycles, both rates | 4 at 850 MHz and at 425 MHz (tests/latency) | B13 | 7650ccd |
| starting utilisation, 1.7:1 outline | 54% | 54.1% over the core less the keep-out (12,408 um2 of 22,917 um2); 55.2% placed with taps | B4; B10, whose placement B13 repeats | 3f5ecc0; 85a9a58 |
| cells | at most 100,000 | 70,882 from synthesis (14,505 flops), 74,577 final in 11,232.0 um2 besides 1,872.6 um2 of register files | B13 | 7650ccd |
| SLVT share of cells | at most 35% | 8.9% of the final cells (6,643 of 74,577, tests/slvt_share), most of them clock tree and logic; no delay cell is SLVT | B13 | 7650ccd |
| rate switch, mux from library cells | 50 switches each way, no ck_ctl pulse under 588 ps, traffic matches the model | passes (tests/rate_switch) | B13 | 7650ccd |
| scan chains | eight chains, every flop but synchronisers | 8 chains of 1,798 or 1,799 flops (14,388 scan flops), two lockup latches, each chain ordered along its clock tree (tests/scan_shift on the final netlist) | B13 | 7650ccd |
| clock skew per domain, macro clock pins included | at most 80 ps | met: ck_ctl 64.8 ps, ck_fab 47.5 ps, ck_ring 10.9 ps in FUNC_HI; in SHIFT ck_scan_ctl 64.3 ps, ck_scan_fab 49.8 ps, ck_scan_ring 21.3 ps (tests/clock_budget, extracted wires) | B13 | 7650ccd |
| insertion on ck_ctl (PHY pin through the mux) and ck_fab | at most 350 ps | met: ck_ctl 321.7 ps, ck_fab 229.3 ps in FUNC_HI (tests/clock_budget, extracted wires) | B13 | 7650ccd |
| port skew at the port registers | within 5% of the period of each clock's mean | passes in every mode (sign-off's clocks check); at SS the farthest ck_ctl port register is 22.4 ps from the mean (bound 58.8 ps) and the farthest ck_fab one 14.6 ps (bound 50 ps) | S11 | 7650ccd |
| setup and hold, every mode, SS and FF, one layout | no negative slack | met: setup +0.037 ns at SS, hold +0.0044 ns at the worst (SHIFT at FF), +0.0066 ns in FUNC_HI at FF | S11 | 7650ccd |
| slew, capacitance, fanout | the library's and 0.32 ns | met: no pin over a limit at SS, TT or FF; worst slew 0.298 ns at FF, worst load 11.8 fF of 23.0 fF | S11 | 7650ccd |
| detailed route | no violation, no short | the route stage ends with 0 violations after iteration 5, in 49.8 minutes, and the ECO's route after iteration 5; 592,470 um of wire; no short in sign-off | B13, S11 | 7650ccd |
| DRC and LVS | no class of error beyond a stock block's | pass | S11 | 7650ccd |
| static IR drop per rail | at most 2% | VDD 1.12% (7.9 mV), VSS 1.22% (8.6 mV) at 92.2 mW in FUNC_HI (estimate, typical-only macro view) | S11 | 7650ccd |
| four-state reset check | no control output unknown after reset | passes (tests/xcheck) | B13 | 7650ccd |
| mutants and coverage | signoff's bars | 27 of 30 (one more equivalent) and 20 of 20 in control logic, the three survivors listed in runs/mutants.rst; 100% of counted lines (1,419) and branches (593), six points left out with reasons | S11 | 7650ccd |
| equivalence, clock domain crossings | every crossing listed and of its scheme | equivalence passes; 15 of 15 crossing entries pass, the reset scheme included | S11 | 7650ccd |
| SIGNOFF PASS in FUNC_HI, FUNC_LO and SHIFT, from one `make signoff` of a clean checkout | | **SIGNOFF PASS**: 27 checks pass, nothing pending | B13, S11 | 7650ccd |

Size: synthesis gives 70,882 cells (14,505 flops) with every register kept; the final database of B13 holds 74,577 cells in 11,232.0 um2 besides the 1,872.6 um2 of register files, 5% more cells than placement (release 1.2: 89,882 cells, 27% more). That is well above the 50,000 instances of the first estimate; the queue depth is 28, where every bench run passes, while 24 loses the full read-hit rate at T_RDLAT 15 (runs/p4_queue_depth.rst).

### Where release 1.3 stands

Closed in S11, on run B13: the function against the specification (twelve bench runs on the RTL and on the final netlist, the protocol models, mutants, coverage), equivalence, the comparison with the RTL, the crossings, the structure, the grid and static IR drop, routing with no short, setup and hold in every mode and corner, slew and capacitance, the port budgets and port skew, placement, DRC, LVS and parasitics. The project's clock check passes (ck_ctl skew 64.8 ps, ck_fab 47.5 ps, ck_ctl insertion 321.7 ps), and no pin is over the slew limit at any corner.

What is left is margin and known limits, not misses:

- Hold is +4.4 ps at the worst, in SHIFT at FF, from `u_resp.u_desc_fifo.read_gray[1]` to its synchroniser's first stage (+6.6 ps in FUNC_HI at FF). A top's flat timing can read hold inside a block a few ps worse than the block alone, so these paths should be timed again at the top.
- Power (92.2 mW) and IR drop rest on the register files' typical-only view and are estimates.
- Three mutants survive, each with its reason in runs/mutants.rst.
- Each chain starts at its own flop nearest its `scan_in` port, but a chain keeps the flops that placement gave it, so chain 6 still starts 136.5 um from its port and chain 5 ends 177.8 um from its `scan_out` (build/backend/reports/scan_order.txt). The keep-out is a placement blockage only, and the LEF declares no symmetry (doc/integration.rst).

### Release 1.7, changes since 1.6

None of these changes has been through a complete sign-off run. Run B20 laid out commit 75b0389 to the GDS, and its sign-off S19 had not ended when the session landed (runs/b20_clean_signoff.rst). Run B19 laid out commit 6a3caf5 as a trial (runs/b19_refresh_trial.rst).

| change | commit | evidence |
|---|---|---|
| each bank counts the ticks since its own REF: ready at 16, due from the later of 16 and 4 ticks after T_RFC ended, late 4 ticks after that; a ready or due bank's REF takes only a place that no ACT wants, a late bank's REF goes first, with a request that looks at the next cycle's T_RRD, T_XS and bank timers; REFs go in the order of the last REFs, from a 16 x 16 matrix | 48ce072 | `refresh_clear_edge`, `refresh_edge_hi` and `refresh_edge_lo`, in which release 1.6 activated no access, pass in the bench list, with `refresh_limit_all` and `refresh_limit_all_switch` at every limit's edge at once (run V2) |
| outside a rate switch's drain a due bank's waiting access no longer holds back other banks' ACTs | 6a3caf5 | `refresh_limit_rrd`, `refresh_limit_faw`, `refresh_limit_rrd_switch` and `refresh_limit_faw_switch` (T_REFI / r equal to T_RRD or T_FAW / 4) activated no access or stopped serving with the hold (run V1, runs/m3_measurements.rst) and pass in the bench list (run V2) |
| the drain refreshes every bank once after its last access, oldest first, and a bank swept once takes no second REF before SRE | 6a3caf5, 5b8f850 | `refresh_drain` missed a bank's window in a drain with REFs made while a long access ran (run V1); with the sweep but a second REF, `refresh_drain` and `refresh_drain_edge` never reached SRE at their first 425 MHz drain; both pass in the bench list (run V2) |
| the specification gives the new rules, the allowed settings with T_XS (the sixteen REFs after SRX must fit in the window) and marks other settings as not allowed in the register table; a REF never follows another command in the next cycle | 48ce072 to 63f6c64 | doc/interface.rst, Refresh |
| the testbench checks the new rules: ages from ticks and REFs, the spare REF's place, the due bank's ACT, the late REF's precedence and bound, the order, the drain's sweep and its ACT hold, the window up to SRE; twenty-two new refresh tests | 1bd5f95, cbb3f71 to a9aa01a, 6da80ad to 626516a | each check was seen to fail once on a planted wrong expectation (commit messages); signoff's faults check passes 7 of 7 at 626516a, each planted fault failing the bench (run V3) |
| the floorplan check holds the outline to 54% of the freeze's cell and macro area and reports today's starting utilisation beside it, 56.3% with the refresh registers | 257d66c | B19's placed database passes it and fails with a wrong freeze area |
| the cycle model has ready, due and late stages, no ACT hold for a due bank's access, and a fault for every property, the two liveness properties at a reduced size | 5b152d3, 4a04549 to 7025947 | `make model`: five runs pass within 300 s, seventeen planted faults fail (doc/models.rst) |

### Release 1.6, changes since 1.5

Each change below went through run B17 and its sign-off S18 (runs/b17_clean_signoff.rst), and before it through run B16 (runs/b16_refresh_mend.rst).

| change | commit | evidence |
|---|---|---|
| a due bank's REF goes once its row is closed and its ACT spacing has passed, whether or not an access is granted to it; an access granted inside T_RFC no longer holds the REF while it waits for its ACT | 4ef5239 | at 425 MHz, T_REFI 32, T_RFC 200, T_RRD 8 and T_RDLAT 31 the longest gap is 929.0 ns against the 1,204.2 ns window; at 850 MHz, T_REFI 16, 488.0 ns and 443.4 ns against 602.1 ns (`refresh_held_lo`, `refresh_held_hi`, `refresh_held_rdlat9`, 6,000 requests) |
| a due bank takes no ACT until its REF, outside a rate switch's drain, so its REF waits only for a row opened before it fell due | 18e383f | `make bench` passes, 19 of 19 items; with the old rule planted (`tests/faults/ref_waits_for_grant.patch`, a sign-off fault) the three held tests fail within 5 us |
| the bench runs the three held tests in its twelve runs at 1,500 requests | 8974828, d4b9cf2 | runs/m2_measurements.rst |
| the specification gives the mended rule, the delay from falling due to REF with run M2's figures in place of "no bound holds for every traffic", settings that leave each bank an ACT place, the throughput floors that every draw kept, when an access ends, and the header bound with the headers ahead of it | 521804e | run M2 (runs/m2_measurements.rst) |
| the cycle model takes the mended REF rule, with its faults as patches that `bash model/run.sh faults` plants | 4ed4b28 | `make model`: five runs pass; eight planted faults fail, the old REF rule among them (doc/models.rst) |

### Since release 1.3

Each change below went through run B14 (runs/b14_repairs.rst) and, from cab6fdd, run B15 with its sign-off S16 (runs/b15_eco_guard.rst). Each repair has a bench test that fails on commit cda9b13, where the window is folded into `rtl/` before the repairs, and passes after it.

| change | commit | evidence |
|---|---|---|
| release 1.4's four-activate window (T_FAW at 0x13) folded into `rtl/` and `tb/`, and laid out from its RTL; the ECO's files moved to eco/release_1_4 | cda9b13 | the twelve bench runs and the three window faults pass on the folded RTL |
| a ready due bank's REF goes before any ACT at every T_FAW, so T_RRD above 3 no longer starves it | 62a1729 | `refresh_rrd` failed with bank 13 6,436.2 ns without a REF against 6,435.1 ns |
| a due bank's access takes the ACT and the tag-read start ahead of banks that are not due, banks that fell due before the latest one first | 62a1729, 780aa17, 4650fe6 | `refresh_faw` and `refresh_faw_spread` failed on the REF order and bound |
| an access that writes tags takes its tag context with its ACT and is not activated before one is free | 62a1729 | `refresh_slow` failed with bank 6 1,131.3 ns without a REF against 1,129.0 ns at 425 MHz and T_REFI 30 |
| every waiting write counts from its access's last tag burst, and the hold on new starts drains every started access | 18014c6 | `write_wait` failed with a first tag read 13 cycles after a write had waited 64 |
| the controller loads the register file as it stands when `rst_ctl_n` is released | 4408a42 | `ring_powerup` failed with 149 cycles from SRX to the first ACT against a T_XS of 192 |
| one more stage in the response line release and the request staging, so a fabric reset that its synchroniser catches one edge late still masks a hidden beat | 62dc9d8, f5d6275 | `reset_fab_late` failed with a kept EVICT lost and a refused WRITE run in DRAM |
| the bench's checks follow the repaired rules: REF order among idle due banks, the REF bound at T_FAW 0, the due banks' precedence at the pins, the write wait in every run, a kept EVICT sent twice | c048d17, 2657f2d, cb7ab3c | each check failed on a planted fault or the earlier RTL (runs/b14_repairs.rst) |
| `scripts/measure_rates.sh` measures the read-hit rate, the window's rates, the refresh delay and the reset times | 860402e | run M1 (runs/m1_measurements.rst) |
| the timing ECO's SHIFT and FUNC_LO sessions repair hold off the nets that a functional session found under 150 ps of setup slack, with a delay cell at the pin of an endpoint that only those nets reach; FUNC_LO repairs setup too | cab6fdd | B14's ECO put a 116 ps hold cell on `l3_req_valid`'s net and read -39.9 ps at SS after its route; B15 reads +19.6 ps, S16 +20.3 ps |
| the cycle model has the due banks' precedence, the REF's precedence at T_FAW 0, the tag context taken at the ACT and the write wait from the last tag burst | 9e1c3ac | `make model`: five runs pass, five planted faults fail (doc/models.rst) |

### Release 1.3, changes since 1.2

Each change below went through run B13 (runs/b13_area_recovery.rst).

| change | commit | evidence |
|---|---|---|
| once the clock trees are built, each scan chain keeps its flops, length and lockup latches but is ordered again leaf by leaf along its tree, the leaves in 5 ps bands of falling arrival and nearest next within a band, from the flop nearest `scan_in` to the one nearest `scan_out` | 98e410d | stitches that change leaf 9,393 to 1,250, stitch length 42.1 to 40.0 mm, farthest first flop from its `scan_in` 136.5 um (B10: 277 um); no scan input on its launcher's leaf under 13.6 ps of hold in SHIFT after the tree |
| hold delay cells are RVT `HB1xp67` to `HB4xp67`, the SLVT twin only where the RVT cell's slow delay exceeds the pin's setup slack; scan inputs take the general 10 ps hold margin instead of 20 ps | 9cc2cb3 | after the tree 2,052 hold cells and no scan-input cell, against 7,492 hold buffers and 9,411 SLVT scan-input cells (run E11, repeated by B13); from global route to the extracted route a scan input lost 0.1 ps on the mean and at most 11.9 ps in B13, and the ECO found none under its 6 ps margin |
| each ECO repair session reads the routed SPEF without the nets that an earlier session changed, and estimates those nets from the placement | 193efc2 | no STA-1651 in B13's ECO log, against 1,001 in the SHIFT session alone before the change on B12's route |
| `scripts/hold_classes.tcl`, `scripts/hold_shift.py` and `scripts/cell_classes.tcl` list hold slack by endpoint class, compare two timings of one netlist, and count cells and area by class | c58bf9f, 7650ccd, 695444b | the tables of runs/b13_area_recovery.rst |

### Release 1.2, changes since 1.1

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

### 1.7, not signed off

Release 1.7 is release 1.6 with refresh by age (table "Release 1.7, changes since 1.6" above). It is not signed off. Run B20 laid out its final RTL, commit 75b0389, to the GDS with no routing violation, and its sign-off S19 had passed 24 of its items and failed none when the session landed (runs/b20_clean_signoff.rst).

- Run on the RTL: the sign-off bench (twelve runs, 19 of 19 items), coverage and mutants at commit b3f80a9 (run V2), and the bench at 626516a (run V3, 19 of 19). `make model` passes five of five at 75b0389, beside run B20.
- Known misses:
  - Long accesses can make a bank miss the refresh window at settings that the allowed settings admit: at 425 MHz with T_REFI 16, T_RFC 127 and T_RDLAT 31 (`refresh_window_long_lo`: "bank 1 not refreshed in the 256 cycles from cycle 1902"), and at 850 MHz with T_REFI 8 and T_RRD 1 with 48 open requests (`refresh_limit_rrd1_busy`: "bank 11 not refreshed in the 256 cycles from cycle 1287"). Both stay in the testbench outside the bench list, and the bench runs `refresh_limit_rrd1` with 4 open requests. Run M5 found the first miss at T_REFI 16 to 18 in three seeds of three and at 20 in one, and the second with 16 or more open requests (runs/m5_reset_sweep.rst). A bank's ACTs stop when it becomes due, 4 ticks after T_RFC ends, and the access whose row is open then must end within the 12 to 16 x T_REFI / r - 2 cycles left of the window. Traces show two causes. A due bank's writes wait behind the reads that other banks' accesses have booked and behind their write jobs, and after SRX the sixteen banks end T_RFC together and all take ACTs, more compound accesses than the column bus can end inside the window at T_RDLAT 31. The first calls for a due bank's column commands to go first, the second for the block to admit no ACT whose access cannot end in its bank's window. The specification states the need but gives no register limit for it.
  - The drain's ACT hold (no ACT of a bank that is not due while a due bank's access waits) is met only by `refresh_drain_hold`, which judged 1 ACT in the bench (run V3) and 1 to 5 at other seeds run alone, so that check rests on few cases.
- Open: the window after a late bank becomes due rests on the longest access, as above; the cycle model has no rate-switch drain and, at T_FAW 6, no separate ready stage (doc/models.rst); mutant survivors 9, 16 and 20; the reset sweep's 425 MHz run fails because the scoreboard takes a request as queued 16 cycles after its last beat, without the specification's 2 x k cycles for the headers ahead of it, a testbench miss (run M5); releases 1.5 to 1.7 are not tagged.
- To rebuild: `make signoff THREADS=8 BACKEND_THREADS=12` in a clone of this commit, about six hours on 15 cores and 47 GB.

### 1.6

Release 1.6 is release 1.5 with the refresh mend (table "Release 1.6, changes since 1.5" above). Its figures are those of the release 1.6 table, from run B17 and its sign-off S18 at commit fc66ecf. It is not tagged in this checkout.

- Signed off: `dcc`, with SIGNOFF PASS in sign-off S18 (28 checks pass; lock, frozen, antenna, rebuilt, levels and record not applicable in the clone), `tests/run_all --strict` passes 6 of 6, and `make views` reads every view back, all in the one invocation of run B17.
- Pending: nothing. signoff/pending is empty.
- Open: no closed-form bound on how long a row opened before its bank fell due stays open under traffic that holds its writes back; the specification gives run M2's figures instead. The RTL keeps one due bit a bank, so a bank whose REF is more than an interval late would owe one REF for two due points; no run reached that. The cycle model lets a due bank's ACT go in its due cycle, which the RTL does not (doc/models.rst).
- Margins: ck_ctl skew is 76.6 ps against the 80 ps limit and ck_scan_ctl insertion 348.1 ps against 350 ps; hold is +7.0 ps at FF, which a top's flat timing can read a few ps worse.
- To rebuild: `make signoff THREADS=8 BACKEND_THREADS=12` in a clone of commit fc66ecf, or of this commit, about five hours and fifty minutes on 15 cores and 47 GB (B17 took 5 hours 48 minutes: 3 hours 32 minutes to the GDS, 18.5 minutes of bench, 1 hour 45 minutes of sign-off, then the own checks and the views; each detailed route peaks at 30 GB).

### 1.5

Release 1.5 folds the window into `rtl/` and mends five rules of the specification (table "Since release 1.3" above, runs/b14_repairs.rst). It is signed off by S16 on run B15's final database at commit dd65c86 and is not tagged in this checkout.

- Signed off: `dcc`, with SIGNOFF PASS in sign-off S16 (28 checks pass; lock, frozen, antenna, rebuilt, levels and record not applicable in the clone), and `tests/run_all --strict` passes 6 of 6.
- Pending: nothing. signoff/pending is empty.
- B15 is not one clean invocation from an empty build folder: make restarted at the timing ECO on B14's routed database in B14's clone, because only the ECO's inputs had changed, and was stopped at its bench step once the GDS was written, so that sign-off, the bench, the own checks and the views ran by hand in the same clone.
- The views were written at a15936e, whose Liberty check first failed on ten tied DFI outputs because it read the allowances from signoff/dcc.toml alone.
- The specification gives the new rules and figures measured on its RTL in run M1 (runs/m1_measurements.rst, `scripts/measure_rates.sh`).
- To rebuild: `make signoff THREADS=8 BACKEND_THREADS=14` in a clone of this commit, about three and a half hours on 15 cores and 47 GB (each detailed route peaks at 33 GB).

### 1.4, not released

Release 1.4 added T_FAW, RW at 0x13, reset 0 (no window), to release 1.3 as a functional ECO on release 1.3's final database. It was never signed off: run E13 and its sign-off S13 (runs/e13_faw_route.rst) left 667 corner-spacing markers between the ECO's wires and held ones, and 3,032 rerouted start nets against the ECO's goal of 2,000. Release 1.5 lays the window out from its RTL instead, so the ECO's patches, scripts and sign-off files now stand in eco/release_1_4/, outside the build and CI. They run at commit 21b648c, where `make faw-final` builds the ECO once release 1.3's final database exists (it needs python-sat); eco/release_1_4/README.rst gives the ECO's stages and where each file stood.

### 1.3

Release 1.3 is the annotated tag `v1.3` on commit 58acabf. Its figures are those of the table above, from run B13 and its sign-off S11: `make signoff THREADS=8 BACKEND_THREADS=14 SIGNOFF_ARGS=--record` in a clean clone of commit 7650ccd. The tagged commit differs from 7650ccd only in what no stage reads: runs/, the README, doc/ and `scripts/cell_classes.tcl`.

- Signed off: `dcc`, with SIGNOFF PASS in sign-off S11 (27 checks pass; lock, frozen, antenna, rebuilt, levels, faults and record not applicable in the clone), and `tests/run_all --strict` passes.
- Pending: nothing. signoff/pending is empty.
- Changed since 1.2: the scan chains ordered along the clock trees, RVT hold delay cells, the general hold margin at scan inputs, and parasitics that match each ECO session's netlist (table above). The RTL, outline and constraints are release 1.2's.
- This release's own targets, which are not the specification's limits:

| figure | release 1.2 (B10, S8) | target | release 1.3 (B13, S11) |
|---|---|---|---|
| final cells | 89,882 | at most 80,000 | 74,577 |
| delay cells on SLVT | 9,945, every scan-input cell | none, unless each is listed with the setup slack that needed it | none; three hold buffers that the last setup pass resized to `BUFx4_ASAP7_75t_SL` are listed with their -79.2 to -101.2 ps in runs/b13_area_recovery.rst |
| cell area | 12,144.1 um2 | lower, by cell class | 11,232.0 um2: hold buffers 547.8 to 215.3 um2, scan-input delay cells 584.6 to 0, every other class within 9.2 um2 (B12's routed database for release 1.2's split) |
| power, sign-off's figures under the workload | 92.827 mW total, 1.253 mW leakage | no higher | 92.234 mW total, 1.213 mW leakage, 58.867 mW internal, 8.154 mW switching, 10.288 mW clock (release 1.2 from B12: 59.260, 8.327 and 10.315 mW), estimates |
| worst hold slack, every mode and corner | +0.0038 ns | at least +0.0038 ns | +0.0044 ns, SHIFT at FF |
| the rest of the targets table | met | met, at the same outline | met, at the same outline |

- To rebuild every view: `git checkout 58acabf` (the commit that tag `v1.3` names) in a clone of the repository, then `make signoff THREADS=8 BACKEND_THREADS=14`. It takes about three hours and twenty minutes on 15 cores and 47 GB (each detailed route peaks at 31 GB) and ends with `make views`; `make pin-table` and `make picture` then write doc/pin_order.rst and the pictures.

### 1.2

Release 1.2 is the annotated tag `v1.2` on commit b3e2ca9. Its figures were those of this README's table at the tag, from run B10 and its sign-offs S8 and S9: `make signoff THREADS=8 BACKEND_THREADS=14 SIGNOFF_ARGS=--record` in a clean clone of commit 85a9a58, run again in the same folder at ede7b11 with every stage's stamp unchanged. The tagged commit differs from 85a9a58 only in what no stage reads: runs/, the README, doc/, signoff/pending and `scripts/port_budget_use.py`.

- Signed off: `dcc`, with SIGNOFF PASS in sign-off S9 (27 checks pass; lock, frozen, antenna, rebuilt, levels, faults and record not applicable in the clone), and `tests/run_all --strict` passes.
- Pending: nothing. signoff/pending is empty.
- Changed since 1.1: late register leaves of the clock trees fed from earlier points, the ECO's slew margin, and the ECO's timing of every mode after its route (table above).
- To rebuild every view: `git clone` the repository, `git checkout b3e2ca9` (the commit that tag `v1.2` names), then `make signoff THREADS=8 BACKEND_THREADS=14` in that clean checkout. The build needs only what that commit holds, and the scripts of every stage are those of 85a9a58. Run B12 rebuilt commit 5638696, whose stage scripts are the tag's, up to the detailed route after release 1.3's changes had landed, and repeated B11's figures (runs/b13_area_recovery.rst). It takes about three hours and ten minutes on 15 cores and 47 GB (each detailed route peaks at 33 GB) and ends with `make views`; `make pin-table` and `make picture` then write doc/pin_order.rst and the pictures.

### 1.1

Release 1.1 is the annotated tag `v1.1` on commit c22a75c. Its figures were those of this README's table at the tag, from run E8 and sign-off S7: `make signoff` in a clean clone of commit 36c9f8d, on run B9's databases up to the detailed route. B9 built those from a clean clone of 04a2926, whose scripts for those stages equal 36c9f8d's, so their content stamps matched and E8 ran the ECO onward. The tagged commit differs from 36c9f8d only in what gives the same results: runs/, the README, the figures of doc/integration.rst, signoff/pending, and two settings that no stage has read since c9bf842, removed from flow/backend_settings.tcl. doc/pin_order.rst, written again from E8's database, is unchanged.

- Signed off: nothing as a whole. `dcc` is not signed off; 24 of sign-off's checks pass on E8's final database, and routing and slack, which failed only on stale pending rows, pass with them removed.
- Pending, with the reason in signoff/pending: electrical (46 pins over the slew limit at FF and 13 at TT, on two nets) and the project's clock check (ck_fab skew 90.0 ps, ck_scan_fab 87.1 ps).
- Changed since 1.0: the clock trees, the test-mode net's repair, the rails kept off the register files, and an ECO that routes the whole block again from the stored global routes (table of release 1.1's changes above).
- To rebuild every view: `git checkout c22a75c` (the commit that tag `v1.1` names) in a clone of the repository, then `make signoff THREADS=8 BACKEND_THREADS=14`. That one command was not run at 36c9f8d from the start: B9 and E8 together are its stages. It takes about three and a half hours on 15 cores and 47 GB (each detailed route peaks at 34 GB) and ends with `make views`; `make pin-table` and `make picture` then write doc/pin_order.rst and the pictures.

### 1.0

Release 1.0 is the annotated tag `v1.0` on commit ba43c25. Its figures were those of this README's table at the tag, from `make signoff` of a clean checkout of commit 087facb (run B8); the tagged commit differs from 087facb only in what no stage reads: runs/, the README, doc/, signoff/pending (which holds S5's three open checks), and `scripts/timing_excerpts.py` with its `make worst-paths` target, which wrote runs/b8_worst_paths.rst, the worst path of each mode and corner.

- Signed off: nothing as a whole. `dcc` is not signed off; 20 of sign-off's checks pass on B8's final database.
- Pending, with the reason in signoff/pending: routing (16 rail shorts at the register files), slack (hold -2.2 ps at one ring input in SHIFT at SS), electrical (27 pins, 20 of them on the test-mode net), and the project's clock check (ck_scan_fab skew 80.3 ps).
- B8's routed ECO stopped with DRT-1231 and was turned off (`ECO=0`), so the final database is the routed one.
- To rebuild every view: `git checkout ba43c25` (the commit that tag `v1.0` names) in a clone of the repository, then `make signoff ECO=0 THREADS=8 BACKEND_THREADS=14` (at this tag the routed ECO stops with DRT-1231, so B8's second invocation turned it off). It takes about three hours to sign-off on 15 cores and 47 GB (the detailed route peaks at 34 GB) and ends with `make views`, which writes the views to build/views with a MANIFEST that names the database and commit of each; `make pin-table` and `make picture` then write doc/pin_order.rst and the pictures.

## Using the repository

The tools are the machine's OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in slang front end, Verilator, Icarus Verilog, KLayout and the ASAP7 platform, and `signoff`, the installed sign-off command, which judges every check that this project does not write itself. `make model` also needs rumur (Debian package `rumur`).

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: the bench, mutants and coverage under `signoff`, then synthesis, floorplan, power grid, placement with scan stitching, the placed timing in every mode, `signoff run --early` on the placed database and the floorplan check |
| `make bench` | the twelve testbench runs under `signoff` |
| `scripts/measure_rates.sh [rdlat] [window] [refresh] [reset]` | the read-hit rate against T_RDLAT, the window's rates, the refresh delay and the reset times that the specification gives, from the testbench's `measure` run (outside CI, runs M1 to M4) |
| `make model` | the two Murphi protocol models, the cycle model also with the four-activate window (outside CI) |
| `make synth`, `make floorplan`, `make place` | the flow up to the placed database in build/dcc |
| `make check-floorplan` | holds the placed database to the floorplan and scan targets |
| `make verify` | the bench, mutants and coverage under `signoff` (part of `make ci`) |
| `make gds` | the back end: clock trees, repair, global and detailed route, the timing ECO on the extracted routes (one session a mode, resizing and inserting cells, then the whole block routed again if any net changed, since the router reroutes every net in its first iteration, and every mode timed after it), fill and GDS in build/backend (`ROUTE_ITERATIONS=N` stops detailed routing after iteration N, `ECO=0` passes the routed database on without the ECO) |
| `make eco` | the back end up to the timing ECO |
| `make signoff` | every stage to GDS, then `signoff run signoff/dcc.toml`, `tests/run_all --strict` on the final database and the views (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make views` | the hand-off views in build/views: GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and the SDC of each mode, with a MANIFEST, the sign-off's worst paths of each mode at SS and FF, and three read-back checks (the LEF against the database, the Liberty against the port budgets, the netlist and SDC in a fresh timing session) |
| `make pin-table`, `make picture`, `make worst-paths RUN=B13` | doc/pin_order.rst from the final database; the layout by unit and the global route's congestion map in build/pictures; runs/b13_worst_paths.rst, the worst path of each mode, corner and check from the views' copies of sign-off's reports |
| `tests/run_all [--strict]` | the project's own checks on the final database: rate switch, four-state reset check, scan shift, clock budgets, SLVT share, latency |

The specification is in doc/: interface.rst (ports, protocols, registers), plan.rst (floorplan, clocking and budgets), integration.rst (what the top level provides), design_review.rst (review findings and the runs that cover them) and models.rst (the protocol models). runs/ holds the run table and records.
