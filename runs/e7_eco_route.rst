E7: the ECO's route step routes the whole block again
======================================================

Run E5 showed that the ECO's route step, which ran the detailed router over
the routed database with only the changed nets cleared, did not converge:
iteration 0 began from 1,206 violations and pins lost their access points on
nets that the ECO had not touched. E7 asks whether the router can be held to
the changed nets, and changes the route step after the answer. It runs on
E5's databases (B8's routed database and the three repaired databases of the
ECO of 857f525), by hand, outside any make run.

Ripup mode 3
------------

The router's single-step interface (``detailed_route -single_step_dr``, then
``drt::detailed_route_step_drt`` with a ripup mode, then ``drt::step_end``)
takes a ripup mode for each step. The first step was run with mode 3 on E5's
repaired database, six threads, 38 changed nets and every other wire in
place. Mode 3 was accepted, and the step behaved as the stock first
iteration did in E5: the same climb of violations (140 at 30%, 222 at 60%,
301 at 80%, against 139, 221 and 290 in E5), 29 GB resident, which is a
whole-block route, and the same stop::

   [ERROR DRT-1231] Pin u_sched.entry_tag\[188\]$_DFFE_PP_/SE does not have access point

Track assignment, ahead of the first step, had assigned 393,860 vertical and
283,745 horizontal wires, every net of the block. The router of this build
therefore has no mode that keeps the routed nets and routes only the changed
ones. The experiment was ended there.

The route step from now on
--------------------------

- When no net changed and no signal net lost its wire in the repair
  sessions, the routed wires stand: the step writes the database, extracts
  it and times FUNC_HI, without routing. Run on B8's routed database as its
  own input (E7's second test, four threads, 2.4 minutes)::

     ECO: 0 nets changed, 0 nets without a wire
     ECO: no net changed, so the routed wires stand
     ECO: signal nets without a wire: 0, in the routed database: 0
     ECO: FUNC_HI after the route, slow corner: setup 55.5 ps (TNS 0.000 ns), hold 26.5 ps
     ECO: FUNC_HI after the route, fast corner: setup 223.7 ps (TNS 0.000 ns), hold 2.5 ps

- When any net changed, every signal wire is cleared, and the block is
  routed again from a new global route at the route stage's reservations
  and iteration limit, with the antenna check that the route stage makes.
  With no old wires there are no blocked access points, and the route is the
  one that converged in B8 (80.6 minutes on fourteen threads) with the ECO's
  few cells added. The step's own limit of four iterations and the DRT-1231
  retry are removed. This path is not yet run: it needs a detailed route of
  its own, and the first run that uses it is the next closing run.

What this costs
---------------

An ECO that changes anything now costs a second whole detailed route,
about 80 minutes, on top of the repair sessions. The repairs before routing
(slew with the test mode free after the tree and at global route, and the
hold margins there) are meant to leave the ECO nothing to change, in which
case it costs only its timing sessions.
