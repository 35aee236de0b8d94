E3: hold at the scan inputs, slew, and the ck_fab port registers
================================================================

Sign-off S4 failed hold at FF, slew at SS and the ck_fab port skew on run
B5's final database. This record traces each miss through B5's own
databases (placement, global route, detailed route, final) and S4's
reports, and describes the back-end changes that followed. Every figure
below was measured on copies of B5's databases with the stage scripts or
short timing sessions run by hand; no new run went through sign-off.

Hold at FF
----------

S4 reported::

   hold/FUNC_HI/FF  -0.019017 ns, u_resp.g_line[13].header[50]$_DFF_P_/QN to
                    u_access.u_rdata.upper_half[18]$_DFFE_PP_/SI; 11 of 29533 endpoints miss
   hold/SHIFT/FF    102 endpoints miss

The hold slack of every register data pin was taken at the fast corner on
three sets of parasitics: the global route's estimate (8_grt), the routed
database extracted by the flow (9_route), and S4's own extraction of the
final database. The flow's extraction and S4's read the same figures on
the same database (setup -16.09 ps, hold -10.96 ps, 4,178 slew pins at SS
on 10_final), so the second comparison measures what the ECO did, not a
difference of extraction.

.. list-table:: Hold slack lost between two parasitic sets, FF (ps)
   :header-rows: 1

   * - Pins
     - From, to
     - 99%
     - 99.9%
     - Most
     - Failing at the end
   * - 14,388 SI
     - global route, routed
     - 5.9
     - 12.8
     - 16.8
     - 4
   * - 14,494 D, SHIFT
     - global route, routed
     - 16.3
     - 20.5
     - 22.5
     - 93
   * - 14,388 SI
     - routed, final (S4)
     - 1.5
     - 51.6
     - 90.6
     - 11

Three causes are behind S4's misses:

- Ten of the eleven scan inputs that fail in S4 had 18 to 72 ps of slack
  on the routed database. They lost it in B5's ECO, whose Vt swaps left
  367 nets without a wire (upper_half[18] SI: 71.6 ps routed, -19.0 ps in
  S4). Commit dbe773c already keeps those wires.
- Routing itself took up to 16.8 ps from a scan input. Three of the four
  that failed on the routed database (-0.1 to -0.4 ps) are l3_rsp_data
  registers on the response port's clock branch, which arrived late after
  routing (see below).
- 91 of S4's 102 SHIFT misses are data inputs, not scan inputs: 85 of them
  are u_ring.cfg from u_ring.hold, the others synchroniser first stages.
  These paths cross clock domains, so only SHIFT times them, and the global
  route's hold repair ran in FUNC_HI alone. They lost up to 22.5 ps in
  routing.

The scan inputs now get a hold margin of their own, 20 ps, set from the
largest loss above with 3 ps to spare. Had every scan input been raised
to 20 ps at global route, the worst routed scan input would have kept
+4.4 ps (at 15 ps, -0.3 ps). Because repair_timing takes one margin for
every endpoint, the flow inserts the delay cells itself (repair_scan_hold in
flow/backend_common.tcl): each scan input under the margin gets the
shortest HB cell whose fast-corner delay covers the shortfall, right at
the pin, after the tree's repair passes and again at global route. The
flop's output keeps its other loads, so the cell delays only the shift
path. On B5, 5,186 scan inputs were under 20 ps at global route. Run by
hand on B5's repaired tree (7_repair, FUNC_HI, placement estimate), the
procedure took 72 s and three rounds (5,122 pins, then 4, then none) and
left every scan input at 20.0 ps or more::

   Scan hold round 1: 5122 scan inputs under 20 ps
   Scan hold round 2: 4 scan inputs under 20 ps
   Scan hold round 3: 0 scan inputs under 20 ps
   Scan hold cells inserted: 5126

The worst hold slack elsewhere moved from 10.0 to 9.0 ps. The hold cells
are SLVT, so on B5's count these 5,126 cells would raise the SLVT share
from 11.7% to about 17%.

The routed ECO now repairs hold in every mode (below).

Slew and capacitance
--------------------

S4 reported 4,178 pins over the 0.32 ns limit at SS, the worst at
u_access.u_wdata.staging[320] SI (0.614 ns). The flow's own report of the
same database with its own extraction gives the same count and the same
worst pin (0.614 ns), so the flow and sign-off do not differ here. The gap
lies between the estimates that the repairs work on and the routed wires:

.. list-table:: Slew at B5's 4,257 routed violators, routed over estimated
   :header-rows: 1

   * - Estimate
     - Median
     - 90%
     - 99%
     - Violators that the estimate put under 0.32 ns
   * - placement (7_repair)
     - 1.55
     - 2.11
     - 2.83
     - 4,223
   * - global route (8_grt)
     - 1.34
     - 1.49
     - 1.66
     - 4,190

On nets of 10 to 40 fF the extracted capacitance is 1.24 to 1.34 times the
global route's estimate (median), with the resistance unchanged. The tree's
repair passes now run repair_design with a 25% slew and capacitance margin,
and the routed ECO repairs slew again on the extracted wires with 5%.

1,173 of the routed violators are scan inputs, and most of the rest sit on
the same nets: the scan chains are not ordered by placement. The Manhattan
distance from each scan input to the output that feeds it, on B5's final
database, has a median of 21 um; 4,656 stitches are longer than 50 um and
386 longer than 100 um, 490 mm in all against 1,138 mm of routed wire. The
longest run from the south band to the north band at almost the same x::

   114.5 um  u_access.u_wdata.dfi_wrdata[430] SI (170.6, 5.0) <- u_resp.u_desc_fifo.words[3][32] (171.4, 118.7)
   114.4 um  u_resp.u_desc_fifo.words[5][29] SI (182.5, 117.0) <- u_access.u_wdata.dfi_wrdata_mask[55] (183.2, 3.4)
   113.5 um  u_sched.entry_tag[643] SI (71.1, 116.8)            <- u_access.u_wdata.staging[149] (73.1, 5.3)

flow/global_place.tcl sorts each domain's flops by band and then sorts the
result again by the signed x. The second lsort is stable, so x decides the
order and the band only breaks ties: the chains run down the columns of
the die, not along the bands. Sorting by x first and by band second gives
the intended serpentine. Replayed on B5's placement, that order has a
median stitch of 2.75 um, 7 stitches over 50 um and 49 mm in all. The
first flop of chains 0, 2, 5 and 6 lies 150 to 277 um from its scan_in
port, so cutting the chains at band ends near the west edge would also
help. flow/global_place.tcl was not changed here.

ck_fab port skew
----------------

S4 reported 93.4 ps against the bound of 50 ps at SS, 18 of 673 port
registers over, while tests/clock_budget reported 44.0 ps of ck_fab skew
on the same final database. The two measures differ as follows:

.. list-table::
   :header-rows: 1

   * -
     - tests/clock_budget
     - sign-off, clocks
   * - sinks
     - every register and register file clock pin of the clock
     - the registers on timing paths to and from the ports (673 for ck_fab)
   * - arrival
     - late (5% late derate applied to early arrivals too)
     - midway between early and late, with the SDC's derates
   * - figure
     - latest minus earliest of the report's total latency
     - largest distance from the mean over the clock's registers
   * - corner
     - slow
     - SS, TT and FF
   * - parasitics
     - extracted in the session, never read back
     - S4's extraction

The parasitics decide it. extract_parasitics annotates nothing for the
timer, so clock_budget timed every wire as zero: the net
clknet_2_0_0_u_resp.out_clock carried 15.2 fF (its pins) and no wire
delay, against 61.7 fF and 83 ps to clkbuf_leaf_41 with the extracted
wires. With the wires, a session on the final database and the flow's
own SPEF reproduces S4 to 0.1 ps (mean 209.7 ps, l3_rsp_data[80] at
303.1 ps, 18 over).

The total latency of report_clock_latency was wrong as well for the
generated clock ck_ctl: it adds the source latency to network latencies
that already count from the PHY clock pin, so the mux path was counted
twice (437.6 ps against the register's arrival of 375.6 ps). ck_fab has no
source latency and was not affected.

tests/clock_budget.tcl now writes the extraction to a scratch SPEF and
reads it back, and takes the earliest and latest network latency. On B5's
final database it fails, where it had passed::

   FUNC_HI  ck_ctl            301.2     375.6    74.4  insertion over 350
   FUNC_HI  ck_fab            191.3     326.4   135.1  skew over 80
   SHIFT    ck_scan_ctl       332.2     413.2    81.0  skew over 80
   clock_budget FAIL: 5 domains over the limits (insertion 350 ps, skew 80 ps) in .../10_final.odb

The port registers drifted from the mean at each stage after the tree:

.. list-table:: Farthest ck_fab port register from the mean (ps, SS)
   :header-rows: 1

   * - Stage
     - Offset
     - Over 50 ps
     - ck_fab late spread
     - ck_ctl latest
   * - repair, placement estimate
     - 20.9
     - 0
     - 55.8
     - 349.9
   * - global route estimate
     - 71.7
     - 13
     - 97.7
     - 369.7
   * - routed, extracted
     - 94.9
     - 18
     - 121.5
     - 375.9

The tree was balanced at placement and lost that balance in routing. Over the 1,947
clock nets, the extracted resistance is 1.72 times the placement estimate
on M5 and the capacitance 1.18 times (median). Most of that is a uniform
shift of the short leaf nets; the skew comes from a few long nets that
routing stretched. The response port's branch net above spans 116 um
across the register file row to nine leaves; its capacitance went from
26.9 fF (placement) to 38.3 fF (global route) and 47.2 fF (routed), which
put the l3_rsp_data registers up to 95 ps after the mean.

Two attempts to give the L3 port registers branches of their own in
flow/cts.tcl, rooted at their centre or beside the net's driver, made the
builder balance a deeper branch against the rest: it inserted 62 to 64
delay buffers and ck_fab insertion rose to 423 to 426 ps (skew 94 to
109 ps). The branches were dropped. Estimating clock wires at the measured
1.72 and 1.18 times M5 put ck_ctl at 415 ps after the tree, which is closer
to what routing gives but beyond the budget, so the estimate was left on
M5.

The port registers' offset from the mean is now part of every clock
report (report_clock_tree), next to the skew over all sinks, so that the
global route's report shows the drift before detailed routing. Both
figures on one database, B5's placement through the current
flow/cts.tcl, at placement parasitics and SS:

.. list-table::
   :header-rows: 1

   * - Report
     - ck_fab port registers, farthest from the mean
     - ck_fab skew
     - ck_ctl latest
   * - flow/cts.tcl, clock wires on M5
     - 20.8 ps (l3_rsp_data[63])
     - 55.8 ps
     - 350.0 ps
   * - tests/clock_budget, the platform's clock wires
     - not measured
     - 135.3 ps
     - 432.3 ps
   * - B5 routed and extracted, for comparison
     - 93.4 ps (l3_rsp_data[80])
     - 135.1 ps
     - 375.6 ps

On a placed database the two reports still disagree, because
clock_budget estimates clock wires at the platform's 51 ohm/um and the
flow at M5's 19 ohm/um.

Routed ECO
----------

flow/eco.tcl now repairs on the extracted wires and routes only what
changed. Because the register-based port budgets of two modes cannot
share an OpenSTA session (an input delay with a reference pin can be
neither replaced nor removed), the stage runs one OpenROAD session for each
step: extraction, FUNC_HI (slew and capacitance, setup by sizing, Vt and
pin swaps, hold, scan inputs), SHIFT and FUNC_LO (hold and scan inputs,
skipped when the mode has nothing under the margin), and the route. Each
repair session loads the stored global routes and puts the router in
incremental mode, legalises only the new and resized cells with every
other cell locked, and writes its database. The route session clears the
wire of every net whose pins changed, moved or changed shape against the
routed database, runs the global and then the detailed router, and stops
if any signal net has no wire that had one before (the check of dbe773c).
The router is capped by eco_route_iterations, and DRT-1231 clears the
named nets and routes again.

On a copy of B5's routed database (four threads, the detailed router
capped at iteration 0):

.. list-table::
   :header-rows: 1

   * - Step
     - Changes
     - Before, SS setup and FF hold (ps)
     - After, in the session (ps)
     - Minutes
   * - extraction
     - SPEF of the routed wires
     -
     -
     - 1.3
   * - FUNC_HI
     - 2,014 buffers on 1,544 slew and capacitance nets, 5 size-ups and 18
       Vt swaps on 249 setup endpoints, 27 hold buffers
     - -103.1 (TNS -4.911 ns), -0.4
     - +2.8, +2.5
     - 5.8
   * - SHIFT
     - 122 hold buffers (u_ring.cfg and the synchroniser first stages)
     - hold -15.1
     - hold +2.0
     - 22.6
   * - FUNC_LO
     - none, nothing under the 2 ps margin
     - hold +2.5
     -
     - 2.6
   * - route
     - 3,816 nets changed, 3,862 without a wire
     -
     - not reached
     - 73, unfinished

In full, the FUNC_HI session read setup at -103.1 ps (SS) and +113.7 ps
(FF) and hold at +21.1 ps (SS) and -0.4 ps (FF) before its repair, and
+2.8, +189.0, +21.1 and +2.5 ps after it. The figures after a repair are
the session's own and are not to be trusted: the nets that a step changes are timed on a placement estimate
while the rest keep their extracted wires, and the FUNC_LO session read
-36.9 ps of setup at SS (TNS -1.177 ns) on the database that the FUNC_HI
session had left at +2.8 ps. Only the route step's extraction counts.

The route step did not finish, so the slack after the route and the wire
check on a routed result were not measured. Both times it was ended from
outside the session with signal 15: once in iteration 0 at 60% (36 minutes
in, 31.8 GB, 46,334 violations counted, most of them B5's own), and once,
run alone from the repaired database, at 10% after 41 minutes in all
(21.9 GB). The whole stage had run 105 minutes by then (peak 32.9 GB).

The global router's load of the stored routes, silent in the log, took
most of the SHIFT step and about 20 minutes of the route step. The
detailed router then ran pin access and track assignment over the whole
design (435,792 vertical wires), so an ECO costs about one iteration of
the full route, however few cells change.

Three earlier attempts decided the stage's form:

- With the stored global routes as the estimate of changed nets, the slew
  repair stopped with ``[ERROR RSZ-0074] Failed to build tree from global
  routes for pin '_115514_/Y' and net '_062272_' ... found route to 3 pins,
  expected 4``. The stage then failed as it must: ``9_eco.odb was not
  written``. Changed nets are now estimated from the placement.
- Without any estimate the resizer fell back to wire load models
  (``[WARNING EST-0027] no estimated parasitics. Using wire load models``)
  and its own report showed -421.9 ps after its repair.
- With the functional mode last and a 5 ps margin, the FUNC_LO session
  found 1,606 endpoints under the margin and inserted 2,437 hold buffers.
  The functional mode now goes first, and the margin is 2 ps, since the
  flow's extraction and sign-off's read the same slack on the same
  database.

The wire check stops the stage on a bad input. With the routing left out
of a copy of the script (eco_bad.tcl)::

   ECO: 3816 nets changed, 0 of them lost their old wire, 3862 nets to route
   Error: eco_bad.tcl, 250 the ECO left 3862 signal nets without a wire, against 0 in the routed database

and no database was written.

What was not checked
--------------------

- No changed stage ran through sign-off, and no run went from placement to
  GDS with these changes. The tree's repair passes and the global route
  were not run as stages with the new margins, so the slew repair's cost
  and the scan hold cells inside the global router's incremental mode are
  unmeasured.
- The scan hold margin and the slew margin rest on B5 alone. The
  stitching fault makes most of B5's long scan nets, so the losses will
  shrink once the chains follow the bands.
- FUNC_LO is repaired only in the ECO. Its hold paths are FUNC_HI's but for
  the mux's own flops, and S4 read the same hold figures in both modes.
- The ECO's detailed route on B5 was capped at one iteration, because B5's
  route had left 24,224 violations that the router works on as well. Its
  time and its violations say little about a converged route.
