E8: the ECO routed from the stored global routes, and sign-off S7
=================================================================

In run B9 the ECO's route step ran a new global route before routing the
block again, and sign-off S6 found hold at -15.1 ps in SHIFT on paths that
had +9.6 ps on the routed database (runs/b9_closing_run.rst). Commit 36c9f8d
routes from the global routes that the repaired database holds. E8 is
``make signoff`` in a clean clone of 36c9f8d into which B9's databases and
stamps up to the detailed route were copied, on the same thread counts::

   make signoff THREADS=8 BACKEND_THREADS=14 SIGNOFF_ARGS=--record

Every stage up to the route kept its stamp, so the ECO onward ran again
from B9's routed database. Sign-off S7 is its ``signoff run``.

ECO
---

The three repair sessions gave exactly B9's figures and cells (6, 22 and 1
cells in FUNC_HI, SHIFT and FUNC_LO, 57 changed nets). The route then
followed the route stage's own routes far more closely:

.. list-table::
   :header-rows: 1

   * - Figure
     - Route stage (B9)
     - ECO, new global route (B9)
     - ECO, stored routes (E8)
   * - wires after track assignment
     - 391,176 and 281,778
     - 391,420 and 282,015
     - 391,235 and 281,805
   * - violations after iteration 0
     - 32,086
     - 32,444
     - 32,018
   * - violations after iteration 1
     - 5,222
     - 5,080
     - 5,220
   * - last iteration, minutes of routing
     - 4, 49.4
     - 7, 50.5
     - 8, 51.5
   * - FUNC_HI after the route, SS setup / FF hold (ECO's timing)
     - +27.7 / +3.9 ps
     - +28.3 / +6.8 ps
     - +19.7 / +6.4 ps

The flow's own timing of SHIFT on E8's routed ECO database read +6.2 ps of
hold at SS and +5.6 ps at FF at the worst endpoint, against -15.1 ps after
B9's ECO.

Sign-off S7
-----------

Hold is met in every mode and corner: the slack check failed only on
S6's pending row, which no longer matches anything. One class stays open:

- electrical: 46 pins over the 0.32 ns slew limit at FF, worst 0.339 ns
  at ``_110283_`` B, and 13 at TT by at most 1.8 ps; none at SS. The
  pins lie on two nets, ``net28427`` (88 pins, driven by the BUFx16f
  ``wire28428``) and ``net6434`` (71 pins, the BUFx10 ``place6435``). In
  S6 the same two nets had five pins over at FF, by at most 2.6 ps. The
  ECO's repair holds slew 5% under the limit on the routed database, and
  the routes of these long nets change by about as much when the block is
  routed again.

The final layout by unit is runs/e8_layout.png, and the worst path of each
mode, corner and check in S7 is in runs/e8_worst_paths.rst (``make
worst-paths RUN=E8``).

What stays unchecked
--------------------

E8 is not one clean invocation: its stages up to the route are B9's, made
at commit 04a2926, whose back-end scripts for those stages equal
36c9f8d's byte for byte (the stamps show it). The ECO's repair still judges
slew on the routed database before the block is routed again, so a net
near the limit can end over it, as here.
