Release 1.4 ECO
===============

Release 1.4 added the T_FAW register and its four-activate window to release
1.3 as a functional ECO on release 1.3's final routed database (runs E12 and
E13 in ``runs/README.rst``). The window now stands in ``rtl/`` and ``tb/``, and
the block is laid out again from its RTL, so the ECO's files are kept here,
outside the build and CI. They run at commit 21b648c, where they stand at the
paths below and ``make faw-final`` builds the ECO once release 1.3's final
database exists.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Here
     - At 21b648c
   * - ``dcc_faw_rtl.patch``, ``dcc_faw_tb.patch``
     - ``eco/``
   * - ``flow/faw.mk``, ``flow/faw_*.tcl``, ``flow/faw_patch.py``
     - ``flow/``
   * - ``scripts/faw_copy.sh``, ``scripts/faw_frozen_except.py``
     - ``scripts/``
   * - ``signoff/dcc_faw.toml``, ``signoff/dcc_faw_removed.toml``
     - ``signoff/``
   * - ``faults/faw_*.patch``
     - ``tests/faults/``, applied to the patched copy in ``build/faw/``

ECO stage
---------

The stage starts from release 1.3's final database and runs in this order.

1. The patched RTL is synthesised with release 1.3's synthesis settings. The
   frozen final netlist and the new one are compared register by register:
   every net of both is simulated on 4,096 patterns, with the registers and
   inputs as free variables, some patterns biased towards 0 or 1, and the scan
   and test inputs at 0. A register, port or macro input is changed when a new
   register reaches its cone in the new netlist. Every difference seen in
   simulation must be of that kind, or the stage stops. Simulation only
   proposes, and a SAT solver (python-sat) proves every match and every
   rewrite. Frozen nets that the new netlist has in a new version, with the new
   registers at their reset values, first give their loads to that version
   where every compare point that they reach is a changed one. A changed
   register's new function is then sought as its frozen D net ANDed or ORed
   with one net of the new logic, or with one such net and one frozen net, and
   only otherwise is its cone copied from the new netlist back to the first
   nets that are proved equal to a frozen net, the nearest one first. A net
   that a new register reaches is never matched. The stage proves every
   changed and new compare point of the patched netlist equal to the new
   synthesis and stops on any that it cannot prove, and the sign-off
   equivalence check proves the whole netlist.
2. The cone's cells are placed in free sites near their pins, in place of fill
   cells, with every start cell locked. New registers are scan flops on the
   clock leaf of their nearest register of the same clock, stitched into that
   register's chain next to it, and the stage writes its own chain report.
   Cells of the frozen netlist left without a load are removed and listed.
3. Timing, slew and hold are repaired in every mode on that database, with
   the routed parasitics for unchanged nets and estimates for the changed
   ones, as the timing ECO's sessions do, with every start cell locked. A
   start cell may change its threshold flavour in its footprint, or its size
   only where no neighbour moves.
4. Every changed net is routed with every other net's wires kept. The router
   of this build reroutes every net in its first iteration (run E7), so the
   route runs in a scratch design that holds each unchanged net as special
   wiring made of its own wire, and copies the changed nets' new wires back.
   Three faults of that arrangement were found in run E12 and are answered:

   - The router takes a held wire and a cell's pin as two fixed shapes and
     reports nothing between them, so a held wire over a new cell's pin stayed
     a short. In the first pass every held net whose wire comes within the
     layer's spacing of a new or reshaped cell's pin or obstruction is routed
     again too.
   - The router does not check corner spacing or end-of-line keep-out against
     held special wiring (574 corner-spacing markers in E12). Each pass
     therefore ends with the router's checker on the merged database, where
     every net is an ordinary routed net, in tiles of 17 and 21 um, keeping the
     markers that both find. The next pass routes again only the nets that
     those markers name, holding the rest, up to four passes.
   - Violations that the router does report against a held net release that
     net for the next round of the same pass, as before.
5. The result is extracted, and every mode is timed at both corners. If a miss
   remains, a second round on the routed database swaps thresholds (setup at
   both corners, then hold at the fast corner alone) without moving a wire.
   The swaps are chosen in a timing session and written into a fresh copy of
   the routed database, since the timing session lost the wires of every net
   on a swapped cell (E12). Then the final database, the GDS and the views are
   written.

``signoff/dcc_faw.toml`` includes the same limits, names the patched copy as
its design and the patched synthesis as its netlist, and keeps pins, pin order,
outline and placement frozen from release 1.3's final database. Its goals
carry the ECO's targets: no start cell moved, at most 2,000 nets rerouted and
the window's bench figures.

