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
Iteration 1 left 547. In iteration 2 the router stopped on another pin::

   [ERROR DRT-1231] Pin u_resp.g_line\[19\].order\[5\]$_DFF_P_/SI does not have access point
   ECO: the router stopped with DRT-1231 on 1 pins, cleared 142 more nets and routes again

and the third try began again at iteration 0. It was ended by hand at 20:31,
49 minutes into the route step, since it could not end, be finished and be
signed off within the session. The ECO of 857f525 therefore has no result on
B8: its repair mends the slew and the hold margin, and its route step does
not converge.

What this shows
---------------

- Rerouting a routed database with the full detailed router costs as much as
  two or three of the first route's iterations before any marker is gone,
  and pins lose their access points as it goes, on nets that the ECO did not
  touch. Clearing the nets around each such pin moves the stop, not the
  cause.
- Both misses that the ECO was to mend are mended before routing from
  857f525 on: the test-mode net is repaired after the tree and at global
  route, where a new buffer costs no reroute, and the hold margin at the
  scan and port inputs is set there. The ECO is needed only where the routed
  extraction reads worse than the global route's estimate.
- The route step should change only what the ECO touched: route the changed
  nets alone, with every other net's wire held. That is not done yet.
