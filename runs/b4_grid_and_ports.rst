B4: register-file grid, clock and scan port buffers, kept registers
===================================================================

B4 answers the misses of sign-off run S2 that lie before detailed routing. It
ran ``make signoff THREADS=8 BACKEND_THREADS=10 SIGNOFF_ARGS=--record`` in a
clean clone of commit 3f5ecc0, and was resumed in the same clone after each
fix below. make reran only the stages whose inputs had changed: the back end
from the repair stage after d4ebcfe, from the clock trees after 0bb0829 and
c12ff29, and from global routing after 9cca0af. The last invocation, at
9cca0af, added ``THREADS=12 BACKEND_THREADS=12 ROUTE_ITERATIONS=0 ECO=0``.
Run S3 is its sign-off.

Grid
----

S2 measured 7.26% drop on VDD and 10.59% on VSS, against 2%. Its current file
showed the cause. Each register file draws about 7 mA per rail through its
M4 pin rails, and the core's 5.4 um M5 stripes crossed each file once or
twice, so a few single cuts carried it::

   M4-M5 via  1.23e-03 A at (202.26, 51.50)
   M5-M6 via  2.78e-03 A at (153.66, 51.27)
   M6-M7 via  5.00e-03 A at (156.06, 72.87)

At 11.8 ohm a V4 cut, 1.2 mA is 14 mV on its own. The drop map was 3 mV to
5 mV west of the keep-out and 30 mV to 74 mV in the macro row.

flow/pdn.tcl now gives each register file its own M5 stripes every 2.16 um
and M7 straps every 4.32 um, so each pin rail has four cuts a net, and puts
the M8 and M9 straps at 10.8 um instead of 21.6 um. A comparison of the two
grids with OpenROAD's own solver on the placed database of B3, with S2's
instance powers, showed the drop over the register files falling from 32 mV
to 5 mV, and the worst drop elsewhere falling by about 40%. The cells in the
channels between files read 95 mV to 190 mV with both grids in that solver,
where S2 read at most 51 mV, and the solver read 20 mV to 50 mV even west of
the keep-out, where S2 read 3 mV to 5 mV. So only the comparison counts, and
the channels stay in doubt. Sign-off has not yet judged the new grid.

Clock and scan ports
--------------------

S2's clocks and electrical checks found the PHY clock pins driving the mux's
four registers and a clock gate directly, and five scan ports with no buffer.
The tree script now replaces the builder's buffers at each PHY pin with one
BUFx12f, the scan stitching gives each of the 16 scan ports its own buffer,
and ck_scan gets a BUFx12f every 50 um on its way to the north muxes, since no
mode builds a tree for it and S2's worst slew (0.549 ns) was at the ck_fab
mux's scan input. The PHY buffer adds about 12 ps to ck_ctl's insertion at
placement parasitics (30.8 ps to the mux registers).

With the scan clock buffered, the ck_fab tree became the deepest in shift,
and the shift repair stopped on an error, because balancing had to delay the
ck_ctl mux, whose scan input comes through the test-mode AND. Commit d4ebcfe
lets the balancing follow that AND.

Registers kept in synthesis
---------------------------

S2's rtl check found 169 RTL registers without a partner. Synthesis had
merged registers that hold equal values: the chip selects into other command
bits, 43 of the 64 write-mask bits into others, the top bits of the Gray
pointers into the binary counts, and some single bits. flow/synth_keep.tcl
marks every register kept. Synthesis now gives 70,921 cells and 14,505 flops
(70,548 and 14,405 before), 0.3% more area, and 54.1% starting utilisation in
the frozen outline. The rtl check passed on the floorplan database of this
netlist (all 948 outputs, 14,515 next states and 1,152 macro inputs proved).

Margins
-------

A 25 ps hold margin in shift inserted 10,741 hold buffers on the scan paths,
against 1,707 at 10 ps in B3, so shift went back to 10 ps (commit 0bb0829)
and 932 were inserted. Setup is repaired with a 20 ps margin.

Global route
------------

The first global route reserved 0.3 of M2, 0.15 of M3, 0.1 of M4 and 0.05 of
M5 to M7, to move wires off the crowded lower layers. It needed two rounds of
30 extra iterations and dropped the non-default rule of one clock net, and
ended with no overflow::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: delaynet_1_ck_ctl
   [INFO GRT-0018] Total wirelength: 1477160 um
   [INFO GRT-0303] Global routing runtime = 00:54:30

.. list-table::
   :header-rows: 1

   * - Layer
     - B3 demand (tracks)
     - B4 first route demand
     - B4 capacity after reservation
   * - M2
     - 295,006
     - 310,198
     - 542,917
   * - M3
     - 637,052
     - 612,150
     - 913,853
   * - M4
     - 258,246
     - 364,069
     - 723,657
   * - M5
     - 370,618
     - 439,877
     - 779,123
   * - M6
     - 72,702
     - 213,347
     - 549,579
   * - M7
     - 182,888
     - 235,161
     - 586,056

The wire grew by 22% over B3 (1,206,796 um), and the slew repair that
follows, which reroutes each changed net incrementally, spent 15 minutes in
FastRoute's overflow checks without finishing its first pass. The run was
stopped and global route went back to B3's reservation (0.2 on M2 only,
commit c12ff29).

With B3's reservation, global route ended with no overflow after 6 minutes
50 seconds. The repair after it, with a 20% slew margin, again sat in the
incremental router: each repeater that ``repair_design`` inserts reroutes its
nets and recounts the overflow of the whole grid::

   #1  grt::FastRouteCore::getOverflow3D()
   #4  grt::GlobalRouter::updateDirtyRoutes(bool)
   #5  est::EstimateParasitics::ensureWireParasitic(...)
   #6  rsz::Resizer::resizeToTargetSlew(...)

Its first pass had not ended after 5 minutes, where B3's repair, without the
margin, took a few. The margin was dropped at global route (commit 9cca0af),
and the route resumed from there.

Clock trees and repair
----------------------

.. list-table::
   :header-rows: 1

   * - Placement parasitics, SS with the late derate
     - ck_ctl insertion
     - ck_ctl skew
     - ck_fab insertion
     - ck_fab skew
     - ck_ring skew
   * - B3
     - 345.3 ps
     - 54.0 ps
     - 228.1 ps
     - 28.9 ps
     - 5.3 ps
   * - B4
     - 350.0 ps
     - 47.9 ps
     - 268.6 ps
     - 55.8 ps
     - 3.8 ps

The ck_fab tree grew by 40 ps of insertion and 27 ps of skew on the new
placement, with its latest sink in the response slots, and stays within the
350 ps and 80 ps budgets. The repair passes inserted 4,357 hold buffers in
the functional mode and 932 in shift, and ended with +21.9 ps of setup and
+10.0 ps of hold in FUNC_HI at placement parasitics. In shift the ring mux
took eight delay buffers and the ck_ctl mux one.

Global and detailed route
-------------------------

Global routing with B3's reservation ended with no overflow at 40.5% of the
resources (1,270,703 um). Its repair fixed 358 slew violations with 755
buffers, 255 setup endpoints and 771 hold endpoints (891 buffers), and the
reroute of the changed nets left -51.3 ps of setup, -2.05 ns TNS and +8.2 ps
of hold in FUNC_HI on the routed estimate. The global-route stage took 27
minutes.

So that sign-off could run within the session, detailed routing was stopped
after its first iteration (``ROUTE_ITERATIONS=0``, 12 threads, 37 minutes,
31 GB at the peak), and the ECO stage was left out (``ECO=0``)::

   [INFO DRT-0199]   Number of violations = 87907.
   Short                0   7647    752   8226    175   2659    180   2128     56    402     31    296
   eolKeepOut           0  15969      0   8607      0   5616      0   1924      0    270      0     57

Nine tenths of the violations are on M2 to M4 again, as in B3 (74,990 after
the same iteration). The final database holds 81,400 cells in 11,806 um2,
14.7% more cells than placement, and 1,130,778 um of wire.

Sign-off (S3)
-------------

``make signoff`` then ran the testbench and ``signoff run signoff/dcc.toml
--record`` on B4 (12 threads).

.. list-table::
   :header-rows: 1

   * - Check
     - S2 on B3
     - S3 on B4
   * - rtl
     - 1,767 of 14,369 next states unproved, 169 RTL registers unpaired
     - passes, every register paired
   * - ir
     - VDD 7.26%, VSS 10.59%
     - VDD 5.42%, VSS 6.68%, worst at ``macro_clock_7`` (195.97, 74.25)
   * - electrical
     - 3,077 pins over 0.32 ns at SS, seven ports with no buffer
     - 4,284 pins over 0.32 ns at SS (worst 0.661 ns at a scan input), every port buffered
   * - slack
     - FUNC_HI setup -0.071 ns (24 endpoints), SHIFT hold -0.032 ns (163)
     - FUNC_HI setup -0.078 ns (339), output -0.010 ns, hold -0.007 ns (6, 7 in SHIFT)
   * - clocks
     - PHY clocks drive four registers with no tree
     - every tree item passes; ck_fab port skew 51.5 ps against 50 ps at SS on one of 673 port registers
   * - structure
     - passes
     - eight stale scan_in nets (fixed in commit 872015a, not rebuilt)
   * - lvs
     - 1,022 shorts
     - 2,293 shorts
   * - routing
     - 28,445 router violations
     - 87,907 router violations

The grid's worst drop moved from the register files' pins into the 4 um
channels between files, where the register files' clock buffers stand.
pdngen cuts the core's M5 stripes inside each file's 2 um halo, and the 5.4 um
stripe pitch leaves no stripe inside a 4 um channel, so its rails are fed
only along the rows. The channels need their own stripes, or the halo must
let the core stripes through.

The scan_in ports were buffered by moving each port onto a new net, which
left the old net, still named after the port, driven by the buffer. The
netlist that sign-off writes then reads the port as driven twice, and three
hold buffers on those nets as undriven. The scan shift check flags the same
nets. Commit 872015a keeps the port on its own net and moves the loads. The
slew misses sit mostly on scan inputs and grew with the shorter route, and
the setup misses spread to 339 endpoints where global route had left -51 ps.

The verdict was SIGNOFF FAIL: 18 checks passed, rtl failed only because its
pending row should have gone, structure failed on the stale nets, and seven
checks were open on their pending rows. Power was 99.0 mW in FUNC_HI. The
ck_fab tree's skew grew from 29 ps to 56 ps on the new placement (see Clock
trees and repair), which put one port register 1.5 ps over its port skew
limit.

After sign-off, ``tests/run_all --strict`` passed five of its six checks and
failed scan_shift on the stale nets, and ``make views`` wrote the hand-off
views (GDS, LEF, Liberty at both corners, netlist, SPEF and each mode's SDC),
so ``make signoff`` ended with status 2.

Not run: the full detailed route and the ECO stage, so routing, lvs, drc,
slack and electrical are judged on a route that is known to be unfinished.
