E9: late ck_fab leaves fed from earlier tree points, the ECO's slew margin and its checks after the route
=========================================================================================================

Three experiments on run B9's databases, each in a scratch folder with the
scripts of the commit that carries this record, four threads each. They
answer the two findings that E8 and sign-off S7 left open: the project's
clock check missed ck_fab skew (90.0 ps against 80 ps), and sign-off's
electrical check found 46 pins over the 0.32 ns slew limit at FF.

ck_fab's late leaves
--------------------

Read on E8's final database at SS with its extracted wires (the late
derate on both edges, as ``tests/clock_budget`` reads it), the latest ck_fab
registers all hang on five leaves, and all five are fed from one branch
buffer far to their west:

.. list-table::
   :header-rows: 1

   * - Leaf
     - Place (um)
     - Registers
     - Latest arrival (ps)
     - Latest register
   * - clkbuf_leaf_50_ck_fab_root_regs
     - 193.3, 72.9
     - 20
     - 267.4
     - u_resp.release_toggle[13]
   * - clkbuf_leaf_49_ck_fab_root_regs
     - 193.3, 78.3
     - 20
     - 257.5
     - u_intake.u_crossing_reset.u_ctl_flags.first_stage[2]
   * - clkbuf_leaf_48_ck_fab_root_regs
     - 156.5, 69.7
     - 20
     - 247.8
     - u_resp.release_toggle[25]
   * - clkbuf_leaf_47_ck_fab_root_regs
     - 132.8, 73.2
     - 9
     - 246.0
     - u_intake.wbuf_wdata[245]
   * - clkbuf_leaf_51_ck_fab_root_regs
     - 139.6, 64.5
     - 18
     - 240.2
     - u_resp.release_toggle[6]

Their common driver, clkbuf_2_0__f_ck_fab_root_regs, stands at x 72.1,
y 84.5 um, west of the keep-out, 60 to 121 um from them, six stages below
the fab mux like every other leaf. The other leaves of the free tree end
at 227 to 229 ps, and the earliest ck_fab registers (the response slots'
gated branches) at 177 to 200 ps. The cause is the tree builder's
clustering: these leaves form one branch with leaves in the west, and the
step that moves each branch buffer towards its loads finds their centroid
inside the keep-out and puts the buffer on its cheaper, western side.

The flow already fed late register file clock pins from an earlier point
of their tree (runs/e4_clock_insertion.rst, runs/b6_split_floorplan.rst).
The tree stage now applies the same trial to register leaves: a leaf whose
latest register comes more than ``leaf_clock_tolerance`` (20 ps) after the
median of its domain is tried on the four tree buffers that drive no
register and whose arrival, plus one repeater stage for each 40 um, comes
nearest the median; each trial is timed, and the leaf keeps the feed whose
latest register lands nearest the median, its own if none does better.

Tree stage on B9's placement, slow corner, placement parasitics
(``build/backend/reports/6_cts_trees.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - B9
     - E9
   * - ck_fab insertion
     - 274.3 ps
     - 237.0 ps
   * - ck_fab skew
     - 70.0 ps
     - 33.4 ps
   * - ck_fab latest sink
     - u_resp.release_toggle[13]
     - u_intake.g_stage[0].entry[41]
   * - ck_fab port registers' farthest offset from their mean
     - 39.1 ps
     - 17.0 ps
   * - ck_ctl insertion and skew
     - 331.5 and 43.2 ps
     - 331.5 and 43.2 ps (no ck_ctl leaf over the tolerance)
   * - register file read clocks of the response buffer
     - 212.2 to 220.8 ps
     - 218.9 to 227.3 ps
   * - tree stage wall time
     - 316 s
     - 573 s

Six ck_fab leaves were fed anew (the five above and clkbuf_leaf_1, from
244.2 to 205.7 ps), each over two or three repeaters from delaybuf_3_ck_fab
or the first branch level. The register file clock pins were fed exactly
as in B9, so the refactoring of that step into a procedure shared by both
changed nothing there. The routed skew is not measured here: in E8 the
routed ck_fab skew was 20.0 ps over the tree stage's. The next closing run
measures it.

The ECO's slew margin
---------------------

The ECO repaired slew to 5% under the limit on the extracted routes and
then routed the whole block again, which moved long nets' slew by 5 to 10%.
Two nets ended over the limit at FF: net6434 (70 loads, from placement)
and net28427 (87 loads, behind the ECO's own long-wire buffer wire28428).

The ECO's FUNC_HI repair session on B9's routed database with
``eco_slew_margin`` at 15 found 18 slew violations and inserted 18 buffers
in 18 nets (at 5: 2 and 2), with the same 4 hold buffers; setup and hold at
both corners were unchanged by it (+27.7 ps setup at SS, +6.7 ps hold at
FF). The margin is now 15%.

Checks after the ECO's route
----------------------------

The ECO timed only FUNC_HI after its route, which let run B9's hold miss in
SHIFT reach sign-off. After the route, a session for each mode now reads
the routed database with its extracted wires at both corners, reports
setup and hold, and lists every pin over its slew or capacitance limit.
Run on E8's ECO database (``9_eco.odb`` with ``9_eco_check.spef``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
     - Slew misses
   * - FUNC_HI
     - +19.7 ps
     - +29.0 ps
     - +187.3 ps
     - +6.4 ps
     - 46, worst 0.339 ns at _110283_/B
   * - SHIFT
     - +1,002.7 ps
     - +6.2 ps
     - +1,073.6 ps
     - +0.9 ps
     - 46, the same pins

The 46 pins and the worst figure equal sign-off S7's electrical finding, so
the check reads what sign-off reads. It reports and does not stop the
flow; sign-off decides.
