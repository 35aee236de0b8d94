E5: the routed ECO on B8's database
===================================

Sign-off S5 left two timing classes open on run B8's routed database, both
small: one hold miss of 2.2 ps at SS in SHIFT and 27 pins over the slew
limit, 20 of them on the test-mode net. B8's own ECO stage had stopped on a
pin without an access point. E5 runs the ECO stage of commit 857f525 by hand
on a copy of B8's routed database (9_route.odb), in a folder of its own with
B8's synthesis linked in, on fourteen threads for the route step. It is not
part of B8 or of release 1.0.

Repair
------

The three repair sessions, one a mode, as the stage runs them::

   ECO: FUNC_HI before the repair, fast corner: setup 222.2 ps (TNS 0.000 ns), hold 2.5 ps
   ECO: FUNC_HI added 12 cells, resized 2, swapped 0 to another Vt, moved 1
   ECO: FUNC_HI after the repair, fast corner: setup 222.9 ps (TNS 0.000 ns), hold 6.2 ps
   ECO: SHIFT before the repair, slow corner: setup 994.7 ps (TNS 0.000 ns), hold 5.2 ps
   ECO: SHIFT added 7 cells, resized 0, swapped 0 to another Vt, moved 0
   ECO: SHIFT after the repair, slow corner: setup 994.7 ps (TNS 0.000 ns), hold 7.6 ps
   ECO: SHIFT after the repair, fast corner: setup 1070.3 ps (TNS 0.000 ns), hold 6.1 ps
   ECO: FUNC_LO needs no repair

With the test mode free for the slew repair, FUNC_HI found three nets over
the limit less its 5% margin and put in four buffers: the port buffer of
``test_mode`` became a BUFx3 that drives the five nearby gates and a BUFx16f
towards the three clock muxes. Eight hold buffers went in at the 6 ps
margin in FUNC_HI and seven in SHIFT; 38 nets changed.

Route
-----

The route step's detailed router stopped at 80% of its iteration 0 with the
same error as in B8::

   [ERROR DRT-1231] Pin u_sched.entry_tag\[188\]$_DFFE_PP_/SE does not have access point

No cell near that flop moved or changed: the 33 cells within 1.5 um of it
stand where they stood in 9_route.odb. With only the pin's own net cleared,
the second try stopped at the same pin (first attempt of E5, ended at the
retry). Clearing also the signal nets of every cell within 1.5 um, 151 nets
in all, let the router pass the pin.

Its iteration 0 ended with 1,206 violations, against none in the routed
database: the route step runs the router over the whole die, and the nets
that it rips up in the regions of the changed nets come back with markers.
At this record's commit the step was in its iteration 1 of the four that the
stage allows, so whether it converges, and the sign-off of its result, are
not known yet.
