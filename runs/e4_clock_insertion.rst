E4: where the ck_ctl insertion goes, and the register files' clock pins
=====================================================================

The specification gives ck_ctl 350 ps of insertion from the PHY clock pin
through the mux, and every domain 80 ps of skew with the register files'
clock pins counted. On run B5's final database ``tests/clock_budget`` read
375.6 ps on ck_ctl and 135.1 ps of skew on ck_fab. This record reads the
tree of run B7, whose clock trees, repair and global route run B8 repeated
figure for figure, and tries the changes that the paths point to. Every
figure here was measured at the slow corner with the late derate, in
FUNC_HI, on the tree stage's output (6_cts.odb) with the flow's clock wire
model (M5 resistance and capacitance), unless it says otherwise. The tree
stage ran alone, one thread, from B7's placement; nothing here went through
routing or sign-off.

What the tree report counts
---------------------------

The tree stage's report (``6_cts_trees.txt``) gives each clock's insertion
as the latest network latency at a sink, and OpenSTA counts the network
latency of the generated clock ck_ctl from its master's source, the PHY
clock pin. The 353.5 ps that B7's report gives for ck_ctl is therefore the
whole insertion from ``ck_ctl_hi``, the 65 ps of the pin and the mux
included, and it is already 3.5 ps over the limit before any wire is routed.

The path to a late ck_ctl register
----------------------------------

The clock path to one of the latest ck_ctl registers of B7,
``u_sched.entry_tag[31]``, with global-route parasitics on B7's 8_grt.odb
(every stage is a BUFx12f of the SLVT library unless named)::

   ck_ctl_hi (in)                     12.4
   ck_ctl_hi_buffer (port buffer)     31.3
   u_clocks.u_gate_hi.u_icg (ICGx2)   47.3
   u_clocks.u_combine.u_or (OR3x2)    67.2   pin and mux, budget 100
   clock_trunk_0_0                    86.8
   clock_trunk_0_1                   126.8
   clkbuf_regs_2_ck_ctl              170.2   trunk, 174 um from the mux
   clkbuf_0_ck_ctl_regs              190.7
   clkbuf_1_0_0_ck_ctl_regs          217.5
   clkbuf_2_1_0_ck_ctl_regs          240.4
   clkbuf_4_7_0_ck_ctl_regs          274.4
   clkbuf_7_58__f_ck_ctl_regs        301.2
   clkbuf_leaf_183_ck_ctl_regs (x8)  364.8
   register clock pin                365.8

The mux stands at the south-west corner beside the PHY clock pins, and the
tree's root at the middle of 10,032 register sinks and 32 clock gates, 174 um
away; the trunk takes 103 ps of the 350. The tree below it has five levels of
branch buffers and a leaf, 196 ps. ``clkbuf_regs_2_ck_ctl`` drives only
``clkbuf_0_ck_ctl_regs``: the tree builder gives the registers of a clock a
root of their own, apart from the clock gates, and behind a trunk buffer that
root is a stage without a branch.

Tree builder settings
---------------------

Each row is the tree stage of B7 with one change to ``clock_tree_synthesis``.
Insertion and skew are the tree report's, macro pins included.

.. list-table::
   :header-rows: 1
   :widths: 34 12 10 12 10 22

   * - Setting
     - ck_ctl insertion (ps)
     - ck_ctl skew (ps)
     - ck_fab insertion (ps)
     - ck_fab skew (ps)
     - Latest ck_fab sink
   * - B7 as run (clusters chosen by the builder, 10 sinks, 50 um; buffers every 40 um)
     - 353.5
     - 45.4
     - 267.3
     - 71.2
     - ``g_rbuf[0]`` read clock
   * - clusters of 30 within 60 um
     - 366.1
     - 59.6
     - 290.7
     - 87.3
     - a register
   * - clusters of 30 within 60 um, buffers every 80 um
     - 352.4
     - 53.1
     - 293.6
     - 87.2
     - a register
   * - buffers every 80 um
     - 387.1
     - 73.2
     - 239.1
     - 58.8
     - a register
   * - clusters of 30 within 45 um, BUFx12f leaves
     - 365.5
     - 62.1
     - 284.5
     - 87.7
     - a register
   * - clusters of 20 within 40 um, BUFx12f leaves
     - 347.7
     - 43.6
     - 276.3
     - 82.0
     - a register
   * - clusters of 16 within 30 um, BUFx12f leaves
     - 360.1
     - 57.5
     - 298.8
     - 110.5
     - ``g_rbuf[2]`` read clock

No setting alone moves the ck_ctl insertion by more than 6 ps the right way,
and those that shorten one tree lengthen the other. The insertion is set by
the distance from the corner mux to the far sinks and by the depth of the
tree. Clusters of 20 within 40 um on BUFx12f leaves take one level off the
tree (the leaf of the path above drove 11 sinks through a BUFx8 in 63.6 ps);
their cost on ck_fab was the register file pins, which the next change
mends, so they are kept together with it.

The register files' clock pins
------------------------------

In B7 the four read clocks of the response buffer's register files hung on
ck_fab leaves whose drivers stood 66 to 100 um away, and came at 257 to
268 ps against a median of 221 ps over the ck_fab registers: they set the
ck_fab skew. The tree stage now feeds each register file clock pin that
arrives more than 10 ps after its domain's median from an earlier point of
its tree. It lists the tree buffers whose own arrival, plus an estimated
30 ps for each repeater stage (one every 40 um) and the leaf, comes nearest
the median, builds the four best in turn with repeaters at even steps, times
each, and keeps the one that lands nearest the median, or the first feed if
none does better.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Register file clock pin
     - B7 (ps)
     - fed from an earlier point (ps)
   * - ``g_rbuf[0]`` read clock, ck_fab
     - 267.7
     - 219.1
   * - ``g_rbuf[1]`` read clock, ck_fab
     - 265.3
     - 223.8
   * - ``g_rbuf[2]`` read clock, ck_fab
     - 259.6
     - 228.0
   * - ``g_rbuf[3]`` read clock, ck_fab
     - 257.3
     - 230.7
   * - ``g_wbuf[0]`` write clock, ck_fab
     - 244.2
     - 220.6
   * - ``g_wbuf[1]`` write clock, ck_fab
     - 240.0
     - 221.6
   * - ``g_wbuf[2]`` write clock, ck_fab
     - 233.4
     - 224.9
   * - ``g_wbuf[0]`` to ``g_wbuf[3]`` read clocks, ck_ctl
     - 342.7 to 349.1
     - 321.4 to 339.0

The figures in the right-hand column are the trial timings; the tree report
after the stage gives the register file pins 201 to 231 ps on ck_fab and 317
to 351 ps on ck_ctl. ck_fab's skew falls from 71.2 ps to 51.7 ps, with a
register now the latest sink, and the offset of the farthest ck_fab port
register from the mean from 28.7 ps to 25.1 ps. ck_ctl is unchanged at
353.8 ps, since its latest sinks are registers.

The register root behind the trunk
----------------------------------

The tree stage now also takes out a register root that a trunk buffer drives
and that drives one buffer. On ck_ctl that is ``clkbuf_regs_2_ck_ctl``; on
ck_fab the register root hangs behind the builder's own delay buffer and
stays.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Tree stage
     - ck_ctl insertion (ps)
     - ck_ctl skew (ps)
     - ck_fab insertion (ps)
     - ck_fab skew (ps)
   * - B7 as run
     - 353.5
     - 45.4
     - 267.3
     - 71.2
   * - register file pins fed from earlier points
     - 353.8
     - 43.1
     - 252.9
     - 51.7
   * - and the register root behind the trunk taken out
     - 340.6
     - 48.1
     - 252.9
     - 51.7
   * - and clusters of 20 within 40 um on BUFx12f leaves
     - 331.8
     - 43.3
     - 257.8
     - 57.2

With all three, the farthest port register stands 25.9 ps from its clock's
mean on ck_fab and 14.2 ps on ck_ctl (B7: 28.7 ps and 15.1 ps), within
sign-off's 50 ps and 58.8 ps at this stage. The tree stage was run once more
with the scripts of this record's commit and gave the same figures to the
digit.

What routing did to the tree
----------------------------

Run B8 repeated B7's tree to the digit and routed it. On its final database,
with extracted wires, ``tests/clock_budget`` reads ck_ctl at 336.6 ps of
insertion and 60.0 ps of skew, ck_fab at 255.7 ps and 75.5 ps, and ck_scan_fab
at 80.3 ps of skew in SHIFT, the one domain over its limit
(runs/b8_closing_run.rst). The routed wires took 16.9 ps off the tree
stage's ck_ctl figure, where on B5 they had added 25.6 ps, so the M5
estimate bounds the routed insertion neither way, and B8 meets the 350 ps
without the changes above. They stay for the skew: the register files' clock
pins are what set ck_fab's, and with them fed from earlier points the tree
stage's ck_fab skew falls from 71.2 ps to 57.2 ps. The three changes are in
the tree stage from this record's commit on, and the next ``make signoff``
measures them after routing. Timing each trial feed made the tree stage take
about 10 minutes on one thread, against one minute before.
