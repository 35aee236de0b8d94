Amami-DCC integration
=====================

Amami-DCC is delivered as one flat hard block, ``dcc``, which controls one
128-bit channel of the stacked-DRAM cache. The processor carries two DRAM
stacks of eight channels each, so you place 16 copies, each beside the PHY of
its channel. The ports, protocols and registers are specified in
``doc/interface.rst``.

Figures marked B10 come from the final database of run B10, the closing run
of release 1.2, and those marked S8 from its sign-off. Figures marked B13 and
S11 come from release 1.3's closing run and its sign-off. Releases 1.5 and
1.6 are laid out again from their RTL by the same scripts, in runs B14 and
B17 with their sign-offs S14 and S18, whose clock, port, supply and scan
figures are in the README. The layout figures below were not measured again
on B14 or B17. Figures marked M1 come from the measurement run of release
1.5's RTL. Figures that rest on the register file's
typical-only timing and power view are estimates.

Placement in the chip
---------------------

The block is a rectangle of 209.034 um by 124.740 um with its long edges north
and south. Place each copy with its south edge facing its channel's PHY and
its north edge towards the L3. The LEF declares no symmetry, so R0 is the
only orientation that a placer honouring it will use.

The block has a keep-out for the TSV field that feeds the stack's power. It
spans 20% to 40% of the width and 32.5% to 67.5% of the height, which is x
43.092 to 84.024 um and y 41.040 to 83.430 um from the block's southwest
corner. It holds no cells, macros or pins of the block. It is a placement
blockage only, so the block's signal wires and its power grid do cross it. If
the TSV field needs any metal layer clear over the keep-out, this layout does
not provide that.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 62

   * - Edge
     - Pins
     - Layers
     - Contents
   * - south
     - 1,143
     - M5, M7
     - DFI in byte-lane order from west to east, lane b carrying
       ``dfi_rddata[8b+7:8b]``, ``dfi_wrdata[8b+7:8b]`` and
       ``dfi_wrdata_mask[b]``, with the command, enable, valid and
       initialisation pins between lanes 31 and 32
   * - north
     - 623
     - M5, M7
     - L3 request pins on the west half, ``ck_fab`` at the centre on M7, L3
       response pins on the east half
   * - west
     - 47
     - M4, M6
     - ``ck_ctl_hi`` and ``ck_ctl_lo`` within 5 um of the southwest corner,
       then ``rst_ctl_n``, the test ports, the ring with ``ck_ring``,
       ``rst_ring_n`` and ``ring_node_id`` beside the keep-out, and
       ``rst_fab_n`` above it

Inside the block, signals use M1 to M7. The power grid takes M1 and M2 rails,
M5 and M6 stripes and M7 straps, and M8 and M9 carry nothing but power. The LEF
obstructs M1 to M9 over the whole outline, so no top-level wire can cross the
block below the kit's Pad layer. The M8 and M9 straps leave 6.0 um between
pairs, but the abstract blocks both layers whole, and a router will not use
those gaps. Route top-level signals around the block. The Pad layer above M9 is
the only free layer, and your grid can reach the block's M9 supply straps from
it through V9.

The exact pin positions follow. They are generated from the final database.

.. include:: pin_order.rst

Clocks
------

The block treats its five clock inputs as asynchronous to one another, the
two PHY clocks included.

.. list-table::
   :header-rows: 1
   :widths: 14 24 12 50

   * - Clock
     - Source
     - Frequency
     - Use
   * - ``ck_ctl_hi``
     - PHY PLL
     - 850 MHz
     - input A of the controller clock mux
   * - ``ck_ctl_lo``
     - PHY PLL, divided by 2
     - 425 MHz
     - input B of the controller clock mux
   * - ``ck_fab``
     - fabric
     - 1.0 GHz
     - the L3 port clock
   * - ``ck_ring``
     - ring
     - 100 MHz
     - the same clock to every node of the ring, with the skew between
       neighbours inside the ring budget below
   * - ``ck_scan``
     - tester
     - 100 MHz
     - the shift clock, used only while ``test_mode`` is 1

A glitch-free mux inside the block selects one PHY clock as ck_ctl. The block
moves the mux only while the DRAM is in self-refresh, or during a controller
reset, and the mux changes input only after the old input's gate has closed.
Both PHY clocks must therefore run from before ``rst_ctl_n`` is released,
through each rate switch and each controller reset. If the old clock
stopped first, ck_ctl would stop as well. You may stop the PHY clocks only
while ``rst_ctl_n`` is held at 0.

The DFI ports are timed on ck_ctl, which is ``ck_ctl_hi`` at 850 MHz or
``ck_ctl_lo`` at 425 MHz after the mux. The PHY must launch and capture its
side of the DFI on the PHY clock in use, or on its phase at the boundary, and
the top level must allow for the block's insertion below.

Insertion and skew
~~~~~~~~~~~~~~~~~~

Balance the top-level trees with the block's insertion below. The figures come
from ``tests/clock_budget`` on B10's final database, at the slow corner with
the late derate and parasitics extracted from the routing. Macro clock pins
are counted as sinks. In SHIFT, ck_scan reaches the three trees through
their muxes, and each is given apart.

.. list-table::
   :header-rows: 1
   :widths: 16 20 30 12 12 10

   * - Mode
     - From the pin
     - To
     - Earliest (ps)
     - Insertion (ps)
     - Skew (ps)
   * - FUNC_HI
     - ``ck_ctl_hi``
     - ck_ctl sinks, through the mux
     - 260.3
     - 323.3
     - 63.0
   * - FUNC_LO
     - ``ck_ctl_lo``
     - ck_ctl sinks, through the mux
     - 261.0
     - 323.6
     - 62.6
   * - FUNC_HI, FUNC_LO
     - ``ck_ctl_hi``, ``ck_ctl_lo``
     - the mux's own enable flops
     - 26.4
     - 29.8
     - 3.4
   * - FUNC_HI, FUNC_LO
     - ``ck_fab``
     - ck_fab sinks
     - 181.0
     - 229.9
     - 48.9
   * - FUNC_HI, FUNC_LO
     - ``ck_ring``
     - ck_ring sinks
     - 93.4
     - 105.6
     - 12.2
   * - SHIFT
     - ``ck_scan``
     - ck_ctl sinks
     - 359.5
     - 425.2
     - 65.7
   * - SHIFT
     - ``ck_scan``
     - ck_fab sinks
     - 340.1
     - 390.5
     - 50.4
   * - SHIFT
     - ``ck_scan``
     - ck_ring sinks
     - 360.9
     - 383.4
     - 22.5

The port budgets count from the mean clock arrival at the block's port
registers, not from the clock pin. ``make views`` writes these means for the
top level (``build/views/dcc_slow_clocks.txt`` and ``dcc_fast_clocks.txt``),
with the driving buffer at each clock pin, from B10's final database in
FUNC_HI. The views give no FUNC_LO figure for ck_ctl; from the insertion
above it lies within 1 ps of FUNC_HI's.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Clock
     - SS (ps)
     - FF (ps)
     - Port registers
   * - ck_ctl, FUNC_HI
     - 266.7
     - 185.5
     - 1,143
   * - ck_fab
     - 192.1
     - 130.0
     - 671
   * - ck_ring
     - 90.9
     - 58.8
     - 162

Sign-off also holds each port register within 5% of the period of that mean.
In S8 every port register of every clock is within it, the farthest ck_fab
register 14.3 ps from the mean at SS.

Rate switch
~~~~~~~~~~~

A rate switch is started from the ring and carried out by the block alone.

1. If the PHY's latencies in controller cycles differ between the rates, stop
   issuing requests until all are answered, and write T_RDLAT (0x0a) and
   T_WRLAT (0x0b) for the new rate.
2. Write CONTROL.RATE_LO (0x11, bit 0), 1 for 425 MHz or 0 for 850 MHz.
3. The block stops starting accesses, lets the started ones end and waits
   until all banks are precharged. It then issues SRE, and STATUS.SELF_REFRESH
   (0x12, bit 3) reads 1.
4. It moves the mux select (``sel_lo``, a ck_ctl register of ``dcc_bank``)
   and waits until the mux reports the new input through ``mux_lo_active`` or
   ``mux_hi_active``. STATUS.RATE_LO (bit 2) shows the new rate from then on.
5. It runs the DFI initialisation handshake with ``dfi_frequency`` at the new
   rate, during which the PHY moves its DRAM clock and keeps the DRAM in
   self-refresh.
6. It issues SRX, and STATUS.SELF_REFRESH returns to 0. It waits T_XS and
   resumes.

Poll STATUS until bit 2 equals the rate that you wrote and bit 3 is 0. The L3
ports keep taking requests during a switch. The DRAM timing defaults are safe
at both rates, because the registers count ck_ctl cycles and 425 MHz doubles
their time. If you want the shorter 425 MHz values of ``doc/interface.rst``,
write them only after that poll has ended, and write the 850 MHz values back
before you switch up. A written value takes effect at once, and a REF can still
issue at 850 MHz before SRE.

A controller reset brings the block back to 850 MHz with the registers as they
are. If T_RDLAT and T_WRLAT hold 425 MHz values, write the 850 MHz values and
CONTROL.RATE_LO of 0 before you assert ``rst_ctl_n``. Avoid a T_RDLAT that is
a multiple of 4, which lowers the read-hit rate as ``doc/interface.rst``
explains.

PHY
---

The PHY must behave as follows.

- It answers the DFI initialisation handshake. The block raises
  ``dfi_init_start`` with ``dfi_frequency`` set. The PHY raises
  ``dfi_init_complete`` when done. The block lowers ``dfi_init_start``, and the
  PHY lowers ``dfi_init_complete``.
- After a controller reset the DRAM is not in self-refresh, and the PHY
  initialises it during the handshake at 850 MHz. During a rate switch the
  block has already issued SRE, and the PHY only moves its DRAM clock to the
  new rate and keeps the DRAM in self-refresh. The block then issues SRX.
- It carries a whole 64-byte burst in one controller cycle each way. The
  block issues every column command on phase 0, and the PHY realigns any burst
  that the DRAM returns across two controller cycles, which happens when the
  read latency is an odd number of DRAM clocks.
- It returns each read burst whole on ``dfi_rddata``, with
  ``dfi_rddata_valid`` at 2'b11, exactly T_RDLAT controller cycles after the
  RD, and takes each write burst exactly T_WRLAT cycles after the WR.
- It keeps both PHY clocks running as described under `Clocks`_.

Program T_RDLAT and T_WRLAT to the PHY's latencies in controller cycles. The
defaults assume 2 cycles of PHY latency on top of the DRAM's.

Register ring
-------------

Tie ``ring_node_id`` of each copy to a different value from 0 to 15. NODE_INFO
reads 0xDC00 plus that value, so software can find each copy. Connect
``ring_out_data`` and ``ring_out_valid`` of each node to ``ring_in_data`` and
``ring_in_valid`` of the next, and close the ring through the ring master,
which sends requests and removes the responses and acknowledges that return
to it. Every node delays a packet by one ck_ring cycle, so a lap of 16 copies
takes 16 cycles plus the master's own. The master leaves at least one idle
cycle between packets.

T_FAW, at address 0x13 of the register map of ``doc/interface.rst``, resets
to 0, which applies no four-activate window, so software written for release
1.3 runs unchanged. For a stack whose
datasheet gives tFAW, write tFAW in ck_ctl cycles, rounded up, with the other
timing registers before the controller leaves reset. After a write of a value
other than 0, a read of 0x13 returns 0 on release 1.3 and the value from
release 1.4 on, which tells them apart.

Resets
------

Each clock domain has its own active-low reset, which you may assert at any
time without regard to its clock. Hold each reset at 0 for at least 50 ns with
all clocks running. Inside the block each reset passes a two-flop synchroniser
on its domain's clock, for assertion and release alike, and the port itself
forces the handshake outputs of its domain at once.

The table gives what each reset does when it is asserted alone and how long
the ports behind it stay closed. The bench figures come from run M1, the
testbench's ``measure`` run (``scripts/measure_rates.sh reset``), which asserts
each reset at random phases, 300 controller resets and 60 fabric resets at
each rate, with ck_fab at 1 GHz and the default timing registers, and times
what the ports show. The 512-row figures come from the same run with
CLEAR_ROWS 512.

.. list-table::
   :header-rows: 1
   :widths: 13 22 30 35

   * - Reset
     - Forced at once
     - Closed until
     - Length
   * - ``rst_fab_n``
     - ``l3_req_ready`` 0, ``l3_rsp_valid`` 0
     - the drain ends. Queued requests finish in DRAM, the L3 takes every kept
       EVICT, and the header FIFO, the descriptor FIFO and the write-buffer
       lines are reset by handshake.
     - 185 to 187 ns after the release at 850 MHz and 363 to 366 ns at
       425 MHz with nothing queued, 185 to 204 ns and 378 to 505 ns with
       requests queued, and 264 to 608 ns and 468 to 1,376 ns with kept
       EVICTs to send (bench)
   * - ``rst_ctl_n``
     - DFI enables 0, ``dfi_init_start`` 0, cke 0, ``dfi_cs_n_p0/p1`` 1.
       ``l3_req_ready`` follows 5.4 to 7.5 ns later at 850 MHz and 8.7 to
       11.9 ns later at 425 MHz (bench), or after the second beat of a
       request that has started.
     - the tag clear ends
     - 799 to 832 ck_ctl cycles from the release to the last tag write of the
       clear with CLEAR_ROWS of 8, and 40,246 to 40,264 with 512 rows (bench),
       then ``l3_req_ready`` 6 to 9 cycles later. The default range of 16,384 rows takes
       about 1.28 million cycles, 1.5 ms at 850 MHz (extrapolated).
   * - ``rst_ring_n``
     - ``ring_out_valid`` 0
     - the third rising edge of ck_ring after the release
     - two ck_ring edges (RTL), and the internal reset ended 15 ns after the
       release (bench)

A fabric reset touches nothing of the controller, the ring or the DFI. Its
handshake steps the controller through a request, reset and release of the
response half, the drain, and a request and reset of the request half. Each
step that waits for an answer from the ck_fab side is held for at least 16
ck_ctl cycles, so that a flag synchronised before the reset never passes for
an answer. At 425 MHz these steps take about twice as long, 363 to 366 ns with
nothing queued (bench). A ring reset alone leaves the L3 ports and the DFI running.
The node then sends its whole register file to the controller's shadows
again, so reads return the values in use.

A controller reset always brings the channel up at 850 MHz. The steps after
``rst_ctl_n`` is released are below, in ck_ctl cycles at 850 MHz.

.. list-table::
   :header-rows: 1
   :widths: 36 24 40

   * - Step
     - Cycles
     - Source
   * - reset synchroniser
     - 2 edges
     - RTL
   * - shadows loaded from the ring
     - a few ck_ring cycles
     - RTL: the acknowledge that the reset held at 1 falls, and the ring
       sends a new push through a two-flop synchroniser each way
   * - ``dfi_init_start`` raised
     - 2 after the load
     - RTL, bench 27 to 35 edges after the release
   * - DFI initialisation handshake
     - the PHY's own
     - bench PHY model 8 to 28 cycles
   * - SRX after ``dfi_init_complete`` falls
     - 3
     - RTL, bench SRX 36 to 70 edges after the release
   * - T_XS before the tag clear
     - T_XS + 1 (146)
     - RTL, bench first ACT 149 cycles after SRX
   * - tag clear
     - about 77 per row of 16 banks
     - bench, 613 to 614 for 8 rows and 40,059 to 40,060 for 512 rows, from
       the first ACT to the last tag write
   * - controller accepting to ``l3_req_ready``
     - 1, then about 4 ck_fab
     - RTL (permit register, two-flop synchroniser, ready register), bench
       6.0 to 8.5 cycles after the last tag write

In a command trace of the bench the clear mostly issues the 16 ACTs of a row
T_RRD apart and opens the next row only after the last bank of the previous
row has been precharged. The figure of 786,432 cycles in
``doc/interface.rst``, one cycle for each tag write, is therefore a lower
bound. ``l3_rsp_valid`` also stays 0
until the clear has ended.

At power-up, use this order.

1. Assert all three resets and start all clocks. Hold ``rst_ring_n`` and
   ``rst_ctl_n`` at 0 together for at least five ck_ring cycles with the PHY
   clocks running, so that the registers take their defaults.
2. Release ``rst_ring_n``. The ring node drops the bytes of the first two
   ck_ring cycles after the release.
3. Program the registers that must hold before the tag clear, such as
   CLEAR_FIRST, CLEAR_ROWS, T_RDLAT and T_WRLAT, while ``rst_ctl_n`` is still
   0. The controller copies the whole register file as it stands when
   ``rst_ctl_n`` is released, so every write acknowledged before then applies
   from the first command. If ``rst_ring_n`` is still 0 when ``rst_ctl_n`` is
   released, the controller starts with the default values.
4. Release ``rst_ctl_n``. The block initialises the channel and clears the
   tags.
5. Release ``rst_fab_n`` at any point. ``l3_req_ready`` rises when the tag
   clear has ended, which STATUS.CLEAR_DONE also shows.

A later controller reset loses the lines in the cleared rows. After a later
fabric reset the block sends the EVICT responses that it kept before
``l3_req_ready`` rises. The L3 must accept them and write their lines back
although their identifiers belong to requests made before the reset.

Port budgets
------------

The budgets are the specification's. Each outside delay counts from the mean
clock arrival at the block's port registers (see `Insertion and skew`_), and
the minimum delay is 0 on all ports. The SDC drives each input, clocks
included, with a ``BUFx2_ASAP7_75t_R`` and loads each output with 4 fF. The
reset ports are asynchronous, and ``ring_node_id`` and ``test_mode`` are
static.

The table also gives what the block uses of its share, which is the share less
the worst setup slack at SS. The slacks are sign-off S8's, read from its
slack at every endpoint, with setup at SS and hold at FF, over the endpoints
whose worst path starts or ends at a port of the group. The table is printed
by ``scripts/port_budget_use.py`` from the sign-off folder.

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 11 15 20 20

   * - Ports
     - Mode
     - Outside delay
     - Inside share
     - Used, in / out
     - Setup slack at SS, in / out
     - Hold slack at FF, in / out
   * - ``dfi_*``
     - FUNC_HI
     - 420 ps
     - 756 ps
     - 311 / 414 ps
     - +445.3 / +341.9 ps
     - +19.8 / +38.6 ps
   * - ``dfi_*``
     - FUNC_LO
     - 840 ps
     - 1,512 ps
     - 346 / 449 ps
     - +1,166.3 / +1,062.9 ps
     - +19.8 / +38.6 ps
   * - ``l3_*``
     - both
     - 520 ps
     - 480 ps
     - 451 / 296 ps
     - +28.8 / +183.6 ps
     - +7.9 / +29.2 ps
   * - ``ring_*``
     - both
     - 4.0 ns
     - 6.0 ns
     - 597 / 223 ps
     - +5,403 / +5,777 ps
     - +14.7 / +48.9 ps

The DFI budget in FUNC_LO is the same 35.7% share of the period as in
FUNC_HI. Every port path meets its budget in both functional modes. Between
two ring nodes
the budgets leave 2.0 ns of the ck_ring period for the wire and the clock
skew. In SHIFT all clocked ports are timed against ``ck_scan`` with 4.0 ns
each way. In S8 every path in SHIFT, the port paths among them, meets setup
by at least 1.0 ns and hold by at least 3.7 ps at every corner.

Modes
-----

The block is timed and signed off in three modes on one layout.

.. list-table::
   :header-rows: 1
   :widths: 14 38 48

   * - Mode
     - Case analysis
     - Timed
   * - FUNC_HI
     - ``test_mode`` 0, ``scan_en`` 0, mux input B disabled
     - ck_ctl from ck_ctl_hi, ck_fab, ck_ring, and both PHY clocks at the
       mux's own synchronisers
   * - FUNC_LO
     - ``test_mode`` 0, ``scan_en`` 0, mux input A disabled
     - ck_ctl from ck_ctl_lo, the rest as in FUNC_HI
   * - SHIFT
     - ``test_mode`` 1, ``scan_en`` 1, mux inputs A and B disabled
     - ck_scan through every scan path, and both PHY clocks at the mux's own
       flops

Case analysis only disables the unused mux input. The live input's enable
stays free, so the clock passes its gate in timing.

Scan
----

Hold ``test_mode`` at 1 for the whole test. All clocks of the block then
come from ``ck_scan``, both PHY clock inputs are disabled, and all clock
gates are open. Each PHY clock input is disabled once its gate's enable has
fallen, which takes two falling edges of that PHY clock after ``test_mode``
rises, and the gate holds its enable while its clock is 1. A PHY clock that
stays at 1 from power-up or from the rise of ``test_mode`` therefore holds
ck_ctl at 1, and the chains on ck_ctl get no shift clock. Hold ``ck_ctl_hi``
and ``ck_ctl_lo`` at 0 during scan, or let each run for at least two of its
cycles after ``test_mode`` rises. Shift with ``scan_en`` at 1 at up to 100 MHz. Chain c runs from
``scan_in[c]`` to ``scan_out[c]``, and both ports are on the west edge.

.. list-table::
   :header-rows: 1
   :widths: 12 18 20 50

   * - Chain
     - Flops
     - Lockup latches
     - At ``scan_out``
   * - 0
     - 1,798
     - 0
     - as shifted in
   * - 1
     - 1,799
     - 0
     - inverted
   * - 2
     - 1,798
     - 0
     - as shifted in
   * - 3
     - 1,799
     - 0
     - inverted
   * - 4
     - 1,798
     - 0
     - as shifted in
   * - 5
     - 1,799
     - 0
     - inverted
   * - 6
     - 1,798
     - 1
     - as shifted in
   * - 7
     - 1,799
     - 1
     - inverted

The chains hold 14,388 flops (B13, ``build/dcc/reports/scan_chains.txt``). They
are cut after placement in placement order, band by band within each clock
root, one root after another, with a ``DLLx1_ASAP7_75t_R`` lockup latch
wherever a chain changes domain. B13 has two, in chains 6 and 7. Once the
clock trees are built, each chain keeps its flops but is ordered again leaf by
leaf along its tree, from its flop nearest the ``scan_in`` port to its one
nearest its ``scan_out`` port (``build/backend/reports/scan_order.txt``), so
the order of flops in a chain must be read from the final netlist.
Synchroniser and reset synchroniser flops are not in the chains. A full load takes 1,799 cycles, 17.99 us at 100 MHz.
``tests/scan_shift`` shifted 2,099 cycles through all chains of B13's final
netlist and found each length and polarity above. Only shift is timed as a
mode of its own, so the pattern generator must mask capture between clock
domains.

Power
-----

The supply pins are 19 VDD and 19 VSS straps on M9, 1.6 um wide, every
10.8 um and across the whole height. Your grid connects to them from above.
Under them the grid has M8 straps of the same size, M7 straps every 21.6 um
that join M6 to M8, M5 and M6 stripes every 5.4 um, and M1 and M2 rails along
the rows, which end at each register file's halo. Over each register file M5 stripes run every 2.16 um and M7 straps
every 4.32 um.

The specification allows a static drop of 2% of the supply on each rail. In a
hierarchy that limit is shared out between the levels, because their drops
add. S8 measured the block's drop with the supply held ideal along each M9
strap, at 92.8 mW in FUNC_HI with the activity of the sustained workload
run. The register files took 5.1 mW each from their typical-only view, more
than the 3 mW that the specification asks for, so the figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 12 26 26 36

   * - Rail
     - Block's worst drop (S8)
     - Where
     - Left for the top level
   * - VDD
     - 1.12%, 7.9 mV
     - ``g_rbuf[3]`` at (186.944, 80.544) um
     - 0.88%, 6.1 mV
   * - VSS
     - 1.22%, 8.6 mV
     - ``g_rbuf[0]`` at (170.584, 43.920) um
     - 0.78%, 5.4 mV

The limit is 14.0 mV at the typical 0.7 V. Your grid must therefore hold
every point of each M9 strap within 6.1 mV of the bump voltage on VDD and
within 5.4 mV on VSS, with all 16 copies drawing their current.

Hand-off
--------

The Makefile builds all views from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - the layout
   * - LEF
     - outline, pins, supply pins on M9 and obstructions
   * - Liberty
     - the block's timing model at the slow and fast corners, per mode
   * - netlist
     - the final Verilog netlist with scan chains
   * - SPEF
     - extracted parasitics
   * - SDC
     - one file for each of FUNC_HI, FUNC_LO and SHIFT
   * - timing reports
     - setup and hold at both corners in every mode
   * - register map
     - the register table of ``doc/interface.rst``
   * - pin order
     - every pin with its edge, layer and position, in ``doc/pin_order.rst``

Timing and power figures that depend on the register files rest on their
typical-only model and are estimates.
