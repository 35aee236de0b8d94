S2: first full sign-off
=======================

``signoff run signoff/dcc.toml --record`` ran on the final database and GDS
of B3 (frozen RTL d40f8da, flow 5821580, detailed route stopped after its
second iteration), and ``tests/run_all --strict`` ran on the same database.
The project's own checks all passed. The sign-off ended SIGNOFF FAIL with
20 checks passed and 8 failed, in 39 minutes on 12 parallel jobs. Every
failed check now stands in signoff/pending; the clocks row was added after
the run, which is why it ended FAIL rather than OPEN.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, placement, grid, macros, corners,
       parasitics
     - pass
   * - bench, gatesim
     - pass, the twelve runs on the RTL, and on the synthesised and final
       netlists from four start states each
   * - mutants, coverage
     - pass, 27 of 30 and 20 of 20; 100% of counted lines and branches
   * - equiv, crossings
     - pass
   * - power
     - pass, 98.58 mW in FUNC_HI on the workload (estimate, from the
       typical-only macro view and the specification's 3 mW for each
       register file)
   * - rtl
     - fail, 1,767 of 14,369 registers and 50 outputs not matched
   * - slack
     - fail, FUNC_HI setup and SHIFT hold
   * - electrical
     - fail, slew and port buffers
   * - ir
     - fail, VDD 7.26%, VSS 10.59%
   * - drc, lvs, routing
     - fail, from the unfinished detailed route
   * - clocks
     - fail, the PHY clock pins drive the mux's registers without a buffer;
       the other 24 items pass
   * - constrained, exceptions, sdc, goals
     - pass
   * - antenna, frozen, rebuilt, levels, faults
     - not applicable (the kit has no antenna rules, nothing is frozen, no
       view is committed, one flat level, no project fault is listed)
   * - record
     - 15 figures written to runs/signoff.csv

Timing
------

::

   fail setup/FUNC_HI/SS: -0.071414 ns (at least 0), u_access.u_rdata.valid_q[1]$_SDFF_PP0_/QN
        to u_access.u_cmd.head_tag[0]$_SDFF_PP0_/D; 24 of 29361 endpoints miss, by 0.7387 ns in all
   fail hold/SHIFT/FF: -0.031972 ns (at least 0), u_resp.u_desc_fifo.read_gray[0]$_SDFF_PP0_/QN
        to u_resp.u_desc_fifo.u_read_sync.first_stage[0]$_SDFF_PP0_/D; 163 of 29347 endpoints miss

The setup miss is on the read-data valid into the command unit's head tag,
where the repair after global route had left +0.2 ps against the routed
estimate; the extracted parasitics of the routed layout cost it 71 ps more. The shift hold misses
are on synchroniser first stages and scan inputs, which the functional repair
does not see, since the last repair pass runs in FUNC_HI. Both call for the
timing ECO on the routed database, which has not run.

Electrical
----------

3,077 pins exceed the 0.32 ns slew limit at SS, the worst the ck_fab mux's
scan clock input at 0.549 ns, which the scan clock reaches from the west edge
without a buffer. No repair of slew runs after global routing's own. Seven
ports drive or are driven by logic without a buffer: ck_ctl_hi and ck_ctl_lo,
because the tree script takes the tree buffers off the PHY clock pins to save
insertion, and five scan ports that the stitching connects straight to a
flop. A buffer on each PHY clock pin fits the budget, since ck_ctl insertion
measures 287 ps on the final database.

IR drop
-------

::

   fail drop/VDD: 7.2644 % (at most 2), 50.9 mV at macro_clock_6 (195.966, 73.71)
   fail drop/VSS: 10.592 % (at most 2), 74.1 mV at macro_clock_7 (195.966, 73.98)
   note: static, with ideal supplies: VDD over its 9 pin shapes on M9; VSS over its 10 pin shapes on M9

The block is fed only over its M9 straps, 21.6 um apart, and the worst drop
is at the east edge beside the macro row, where the register files' 3 mW each
and the response logic draw the most current. The grid needs denser or wider
M8 and M9 straps and stronger joints down to M5, to be judged with the
drop map before the next full route.

RTL comparison
--------------

With the scheduler's arrays packed, the rtl check still leaves 1,767
registers unmatched. The registers that it cannot pair are named by their
output net in the RTL read (``dfi_bank_p1[3]``) and by their instance in the
netlist (``u_access.u_cmd.dfi_bank_p1[3]``), or were merged or recoded by
synthesis (``u_bank.act_bank_q`` has 4 bits in the RTL read and 16 in the
netlist, which recoded it as a state machine). A trial synthesis with
``-nofsm`` kept its 4 bits and made the macro inputs match, but left about
as many registers unmatched (1,835). The netlist itself passes equiv against the synthesised netlist
and the whole bench at gate level, so the mismatch lies in the names that the
synthesis script gives, which is the next thing to settle in the flow.
