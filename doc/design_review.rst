Amami-DCC design review
=======================

The plan was reviewed twice by reviewers who had no part in it and were given
only the requirements and the plan. They worked concrete cases through it and
reported the faults they could show. Rows DR1 to DR15 come from the review of
the architecture, rows R2-1 to R2-6 from the review of the refined plan, and
rows R3-1 to R3-6 from the review of the register files' new arrangement,
which was given the requirements and the revised plan only. Rows DR16 to DR20
come from the review of the four-activate window's job, and rows R4-1 to R4-7
from a review of the change's plan and specification, given with the
requirements, in which the reviewer also simulated the first RTL patch. Every
fix below is part of the specification, and every serious finding is covered
by a testbench run, an assertion or a flow check.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - The last tag beat is on the pins in cycle n and the data read in cycle
       n + 4, so the assumed spare cycle did not exist. A write or tag
       write-back issued just before pushed the data read to 5 cycles or more.
     - serious
     - Latency fixed at 4 at the pins. The data slot is booked when the last
       tag read issues, and a write issues only if its write-to-read window
       ends before the next booked read.
     - tag-to-data assertion in every run, ``workload`` figure, ``mixed`` and
       ``mixed_lo``
   * - DR2
     - Read hits over banks need every column slot. An all-bank refresh idled
       the bus for T_RFC, 3 to 4% of the slots, and the rate fell near 240 per
       1000 cycles.
     - serious
     - Refresh per bank, while the other banks keep the bus busy.
     - ``workload`` at the default refresh interval, refresh deadline check
       of the DRAM model
   * - DR3
     - DRAM powers up random. A random dirty entry of age 31 wrapped and was
       evicted as garbage, or a random tag hit. A controller reset between a
       fill's data write and its tag write left tags naming the old line.
     - serious
     - Tag clear over a programmable row range after every controller reset,
       with requests held off until it ends. Ages saturate at 28. Dirty lines
       are lost on a controller reset.
     - random power-up of the DRAM model, ``reset_ctl`` with reads checked
       against the reference model, ``mixed``
   * - DR4
     - A controller reset at 425 MHz moved the clock back to 850 MHz while the
       DRAM was active, and dropped ``dfi_init_start`` in the middle of a
       switch.
     - serious
     - A controller reset always reinitialises the channel at 850 MHz through
       the DFI handshake. A handshake in progress restarts.
     - ``reset_ctl`` at 425 MHz and during a switch, DRAM model check of
       clock changes
   * - DR5
     - A controller reset cleared the fabric port framing, so the second beat
       of a WRITE became a new request and a HIT lost its second beat. A
       synchronously reset ready still completed a handshake in reset.
     - serious
     - Only the fabric reset clears the framing. On a controller reset the
       fabric side finishes started transfers. Handshake outputs fall as soon
       as their reset asserts.
     - ``reset_fab`` and ``reset_ctl`` between beats, framing and in-reset
       assertions of the L3 agent
   * - DR6
     - In SHIFT only ck_scan was defined, so the mux's synchronisers and
       clock gate latches on the PHY clocks were unclocked.
     - serious
     - SHIFT also defines ck_ctl_hi and ck_ctl_lo for the mux's own flops,
       with the bounded crossings of the functional modes.
     - CI flow check for unconstrained endpoints, early sign-off in SHIFT
   * - DR7
     - A clock gate, an OR2 and a test mux in RVT cost about 130 ps at the
       slow corner, and ck_ctl insertion came to about 460 ps against 350 ps.
     - serious
     - ck_scan joins through an AND into one OR3. Mux, trunk and tree cells
       are SLVT, with 100 ps for pin and mux and 250 ps for the tree.
     - own insertion script per domain and mode
   * - DR8
     - Clocking the macros 30 to 50 ps early for hold, on a hand-built trunk
       with unbalanced gated branches, gave about 134 ps of skew against
       80 ps.
     - serious
     - No early macro clock. The tree builder balances every branch and the
       macro clock pins. Macro hold is met by delay cells or a retiming
       register.
     - own skew script with macro clock pins, hold at the fast corner in
       sign-off
   * - DR9
     - With an odd read latency in DRAM clocks, a burst arrived split over two
       controller cycles and every entry landed in the wrong lanes.
     - minor
     - Column commands on phase 0, and the PHY returns each burst whole in
       one controller cycle.
     - DRAM model returns whole bursts and checks command phases in every run
   * - DR10
     - A refresh count set for 850 MHz doubled the interval at 425 MHz.
     - minor
     - The refresh timer counts two per cycle at 425 MHz.
     - refresh deadline check in ``mixed_lo``
   * - DR11
     - After a ring reset the register file read defaults while the
       controller used programmed values, and a reset during a handshake
       could tear a shadow.
     - minor
     - The file keeps its contents through a ring reset and is sent whole to
       the shadows afterwards. The controller ignores updates while the ring
       is in reset.
     - ``reset_ring``
   * - DR12
     - If the PHY stopped the old clock before the mux's old enable fell, the
       new input never enabled and ck_ctl stayed dead.
     - minor
     - Both PHY clocks run through a switch, and the bank engine waits for the
       mux status before SRX.
     - ``rate_switch``, own rate-switch test of every ck_ctl pulse
   * - DR13
     - ck_fab was placed on the west edge in one table and at the north
       centre in another, and from the southwest it added about 100 ps of
       insertion.
     - minor
     - ck_fab at the centre of the north edge.
     - floorplan check of pin sides
   * - DR14
     - M6 and M8 both run horizontally, so an M6 stripe with no M8 strap above
       it dropped about 18 mV (2.6%) near a macro.
     - minor
     - Narrow M7 straps join M6 to M8.
     - IR drop in sign-off on each rail
   * - DR15
     - A recount gave about 12,000 flops and 7,000 um2 of cells, so the
       outline was too small.
     - minor
     - Estimates raised, and the outline is taken from the first synthesis.
     - cell count at the first synthesis, utilisation in the floorplan check
   * - R2-1
     - A fabric reset freed write-buffer lines that queued WRITEs still
       needed, so a WRITE could land another request's data.
     - serious
     - The drain resets the header FIFO and the write-buffer lines only when
       every queued request has finished in DRAM.
     - ``reset_fab``
   * - R2-2
     - A fabric reset discarded EVICT responses, the only copy of their dirty
       lines.
     - serious
     - EVICTs are kept through the drain and sent again from their first
       beat.
     - ``reset_fab``
   * - R2-3
     - A steady stream of read hits never left room for a write's
       write-to-read window between booked reads, so the write and its bank's
       refresh waited for ever.
     - serious
     - After a write has waited 64 cycles, no new tag reads start until the
       booked reads have drained and the waiting writes have issued.
     - ``write_starve``
   * - R2-4
     - The fixed tag-read pattern filled every column slot only when T_RDLAT
       was 1 modulo 4.
     - serious
     - Tag-read offsets follow from T_RDLAT. A multiple of 4 cannot reach the
       full rate, and the specification states its lower rate.
     - ``rdlat``
   * - R2-5
     - A bank kept busy by a stream was never refreshed, because refresh
       waited for a bank with no reservation.
     - serious
     - A due bank gets no new access until its REF has issued.
     - ``bank_stream``
   * - R2-6
     - An asynchronously asserted reset reached registers with synchronous
       reset as untimed data.
     - serious
     - Reset synchronisers synchronise assertion and release. The raw reset
       only forces the handshake outputs off.
     - crossing check of the reset scheme in sign-off, ``reset_fab``,
       ``reset_ctl``
   * - R3-1
     - The chosen arrangement's placed setup slack with ideal clocks, +74 ps
       on ck_ctl and +13 ps on ck_fab, carries no clock skew. Charged the
       80 ps skew budget it comes to -6 ps and -67 ps, so the placed figure
       does not show that the long write-data path closes.
     - serious
     - No change before the clock tree. The arrangement is judged on setup
       at SS after the tree and routing, where skew and the macro's derated
       clock-to-output are real.
     - setup at SS in FUNC_HI and FUNC_LO in sign-off S8 on run B10:
       +28.8 ps with the tree built, routed and extracted (S5 on run B8:
       +48.4 ps)
   * - R3-2
     - No arrangement of run C1 was routed in detail, and with every layer
       reserved by 35% the split arrangement's estimate (46,889) was 79% of
       the failed row's, so its routability was not shown.
     - serious
     - The split arrangement goes through detailed routing in the closing
       run, and the router's count is recorded beside the estimates.
     - run B10's detailed route: no violation after iteration 6, in 48.7
       minutes of routing (runs/b10_closing_run.rst); run B8's after
       iteration 8, in 80.6 minutes
   * - R3-3
     - The write buffer's read into the staging register of lanes 32 to 63
       runs 183 to 248 um, and the response buffer's write from lane 0 as
       far, and the plan named only the first, as about 180 um.
     - minor
     - The plan names both paths with their lengths.
     - setup at SS in FUNC_HI in sign-offs S5 and S8, which pass
   * - R3-4
     - The open share east of the keep-out was quoted on two bases, the
       split arrangement's without the halos.
     - minor
     - Every figure counts each group's outline with its halos (17.5%,
       53.2%, 76.6%). The floorplan check counts each file with its halos
       and the channel's middle as open.
     - floorplan check ``middle_band_open``
   * - R3-5
     - The two pairs of a group stand 36.64 um apart, a third of an M4 pitch
       off, so one pair's pins would be off track.
     - minor
     - None needed. ``place_macro`` snaps each file to the track grid and put
       the upper pairs at y 66.624 um, 1,388 M4 pitches, with the lower pairs
       at y 30.000 um.
     - floorplan log of run B6
   * - R3-6
     - The register files' stripes were sized for about 7 mA a rail, while
       the 8.1 mW that sign-off takes from the typical view is 11.6 mA at
       0.7 V, so a group draws 46 mA a rail.
     - minor
     - The plan states 11.6 mA. Sign-off's IR check keeps the typical view's
       8.1 mW, above the requirements' 3 mW, so its drop bounds the drop at
       3 mW.
     - ``ir`` in sign-off S8: 1.12% on VDD and 1.22% on VSS at 5.1 mW a
       file from the typical view (S5: 1.12% and 1.23%)

   * - DR16
     - At T_FAW 20 with read hits over every bank the window is full, an ACT
       takes each place as it opens, and a REF request is dropped in every
       cycle in which an ACT issues, so a due REF waits until no ACT is
       eligible.
     - serious
     - A waiting REF goes before any ACT. The REF's
       precedence and the window's next place are registered together as
       ``window_ok_q``, and the REF request is formed from the window's state
       a cycle ahead. The specification gives the bound, T_FAW + T_RRD + 4
       cycles.
     - the DRAM model's REF bound in the runs with a window, fault
       ``faw_ref_loses_place``, the pipeline model's window run
   * - DR17
     - The routed ECO's repair changes nets on every run, and its route step
       clears every signal wire and routes the block again, far above 2,000
       nets, while a resized start cell is legalised by moving it.
     - serious
     - The release 1.4 ECO places its cells with every start cell locked,
       repairs with start cells locked (threshold swaps in the footprint, new
       sizes only where no neighbour overlaps) and routes only the changed
       nets, every other routed net held as special wiring.
     - the ECO's record (runs E12 and E13): ``cells_moved``,
       ``nets_rerouted`` and the router's own lines
   * - DR18
     - design.json has twelve bench runs, sign-off's most, so new runs for the
       window fail the design check.
     - serious
     - The window's cases join existing runs, and ``workload`` stays at T_FAW
       0 for the locked throughput goal.
     - ``signoff run signoff/dcc.toml --only lock,design,bench`` in CI
   * - DR19
     - A missed target would fall back to release 1.3, which has no window.
     - serious
     - A target missed after three attempts stands in ``signoff/pending`` and
       the release notes, and release 1.4 goes out from the best routed ECO
       database, marked as not signed off.
     - the README's release notes
   * - DR20
     - The first reading of the rates, the packed structure, the ``ring``
       run's write of 0x13 and ``tests/run_all``'s fixed configuration each
       misstate the change.
     - minor
     - The specification derives the rates by the bound and gives the
       figures that the block keeps. ``t_faw`` is the first member of
       ``cfg_t``. The ``ring`` run's expectations read T_FAW back. run_all
       takes the configuration to judge.
     - the bench's rate figures, ``equiv`` and ``frozen`` in sign-off,
       ``tests/run_all --strict``
   * - R4-1
     - Simulated with a window, the block stayed well below the first
       reading: 181.8 hits per 1000 cycles at T_FAW 20 against 197.6, and
       239.7 at 425 MHz at T_FAW 15. Window places that open while no ACT
       waits are lost.
     - serious
     - The specification gives the bound and, separately, the figures that
       the block keeps for each kind of traffic (run M2). The bench holds the
       full rate at T_FAW 15 at 850 MHz and 14 at 425 MHz, and at least 178 at
       T_FAW 20 at both rates.
     - the bench's rate figures at T_FAW 15, 14 and 20
   * - R4-2
     - The testbench patch was empty, so the ``ring`` run failed on the
       patched RTL and nothing checked the window.
     - serious
     - The testbench adds the register, the window check in the DRAM
       model, the REF bound and the rate measurements to existing runs.
     - ``signoff run signoff/dcc.toml`` bench, mutants and faults
   * - R4-3
     - Read as a set and hold flag, the REF's precedence would hold off ACTs
       for ever once REFRESH_EN falls or a rate switch starts.
     - minor
     - The precedence is computed again in every cycle, from a due bank that
       waits while cke is 1 and no rate switch drains, as the plan now says.
     - ``equiv`` and ``rtl`` in sign-off. No bench run writes REFRESH_EN 0
       while a REF waits.
   * - R4-4
     - Gating ``act_ok`` would change every register behind the ACT choice,
       so the ECO would copy the row-command path and its 14-bit address
       multiplexer.
     - serious
     - The command unit holds a chosen ACT with one new input, the address
       multiplexer keeps release 1.3's select, and each changed register is
       rectified by one or two gates on its old net where a proof allows,
       its cone being copied only otherwise.
     - the ECO's record of added, copied and removed cells, ``equiv``
   * - R4-5
     - "A T_FAW of 4 x T_RRD or less never delays a command" overlooked that
       a waiting REF still goes first.
     - minor
     - The specification says that the window then delays nothing and that a
       REF still goes first.
     - the REF bound in the runs with a window
   * - R4-6
     - Where T_RRD ends exactly when the window opens, the REF takes the
       cycle after that place.
     - minor
     - The specification says so, and the bound holds.
     - the REF bound in the runs with a window
   * - R4-7
     - ``signoff/dcc_faw.toml`` had no ``[frozen]`` table and no goals, and no
       make target built its database.
     - minor
     - The configuration gains ``[frozen]``, the job's goals and the window's
       faults, and ``flow/faw.mk`` builds the ECO's stages.
     - ``make signoff`` at 21b648c (eco/release_1_4)

Every covering run of rows DR1 to R2-6 has run on the frozen RTL. The bench
runs, the own insertion, skew and rate-switch scripts, the floorplan check and
the crossing check pass (runs B3 and S2). The IR drop that covers DR14 passed
in sign-off S4, at 1.47% on VDD and 1.67% on VSS, and again in S5 and S8.
Rows R3-1 to R3-6 were first covered by run B8 and its sign-off S5
(runs/b8_closing_run.rst), which left routing, slack and electrical open for
causes that none of these rows raised. Run B10 and its sign-off S8
(runs/b10_closing_run.rst) cover them again, with every check that they name
passing.
