E2: timing ECO and pin-channel stripes, tried on the B4 database
================================================================

Two changes were tried on run B4's databases (flow at 9cca0af) before run B5
started: the ECO stage, which had never run in full, and the core M5 stripes
in the register files' pin channels, where sign-off S3 found the worst
static drop. Both trials ran stage scripts by hand on copies, with the
B4 floorplan or routed database as input.

ECO trials
----------

The routed database of B4 (detailed route stopped after iteration 0,
87,907 router violations) read, after extraction::

   worst slack max -61.56
   worst slack min -6.87
   tns max -5647.72

.. list-table::
   :header-rows: 1

   * - Trial
     - Repair
     - Result
   * - 1, flow as at 3e2d977's parent (8 threads)
     - setup with every move, then hold
     - stopped in the setup repair after 4.3 minutes with
       ``[ERROR RSZ-0074] Failed to build tree from global routes for pin
       'u_resp.order_read\[1\]$_SDFF_PP0_/QN' and net '_009581_' ... found
       route to 1 pins, expected 3``
   * - 2, no rebuffering or cloning
     - setup by sizing, Vt and pin swaps, then hold with a 10 ps margin
     - setup -61.6 to -9.7 ps (195 cells resized, 173 of them Vt swaps,
       30 pin swaps), 306 hold buffers; 488 cells changed and 1,093 nets to
       route. The detailed router ran pin access for 7.4 minutes and track
       assignment over 397,040 vertical wires, and its first iteration had
       reached 10% after more than 5 minutes, the pace of the full route.
       Stopped there.
   * - 3, Vt swaps only, global router not loaded
     - setup by Vt swaps only
     - crashed at the first swap: ``Signal 11 received`` in
       ``grt::GlobalRouter::addDirtyNet`` from ``odb::dbInst::swapMaster``;
       OpenROAD exited with status 0
   * - 4, Vt swaps only, stored routes loaded, incremental mode
     - setup by Vt swaps only
     - setup -61.56 to -24.58 ps, TNS -5.648 to -0.394 ns, 33 endpoints
       left, 247 cells swapped, hold unchanged at -6.87 ps; 3.3 minutes
       on 8 threads
   * - 5, trial 4 with size-ups allowed (a bad input for the stage's
       own check)
     - setup by Vt swaps and size-ups
     - setup -9.3 ps (198 Vt swaps, 22 size-ups); the check then stopped
       the session with ``Error: eco_bad.tcl, 86 the ECO changed _071636_
       from AO21x1_ASAP7_75t_SL to AO21x2_ASAP7_75t_SL, which differ in
       outline or pins``

Trial 2 shows that the detailed router does not route only the changed
nets: it works through the whole design again, so an ECO that changes any
wire costs as much as the route. Trial 4 changes no outline, pin or wire: the
R, L and SL flavours of an ASAP7 cell differ only in their implant layers, so
the routed database, its DRC state and its extraction stay valid.

Fix (3e2d977)
-------------

- flow/eco.tcl repairs setup by Vt swaps only, after loading the stored
  global routes in incremental mode, and checks that every swapped cell kept
  its outline and the shapes of each pin; it stops if any cell was added,
  removed or changed otherwise. Hold is left to the repairs before detailed
  routing.
- Every back-end stage removes its database before it runs and fails when
  the database was not written, since OpenROAD exits with status 0 after a
  crash (trial 3).

Channel stripes
---------------

On B4's grid (core M5 offset 0.3 um, pitch 5.4 um) the M5 stripes that span
the macro row inside the four pin channels (each 8 um wide, of which 4 um
lie outside the 2 um macro halos) were::

   VSS 121.2   121.32     VDD 121.392 121.512
                          VDD 142.992 143.112
   VSS 169.8   169.92     VDD 169.992 170.112

The channel at x 192.448 to 196.450 um had none and the one at 142.768 to
146.770 um had no VSS stripe, so the rails of the clock buffers there reached
the grid only through the rows' ends; S3's worst drop was at (195.97, 74.25).

With an offset of 3.648 um, chosen so that a stripe pair falls inside each
channel, pdngen on B4's floorplan gave::

   VSS 119.148 119.268    VDD 119.34  119.46
   VSS 146.148 146.268    VDD 146.34  146.46
   VSS 167.748 167.868    VDD 167.94  168.06
   VSS 194.748 194.868    VDD 194.94  195.06

flow/pdn.tcl now checks after pdngen that each pin channel has a VDD and a
VSS stripe on M5 across the macro row. On the old offset it stopped with::

   Error: pdn_0.3.tcl, 89 no VSS stripe on M5 in the channel at x 142.768 to 146.770 um

and on the new one it printed ``Each of the 4 pin channels has a VDD and a
VSS stripe on M5``. Both runs gave the same PDN-0110 notes (no M6 to M7 via
at y 78.408 um under the macro row), 21 and 20 of them. The static drop of
the new grid is measured by sign-off in run S4; it was not estimated here.

Later: run B5 showed that the global router, held in incremental mode for
the swaps, drops the wires of the nets on swapped cells, which this trial's
checks did not look at. Commit dbe773c makes the swaps on a second copy of
the database (runs/b5_clean_signoff.rst).
