S1: sign-off checks on the placed netlist
=========================================

Before the first routed layout, the sign-off checks that need no wires ran on
the placed database of the rebuilt P5 flow (commit 004ac07, RTL 91da0a1), with
a copy of signoff/dcc.toml that named that database as the layout. The
crossing entries and the allowed constant outputs were written from this run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - crossings
     - pass, 15 of 15 items, after the entries in signoff/dcc.toml were written
   * - structure
     - pass, after 10 constant outputs were listed
   * - equiv
     - pass, 6 of 6 items (scan_en and test_mode held at 0)
   * - gatesim
     - pass, the twelve bench runs on the synthesised and the placed netlist,
       each from three random start states and from all ones
   * - size, macros, grid
     - pass, 62,603 logic cells (69,557 in all)
   * - rtl
     - fail, see below
   * - sdc, constrained, exceptions
     - not judged: they need extracted parasitics of a routed layout

Crossings
---------

The first run found 14,426 crossings with no entry, and drafted them. The
entries now name the reset ports (scheme reset), the status, handshake, reset
flags, line-release toggles and Gray pointers (synchroniser), the two FIFOs'
words and the ring's held values (qualified), the glitch-free mux's enable
requests (other) and ``ring_node_id`` (static). The second run showed that the
crossing reset handshake clears the synchronisers on both sides::

   fail synchroniser/u_intake.release_toggle: ... logic between stage 1
   (u_intake.u_release_sync.first_stage[0]) and u_intake.u_release_sync.q[0]
   takes u_intake.u_crossing_reset.fab_req_reset (a clear or an enable goes
   under gated_by)

The six reset outputs of ``u_intake.u_crossing_reset`` were added under
``gated_by``, and the third run passed with every reset synchroniser judged
under the reset scheme (design review R2-6). The mux entry and the strap are
taken on their reasons and printed as not verified; the rate-switch test
covers the mux.

Structure
---------

``dfi_address_p0[13:5]`` and ``dfi_ras_n_p0`` are constant, because phase 0
carries only column commands and a column address has 5 bits. They are listed
under ``[[allow]]`` with that reason.

RTL comparison
--------------

The rtl check reported::

   fail outputs: 46 of 948 outputs differ from the RTL: dfi_cs_n_p0, ...
   fail registers: 1971 of 14246 registers' next states differ from the RTL
   note: 306 registers of the RTL have no partner: u_sched.entry_wline[16][3], ...

while equiv and the gate-level bench passed on the same netlist. The
synthesis log and its memory report show why. Yosys took the scheduler's
unpacked per-entry arrays (``entry_op``, ``entry_id``, ``entry_tag``,
``entry_row``, ``entry_bank``, ``entry_wline`` and ``depend_q``) as memories,
and merged the 28 entries of each into two wide words (``entry_wline`` became
two words of 80 bits). The flops were then named by word and bit, so
``entry_wline[1][3]`` in the netlist is entry 16, bit 3, while the RTL register
of that name is entry 1, bit 3. The check paired registers by name, found
wrong partners, and every register fed by them differed in turn.

The arrays are now packed (commit d40f8da), which keeps one register per
entry and bit under its own name. The function is unchanged and every bench
run passes. Synthesis then gives 70,548 cells and 11,290 um2, against 69,565
cells and 11,203 um2 before. Where the extra cells come from was not
analysed.
