E1: timing ECO trials on the B3 database
=========================================

The ECO stage (flow/eco.tcl) reads the routed database, extracts it with the
platform's rules, repairs against the extracted parasitics in FUNC_HI with
``scan_en`` free, legalises the new and resized cells with every other cell
locked, and routes the changed nets with the incremental global router and
the detailed router. It was tried three times on the routed database of run
B3 (28,445 router violations left), with the detailed route of the changed
nets left out, since on B3 it would have worked through every old violation
too.

The extraction agreed with sign-off. The session read the same worst setup
slack as run S2::

   worst slack max -71.41
   worst slack min 4.48
   tns max -738.75

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Repairs
     - Cells added or resized
     - Incremental global route
   * - 1, no stored routes loaded
     - slew (2,386 violations, 3,813 buffers in 2,379 nets), setup, hold
     - 3,936
     - stopped after 50 minutes, still in maze routing
   * - 2, stored routes loaded
     - the same
     - 3,936
     - stopped after about 10 minutes, still in maze routing
   * - 3, stored routes loaded
     - setup (16 endpoints, 3 cells resized), hold (105 endpoints, 30 buffers)
     - 110
     - seconds

In trial 1 the session started the incremental router without the routes
that the database keeps, so it routed the changed nets against an empty
demand map and kept ripping them up. Loading the stored routes first
(``global_route`` returns at once when the database holds routes) fixed the
map, but 3,813 new buffers still kept the router busy. After the slew repair,
setup had only 16 failing endpoints, and the setup repair reported +1.3 ps on
them::

   [INFO RSZ-0094] Found 16 endpoints with setup violations.
   final |  0 |  3 |  0 |  0 |  0 | +0.0% |  1.261 |  0.0 |  0.0 |  0 | u_access.u_cmd.head_tag\[0\]$_SDFF_PP0_/D

So most of B3's setup miss came from slow transitions on wires that the
unfinished route had stretched, not from logic depth.

Fix
---

The ECO stage now loads the stored routes and repairs setup and hold only.
Slew is repaired at global route with a 20% margin (flow/global_route.tcl),
where the incremental router has the whole design in view. In trial 3 the
incremental router also dropped the wires of the nets that it rerouted, so
the stage counts the nets left without wires rather than those it dropped.

Not run: the detailed route of the changed nets, and a sign-off of the
result. The ECO stage first runs in full in run B4.
