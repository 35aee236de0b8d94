B1: clock trees and repair after the tree
=========================================

The back-end stages ``make cts`` and ``make cts-repair`` (flow/cts.tcl and
flow/cts_repair.tcl) ran on the placed database of P4, which differs from P5 only in
the eight stale scan_out buffers. They build the ck_ctl
tree from the glitch-free mux in the southwest corner with SLVT buffers, hang
the macros' clock pins on the register tree, read the mode constraints again
with the tree built, and repair setup and hold at the slow and fast corners.
The stage scripts were still being tuned while they ran, so the committed
scripts may give slightly other figures. Figures at the slow corner with the
late derate and placement parasitics::

   clock       sinks  insertion   earliest     skew   macro pins
   ck_fab       2259      236.0      199.8     36.2     228..235
   ck_ctl      11861      360.0      297.8     62.3     298..331
   ck_ring       297      121.2      117.7      3.5            -

Setup and hold slack after the repair, in ns:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - ck_ctl setup
     - ck_fab setup
     - worst hold
   * - FUNC_HI slow
     - +0.072
     - +0.001
     - +0.027
   * - FUNC_HI fast
     - +0.527
     - +0.191
     - +0.010
   * - FUNC_LO slow
     - +1.056
     - +0.001
     - +0.027
   * - SHIFT slow (ck_scan)
     - +1.533
     - 
     - +0.007

Skew meets the 80 ps budget in every domain, macro clock pins included. The
ck_ctl insertion of 360 ps misses the specification's 350 ps by 10 ps; the
tree behind the mux is the next thing to shorten. The global route, detailed
route, final and GDS stages (flow/global_route.tcl, detail_route.tcl,
final.tcl, gds.tcl) are written but have not yet run to completion, because
global routing of this placement overflows in the macro band
(p4_queue_depth.rst).
