E12: the four-activate window as an ECO
=======================================

Run E12 made release 1.4's ECO on release 1.3's final database, the one that
run B13 built from a clean clone of 7650ccd and sign-off S11 signed off. The
stage scripts of this run are those of commit this commit's parent, 0f72852 with the swap round added. The steps ran one at a
time with the commands of ``flow/faw.mk``, in build folders seeded with B13's
final database, scan chain report and views, since no clean ``make signoff``
of both releases was run in this session. Sign-off S12 judged the result
with ``signoff/dcc_faw.toml``.

Change
------

``eco/dcc_faw_rtl.patch`` adds T_FAW at 0x13, the window and the REF's
precedence (``doc/interface.rst``, `Four-activate window`, and
``doc/plan.rst``, `Release 1.4: four-activate window`). Synthesis of the
patched copy with release 1.3's settings (``make faw-synth``, 2.6 minutes)
gives 71,446 cells and 14,546 flops, 45 of them new, against 70,882 and
14,505.

The first RTL patch gated ``act_ok`` with the window. Every register behind
the ACT choice then changed, the address multiplexer among them, so the
window's hold moved to the command unit, where a chosen ACT waits and a PRE
may take its slot, and the row address keeps release 1.3's select. The
window's next place and the REF's precedence were then merged into one
register, ``window_ok_q``, because with two registers no single net of the
new netlist gated the row command, and every phase-1 register needed a copy
of its cone.

Finding the patch
-----------------

``flow/faw_patch.py`` reads both netlists and the Liberty functions and
simulates every net on 16,384 patterns (256 words), registers, macro outputs
and inputs being free variables and ``scan_en`` and ``test_mode`` at 0. On
release 1.3's own synthesis against its final netlist it finds all 16,673
compare points equal, which shows that scan, the trees and the repairs leave
the function as it was. Against the patched synthesis:

::

    faw_patch: 16718 compare points: 58 changed, 46 new, 0 only in the frozen netlist
    faw_patch: 116 compare points read a new register, 58 of them differ in simulation
    faw_patch: 8 substitutions, 129 cells so far
    faw_patch: after the substitutions 104 of the 116 changed compare points still differ
    faw_patch: proved 161 of the 161 changed and new compare points equal to the patched synthesis (2497 proofs, 0 undecided)
    faw_patch: draw 0: 0 compare points differ after the patch
    faw_patch: patch: 1406 cells (45 registers), 104 pins reconnected, 66 of them through one gate on the old net, 262 frozen cells lose every load

Simulation alone was not enough. The first patches, matched and rewritten on
4,096 patterns, passed a check on the same patterns and failed 51 compare
points on fresh ones, because the phase-1 address bits are 1 in only 5 of
4,096 patterns and the priority chains of the high banks in fewer. Each
match and each rewrite is therefore proved with a SAT solver (python-sat,
CaDiCaL), simulation only proposing candidates, and the stage proves every
changed and new compare point of the patched netlist before it writes the
edits.

The patch holds the window's logic (the ages, the two comparisons, the REF's
precedence and the register field), one or two gates on the old D net of 66
changed registers (the 14 address bits, ``act_event_q``, three bank bits of
``maint_bank`` and most access-table registers), and copied cones for the
rest. The 262 cells that lose every load are the old cones of the copied
registers. They are removed and listed in ``signoff/dcc_faw_removed.toml``,
which ``scripts/faw_frozen_except.py`` writes from the patch.

Placing, stitching and repair
-----------------------------

::

    faw_eco: created 1406 cells
    faw_eco: reconnected 120 pins
    faw_eco: removed 262 cells and 254 nets
    faw_eco: stitched 45 registers into 3 chains
    faw_eco: placed 1406 new cells, median 0.5 um and largest 4.8 um from their targets
    faw_eco: put back 293786 fill cells, dropped 5105 under new or grown cells, added 585 in the sites left
    faw_eco: 2795 nets changed, 1135 of them lost their wires

Each new cell starts at the middle of the placed cells that it connects to
and is legalised with every other cell locked. Each new register is a scan
flop on the clock leaf of the nearest frozen register of its unit and clock,
stitched into that register's chain after it: 18 into chain 1, 15 into chain
2 and 12 into chain 7 (build/faw/backend/reports/faw_new_registers.txt). The
ECO's chain report gives those chains 1,817, 1,813 and 1,811 flops.

Each mode is repaired in a session of its own, with release 1.3's extracted
parasitics for the nets that the ECO did not change and the placement
estimate for the 2,541 that it did:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup before, SS
     - Setup after, SS
     - Hold before, worst corner
     - Hold after
     - Cells
   * - FUNC_HI
     - -31.7 ps
     - +21.4 ps
     - +5.3 ps (FF)
     - +6.5 ps
     - 3 slew buffers, 9 setup buffers, 1 resized, 2 hold buffers
   * - SHIFT
     - +1004.9 ps
     - +1004.9 ps
     - -5.0 ps (SS)
     - +15.8 ps at SS, +6.6 ps at FF
     - 4 hold buffers
   * - FUNC_LO
     - +40.4 ps
     - +40.4 ps
     - +6.6 ps (FF)
     - +6.6 ps
     - none

No start cell moved. Two start cells were resized in place, where their new
outline overlapped no other cell, and none was swapped to another threshold.

Route
-----

``flow/faw_route.tcl`` reads the placed database as DEF, holds every
unchanged routed net as special wiring made of its own wire, and routes the
2,570 nets that the ECO changed. Where violations remain it releases the held
nets that they name, and routes again in a new session:

::

    ECO route   0.4 min: held 74205 nets as 1658972 special shapes, cleared 11 changed nets
    ECO route  23.0 min: round 1: 813 violations after iteration 5
    ECO route  23.0 min: round 1: released 194 held nets for the next round
    ECO route  24.9 min: round 2: 333 violations after iteration 5
    ECO route  24.9 min: round 2: released 32 held nets for the next round
    ECO route  25.9 min: round 3: 0 violations after iteration 64
    ECO route  25.9 min: copied the wires of 2788 nets into build/faw/backend/route_work/routed.odb
    ECO route   0.2 min: antenna violations: 0

The route took 74.3 minutes and 17.0 GB, against 49.8 minutes for B13's
detailed route and 54.7 for B13's whole-block ECO route. Most violations
came from new cells in former fill sites whose M2 pin access a held wire
covered. Track assignment and the detailed router took only the changed and
released nets.

After the route FUNC_HI missed setup by 71.2 ps at SS (9 endpoints, the
copied cone into ``u_access.u_table.pre_done[0]`` among them), where the
placement estimate had given +21.4 ps: the changed nets detour round the held
wires. The second round (``swap``) gave 12 cells a faster threshold of the
same outline on the routed database, which took setup to +13.8 ps and moved
no wire. Timed one corner a session, this left hold -1.6 ps at FF on
``u_bank.srx_event_q`` to the scan input of ``u_access.u_table.bank_wline[16]``,
which the same session with both corners loaded read as +6.6 ps. A fast-corner
session (``hold_swap``) gave that register ``SDFHx1_ASAP7_75t_R``. Every mode
is then met at both corners in the flow's own timing: setup +16 ps at SS in
FUNC_HI, hold +5.9 ps at FF.

Sign-off
--------

Sign-off S12 (``signoff run signoff/dcc_faw.toml``, signoff 1.6d) was still
running when this record was written, so only the checks that had ended are
given, and the configuration's removed-cell list was that of the faulty patch
below.

::

    PASS  frozen       5 of 5 items passed, 213 s
    PASS  equiv        6 of 6 items passed, 395 s
    PASS  crossings    15 of 15 items passed, 642 s
    PASS  bench        19 of 19 items passed, 673 s
    PASS  slack        54 of 54 items passed, 734 s
    PASS  coverage     7 of 7 items passed, 742 s
    FAIL  structure    6 of 7 items passed, 58 s
            fail undriven: 8 undriven nets and pins not listed under [[allow]] what = "undriven": scan_out[0], scan_out[1], ...
    FAIL  lvs          5 of 7 items passed, 319 s
            fail shorts: 20 shorts: _000032_ to _026868_ to net10827, ...
            fail opens: 32 of 76777 nets open: _025887_ (place8242/A on M1 at 20.773 18.558 um does not reach _071231_/A), ...
    FAIL  parasitics   0 of 3 items passed, 732 s
    FAIL  electrical   18 of 19 items passed, 733 s
            fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], ...

Equivalence with the patched synthesis, the frozen pins, pin order, outline
and placement (no start cell moved), the crossings, the bench on the final
netlist and setup and hold in every mode and corner pass. Two faults remain.

The patch finder removed the eight ``scan_out`` port buffers. Release 1.3's
netlist names each port's net through an assign, and the finder took those
nets for unloaded ones. The finder now follows each output port through its
assign; run again on the same inputs it removes 246 cells instead of 262 and
the list in ``signoff/dcc_faw_removed.toml`` is that one. E12's database still
lacks the buffers.

The route's wires, copied from the scratch session into the database, give 20
shorts and 32 opens in sign-off's LVS, and the same 32 nets have no or only
partial parasitics, although the router ended with 0 violations in its own
session. Each open is a pin on M1 that its net's wire does not reach. The
cause was not found: the copy of each wire, the held nets' router patches and
pin access in the scratch session are the candidates. Run E13 later found
the causes, none of them among these: the swap round's session lost the wires
of the nets on its swapped cells, and held wires crossed new registers' M2 pins
(runs/e13_faw_route.rst).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (B13, S11)
     - E12
   * - final cells
     - 74,577
     - 75,739 (1,424 added, 262 removed)
   * - cell area
     - 11,232.0 um2
     - 11,351.7 um2
   * - flops
     - 14,505
     - 14,550
   * - start cells moved
     -
     - 0 (sign-off's frozen check)
   * - nets routed again or new
     -
     - 2,788 wired by the route: the 2,570 changed nets and 226 held nets
       released to it, of which 1,424 are new
   * - setup, worst mode and corner
     - +0.037 ns
     - +0.016 ns (FUNC_HI at SS, the flow's timing)
   * - hold, worst mode and corner
     - +0.0044 ns
     - +0.006 ns (FUNC_HI and SHIFT at FF, the flow's timing)
   * - ECO stage time
     - detailed route 49.8 min, ECO route 54.7 min
     - patch found in 1 min, placed in 1 min, three repair sessions 12 min,
       route 74.3 min, swap round 8 min

Not checked
-----------

- S12 had not ended. Routing, DRC, power, IR, clocks, the SDC checks,
  gate-level simulation, mutants and faults were not read for E12.
- ``tests/run_all --strict signoff/dcc_faw.toml`` was started on E12's
  database and had not ended, so scan shift, the clock budget and the SLVT
  share of release 1.4 were not read. The views of release 1.4 were not
  written, so the LEF was not compared with release 1.3's.
- E12 is not one ``make signoff``: its steps ran by hand with the commands
  of ``flow/faw.mk`` in build folders seeded with B13's results. The swap
  round and the scan-out fix were added to the scripts after E12's patch
  and route had run.
- ``runs/e12_layout.png`` draws E12's final database with the 1,424 cells that
  release 1.3 lacks in red.
