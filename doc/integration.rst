Amami-DCC integration
=====================

Amami-DCC is delivered as one flat hard block, ``dcc``, which you place beside
the PHY of one 128-bit stacked-DRAM channel. The processor carries two DRAM
stacks of eight channels each, so it holds 16 copies of the block. This
document lists what the top level must provide and what it must know. The
ports, protocols and registers are specified in ``doc/interface.rst``.

Placement
---------

Place each copy with its south edge facing its channel's PHY and its north edge
towards the L3. The DFI pins stand along the south edge and the PHY clocks
enter at the southwest corner, next to the PHY's PLL. The L3 request pins take
the west half of the north edge, the response pins the east half, and ck_fab
enters at the centre of the north edge. The ring, the other clocks, the resets
and the test ports are on the west edge.

The block has a keep-out of 20% of its width by 35% of its height, spanning
20% to 40% of the width from the west edge and 32.5% to 67.5% of the height
from the south edge. It holds no cells, macros or pins of the block. It is
reserved for the TSV field that feeds the stack's power.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Edge
     - Pins
     - Order
   * - south
     - 1,143
     - DFI in byte-lane order from west to east, lane b carrying
       ``dfi_rddata[8b+7:8b]``, ``dfi_wrdata[8b+7:8b]`` and
       ``dfi_wrdata_mask[b]``, with the command, enable, valid and
       initialisation pins at the centre between lanes 31 and 32
   * - southwest corner
     - 2
     - ``ck_ctl_hi``, ``ck_ctl_lo``
   * - north
     - 623
     - L3 request pins on the west half, ``ck_fab`` at the centre, L3
       response pins on the east half
   * - west
     - 45
     - ring, ``ck_ring``, ``ck_scan``, resets, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``, ``ring_node_id``

Pins on the north and south edges are on M5 and M7, pins on the west edge on
M4 and M6. The supply pins are the M9 straps. The exact positions are in the
pin order file of the hand-off.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 42

   * - Clock
     - Source
     - Frequency
     - Relation
   * - ``ck_ctl_hi``
     - PHY PLL
     - 850 MHz
     - used by the block as asynchronous to every other clock
   * - ``ck_ctl_lo``
     - PHY PLL, divided by 2
     - 425 MHz
     - used by the block as asynchronous to every other clock
   * - ``ck_fab``
     - fabric
     - 1.0 GHz
     - asynchronous to the PHY clocks
   * - ``ck_ring``
     - ring
     - 100 MHz
     - asynchronous to all
   * - ``ck_scan``
     - tester
     - 100 MHz
     - scan shift only, while ``test_mode`` is 1

Inside the block a glitch-free mux selects one PHY clock as ck_ctl. The
block moves the mux only while the DRAM is in self-refresh, or after a
controller reset, and the mux changes input only after the old input's enable
has fallen. Both PHY clocks must therefore run from before ``rst_ctl_n`` is
released, through every rate switch and through every controller reset. If
the old clock stopped first, ck_ctl would stay dead. You may stop the PHY
clocks only while ``rst_ctl_n`` is held at 0.

The DFI ports are timed on the PHY clock in use as it arrives at the block's
pin, ck_ctl_hi at 850 MHz and ck_ctl_lo at 425 MHz. The PHY must launch and
capture its side of the DFI on that clock, or on its phase at the boundary.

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
- It keeps both PHY clocks running as the section above requires.

Program T_RDLAT and T_WRLAT to the PHY's latencies in controller cycles. The
defaults assume 2 cycles of PHY latency on top of the DRAM's. If the PHY's
latencies differ between the two rates, stop issuing requests until every one
is answered, write the registers for the new rate, and then write
CONTROL.RATE_LO. A controller reset brings the block back to 850 MHz with the
registers as they are, so in that case write the 850 MHz values and
CONTROL.RATE_LO of 0 before you assert ``rst_ctl_n``. Avoid a T_RDLAT that is a multiple of 4, which lowers the
read-hit rate as ``doc/interface.rst`` explains.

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

Resets
------

Each clock domain has its own active-low reset, which you may assert at any
time without regard to its clock. Hold each reset at 0 for at least 50 ns with
every clock running. At power-up, use this order:

1. Assert all three resets and start every clock. Hold ``rst_ring_n`` and
   ``rst_ctl_n`` at 0 together for at least five ck_ring cycles with the PHY
   clocks running, so that the registers take their defaults.
2. Release ``rst_ring_n``. The ring node drops the bytes of the first two
   ck_ring cycles after the release.
3. Program the registers that must hold before the tag clear, such as
   CLEAR_FIRST, CLEAR_ROWS, T_RDLAT and T_WRLAT. The controller copies the
   whole register file when it leaves reset, so this must happen while
   ``rst_ctl_n`` is still 0. If ``rst_ring_n`` is still 0 when ``rst_ctl_n``
   is released, the controller starts with the default values.
4. Release ``rst_ctl_n``. The block initialises the channel and clears the tags.
5. Release ``rst_fab_n`` at any point. ``l3_req_ready`` rises when the tag
   clear has ended, which STATUS.CLEAR_DONE also shows.

With the default range the tag clear takes about 1 ms. A later controller
reset loses the lines in the cleared rows. After a later fabric reset the block
sends the EVICT responses that it kept before ``l3_req_ready`` rises. The L3
must accept them and write their lines back although their identifiers belong
to requests made before the reset.

Port timing budgets
-------------------

The budgets are the specification's. Each outside delay is counted from the
clock edge at the block's clock pin, and the block's clock insertion falls in
its own share.

.. list-table::
   :header-rows: 1
   :widths: 16 14 16 18 18 18

   * - Ports
     - Mode
     - Clock
     - Input delay
     - Output delay
     - Minimum delay
   * - ``dfi_*``
     - FUNC_HI
     - ck_ctl_hi
     - 420 ps
     - 420 ps
     - 0
   * - ``dfi_*``
     - FUNC_LO
     - ck_ctl_lo
     - 840 ps
     - 840 ps
     - 0
   * - ``l3_*``
     - both
     - ck_fab
     - 520 ps
     - 520 ps
     - 0
   * - ``ring_*``
     - both
     - ck_ring
     - 4.0 ns
     - 4.0 ns
     - 0

The DFI budget in FUNC_LO is the same 35.7% share of the period as in
FUNC_HI. Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output
drives 4 fF. Between two ring nodes the budgets leave 2.0 ns of the ck_ring
period for the wire and the clock skew. The reset ports are asynchronous and
``ring_node_id`` and ``test_mode`` are static.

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

The block has 8 scan chains, from ``scan_in[c]`` to ``scan_out[c]``, of about
1,500 flops each (an estimate until the netlist is final). Hold ``test_mode``
at 1 for the whole test. Every clock of the block then comes from ``ck_scan``,
both PHY clock inputs are disabled, and every clock gate is open. Shift with
``scan_en`` at 1 at up to 100 MHz. Chains cross clock domains through lockup
latches. Synchroniser flops are not in the chains. Only shift is timed as a
mode of its own, so capture between clock domains must be masked by the
pattern generator.

Power and IR drop
-----------------

The block's supplies are the VDD and VSS straps on M9. M8 and M9 carry only
power inside the block, and its signals use M1 to M7. The block's own static IR
drop is at most 2% of the supply on each rail, with its eight SRAM macros at
3 mW each in FUNC_HI. That 2% is the block's share only. The drops of the top
level's grid, bumps and package add to it, so budget your own share of the
processor's supply tolerance on top of the block's.

Hand-off
--------

The Makefile builds every view from a clean checkout.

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
     - every pin with its edge, layer and position

Timing and power figures that depend on the SRAM macros rest on their
typical-only model and are estimates.
