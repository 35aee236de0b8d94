Amami-DCC plan
==============

Amami-DCC is built as one flat block in ASAP7, clocked at 850 MHz at the slow
corner, with eight two-clock ``fakeregfile_64x64`` macros. Synthesis of the
frozen RTL gives 70,921 cells (14,505 flops), and the routed design of run B5
holds about 81,730 cells. The requirements put the size at about 50,000
instances, which was an estimate made before the RTL existed. Of the design's
accepted parameters the queue depth moves the size most, and it stands at 28,
the smallest depth known to keep the full read-hit rate (see `Queue depth`_).
The design is neither padded nor cut to meet the estimate.

The block is built to meet ``doc/interface.rst``, and this plan derives its main
sizes and margins. Figures marked *estimate* are replaced by measured ones as
the flow produces them.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Unit
     - Clock
     - Function
   * - ``dcc_intake``
     - ck_fab
     - L3 request port registers, write-buffer line allocation, the 8-deep
       Gray-pointer header FIFO into ck_ctl, the fabric-reset drain
   * - ``dcc_sched``
     - ck_ctl
     - request queue with age order, set match, per-bank reservation, grant,
       CLEAR accesses of the tag clear
   * - ``dcc_bank``
     - ck_ctl
     - 16 bank state machines with their timing counters, refresh,
       initialisation, self-refresh and the rate switch
   * - ``dcc_access``
     - ck_ctl
     - the access path, made of the four units below
   * - ``dcc_cmd``
     - ck_ctl
     - one column command on phase 0 and one row command on phase 1 per
       cycle, booked read slots, write windows, the in-order read-return
       tracker of 32 entries
   * - ``dcc_tag``
     - ck_ctl
     - compare of each tag burst as it lands, hit or victim way, tag merge
       and write-back data and mask, its own copy of each access's context
   * - ``dcc_rdata``
     - ck_ctl
     - DFI read-data capture, tag bursts to ``dcc_tag``, data bursts to the
       response buffer
   * - ``dcc_wdata``
     - ck_ctl
     - write-buffer read into a 512-bit staging register, DFI write data and
       mask at the write latency
   * - ``dcc_resp``
     - ck_ctl, ck_fab
     - response lines and descriptors in ck_ctl, the descriptor FIFO, the L3
       response port in ck_fab
   * - ``dcc_ring``
     - ck_ring, ck_ctl
     - ring node and register file, shadows in ck_ctl loaded by handshake,
       status samples
   * - ``dcc_clocks``
     - all
     - glitch-free ck_ctl mux and the scan clock muxes, from library cells

Library cells appear only in the wrappers: ``dcc_sram_2clk`` (one macro),
``dcc_clock_gate`` (clock gate), ``dcc_sync`` (two-flop synchroniser),
``dcc_reset_sync`` and ``dcc_clock_mux``. The Gray-pointer FIFO is
``dcc_async_fifo``.

The write buffer and the response buffer each hold 32 lines in four macros,
which are also the data crossings between ck_fab and ck_ctl. Macro m holds bits
64m+63 to 64m of each 256-bit beat, and a line is two words. A line is written
completely before its descriptor crosses through a synchronised Gray pointer,
so the reader is always at least two of its own cycles behind the last write.
Lines go back to their owner through one toggle synchroniser per line.

Read-hit pipeline
-----------------

The scheduler grants the oldest request whose set and bank are free and sends
its context south through one register stage. The bank engine opens the row,
and after T_RCD the three tag reads issue at the offsets of the throughput
rule. ``dcc_tag`` compares each tag burst as it lands, ten 24-bit comparators
per burst. After the last burst the path is fixed at four registers.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Register loaded
   * - T
     - DFI input register, with the last tag burst
   * - T+1
     - hit vector of that burst, merged with the earlier bursts' results
   * - T+2
     - way number, the hit way or the victim
   * - T+3
     - DFI phase 0 command register, RD of column 3 + way

The burst captured at edge T was on the pins in cycle n, and the command
loaded at T+3 is on the pins in cycle n + 4. The latency is therefore exactly
the specification's 4 cycles at either rate, and compare, way select and
command build get one cycle each. The data slot is booked when the last tag
read issues, so it cannot slip.

One burst of 64 bytes on the 128-bit channel is four transfers, 1.176 ns at
3.4 Gb/s, so one column command per controller cycle fills the data bus. A hit
takes four column slots, which gives the specification's one hit every four
cycles. At the defaults a bank is held by one read hit for 38 to 41 cycles.
The first tag read issues one cycle after T_RCD at the earliest, since the
bank's timer and the command register each take a cycle, and up to three
cycles later to fall into the four-cycle frame of column slots. The table
gives the earliest case.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Event
     - Cycle
     - Rule
   * - ACT
     - 0
     -
   * - tag reads
     - 8, 9, 10
     - T_RCD, plus one cycle
   * - last tag burst at the DFI
     - 19
     - T_RDLAT
   * - data read
     - 23
     - 4 cycles
   * - PRE
     - 25
     - T_RTP, and T_RAS is 23
   * - next ACT to the bank
     - 38
     - T_RP, and T_RC is 35

At one hit in four cycles, 41 / 4 rounds up to 11 accesses in flight on 11
banks. Each access also needs two row commands (ACT and PRE) in its four
cycles, which the one row command per cycle allows, and ACTs four cycles apart
meet T_RRD. Refresh takes one bank for about T_RFC every T_REFI cycles, on
average 77 / 414 of a bank, which the five spare banks absorb.

Refresh and write precedence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``dcc_bank`` keeps a 5-bit refresh age for each bank, which the tick of the
interval count advances and the bank's REF clears, and a 4-bit count of the
ticks since the bank's T_RFC ended, which its ACT timer tells. The ready, due
and late states of the specification are decoded from these two counts. The
order of the last REFs is a 16 x 16 matrix of "refreshed before" bits, in which
a REF makes its bank the newest, so the REF pick takes the candidate that every
other candidate follows, with no comparison of ages. A late bank's REF request
uses the next cycle's readiness of the T_RRD, T_XS and bank timers, so that the
REF reaches the pins in the first cycle those allow although the request is
registered. A ready bank's request uses this cycle's readiness and is dropped
if an ACT is loaded, so it takes only a place that no ACT took. In a rate
switch's drain a flag sets once no bank is busy with an access, and from then
a 16-bit mask of the banks refreshed makes every other bank urgent, so the
sweep's REFs go as a late bank's do. SRE waits until the mask is full. Only in
the drain does a due bank's waiting access hold back the ACTs of other banks
(``drain_due`` into ``dcc_access_table``). Outside it the due bank's ACT waits
for its REF, but other banks' ACTs go on, because at T_REFI / r equal to T_RRD
or to T_FAW / 4 the hold let the due banks' REFs take every place.

Three rules keep a due bank's access short. An access that may write tags
takes one of the four tag contexts with its ACT, so ``dcc_access_table`` asks
for the ACT only while a context is free and never in the cycle after an
ACT, since the tag unit marks the context busy a cycle later. In the drain,
while a due bank's access waits for its ACT, only due banks ask for one, and
those that fell due before the latest one go first, by a mask registered from
the rising due flags. The start pick takes a
due bank's access ahead of the round robin, whose pointer then stays. Each
access counts the cycles since its last tag burst while it waits to write, a
registered flag rises at 62, and the command unit's hold on new starts stands
from 64 until the booked reads have issued and no started access reads tags
or waits to write. Every decision is registered a cycle ahead, so the ACT and
start picks each read one flop per bank.

Timing budgets
--------------

Timing is closed at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, and hold
also at the fast corner, in every mode. A flop costs about 100 ps of
clock-to-output and setup at the slow corner (*estimate* from the library's
RVT flop). The skew term is the full 80 ps allowed within a domain.

.. list-table::
   :header-rows: 1
   :widths: 22 13 15 12 12 26

   * - Clock
     - Period
     - Setup uncertainty
     - Skew
     - Flop
     - Logic and wire after 5% OCV
   * - ck_ctl, FUNC_HI
     - 1,176 ps
     - 35 ps
     - 80 ps
     - 100 ps
     - 915 ps
   * - ck_ctl, FUNC_LO
     - 2,352 ps
     - 70 ps
     - 80 ps
     - 100 ps
     - 2,002 ps
   * - ck_fab
     - 1,000 ps
     - 30 ps
     - 80 ps
     - 100 ps
     - 752 ps

The 915 ps of a ck_ctl stage hold about 20 simple gates with their wires, the
depth that every pipeline stage keeps. FUNC_LO leaves setup easy. Its concern
is hold, which does not depend on the period, so one clock tree behind the mux
must close setup at 850 MHz and hold at 425 MHz and in SHIFT. Hold uses an
uncertainty of 8 ps.

Port budgets
~~~~~~~~~~~~

The outside delay of each port counts from the mean clock arrival at the
block's port registers of its domain, which is where the constraints and
sign-off take it from. The block's clock insertion therefore stays outside its
share, and the top level accounts for it when it balances its own trees
(``doc/integration.rst`` gives the figures). An output path must fit
clock-to-output and the wire to the pin into its share, less the setup
uncertainty. Sign-off also holds each port register within 5% of the period of
the mean, so the spread of the tree at the ports counts as well.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Ports
     - Period
     - Outside delay
     - Inside share
     - Less uncertainty
   * - DFI, FUNC_HI
     - 1,176 ps
     - 420 ps
     - 756 ps
     - 721 ps
   * - DFI, FUNC_LO
     - 2,352 ps
     - 840 ps
     - 1,512 ps
     - 1,442 ps
   * - L3
     - 1,000 ps
     - 520 ps
     - 480 ps
     - 450 ps
   * - ring
     - 10 ns
     - 4.0 ns
     - 6.0 ns
     - 5.93 ns

The L3 outputs are the tightest paths of the block. Their 450 ps must hold the
output flop's clock-to-output (about 80 ps), its wire to the pin and up to
50 ps of spread from the mean, so every L3 output register stands at its pin.

Input hold is the other cost of the port budgets. With a minimum delay of 0 an
input can change at the mean clock arrival, so a capture register clocked
later than the mean needs added delay on its input at the fast corner. The
first *estimate* was 2,000 to 4,000 delay cells for the 826 inputs on ck_ctl
and ck_fab. Run B5 placed 4,357 hold buffers for the functional modes and 932
for shift after the clock trees, and 1,043 more after global route, for inputs
and internal paths together. They are part of the 81,730 cells of its routed
design.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

ck_ctl has 350 ps of insertion from the PHY clock pin through the mux to every
sink, at the slow corner with the late derate. At most 100 ps go to the pin
and the mux, and 250 ps to the trunk, the tree and the clock gates. ck_fab has
the same 350 ps limit, through its ``dcc_clock_mux``. Skew within each domain
is at most 80 ps, with the macro clock pins counted as sinks.

Floorplan
---------

Outline
~~~~~~~

The outline follows from a starting utilisation of 54%, counted as the
synthesised cell area with scan flops plus the macro area, over the core less
the keep-out. The keep-out takes 20% x 35% = 7% of the core. The architecture
estimated 12,000 flops and 37,000 synthesised cells in 7,000 um2. Synthesis of
the frozen RTL at the 28-entry queue measures 70,548 cells, 14,405 flops and
10,497 um2 of cells with the scan flops at their scan size, so the outline is
larger than first planned. Synthesis now keeps registers that hold equal
values apart, so that each pairs with its RTL register in sign-off, which
gives 70,921 cells, 14,505 flops and 10,536 um2, 54.1% in the same outline.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - cell area, measured at synthesis
     - 10,497 um2
   * - macro area, 8 x 8.36 um x 28.0 um
     - 1,873 um2
   * - width and height at 1.7 to 1, from the flow
     - core 204.714 um x 120.420 um, die 209.034 um x 124.740 um
   * - starting utilisation over the core less the keep-out
     - 54.0% (12,370 um2 of 22,917 um2)
   * - keep-out, 40.9 um x 42.4 um
     - x from 43.092 to 84.024 um, y from 41.040 to 83.430 um (die coordinates)

The figures above are those of the frozen RTL (run B3). The floorplan stage
takes the core size from the flow settings since the freeze. The floorplan
check holds the outline to within a point of 54% for the freeze's 12,370 um2,
and reports today's figure beside it, because later RTL changes raise it in
the same outline (56.3% for release 1.7's refresh registers, run B19).

Bands
~~~~~

The long edges face north and south. The block is laid out in three bands
along the data flow.

- The south band, below the keep-out, holds the DFI. Its pins stand in
  byte-lane order, lane b carrying ``dfi_rddata[8b+7:8b]``,
  ``dfi_wrdata[8b+7:8b]`` and ``dfi_wrdata_mask[b]``. ``dcc_rdata``,
  ``dcc_tag`` and ``dcc_wdata`` lie over the lanes they serve, so each
  comparator is local to the six bytes of its entry. ``dcc_cmd``, the way
  select and ``dcc_bank`` sit at the centre of the edge between lanes 31 and
  32, with the command pins. The ck_ctl mux stands within 5 um of the PHY
  clock pins in the southwest corner.
- The middle band holds the keep-out, a hard placement blockage with no
  pins. The write buffer's register files stand west of it, with
  ``dcc_ring``, the register shadows and the reset synchronisers in the lane
  between them and the west edge. The response buffer's register files stand
  under the middle of the response pins. The 80 um between the keep-out and
  the response buffer stay open to cells and to every routing layer.
- The north band holds ``dcc_intake`` and the request pins over the west
  half, ``dcc_resp`` and the response pins over the east half, and
  ``dcc_sched`` with its queue in the centre.

The grant crosses from north to south beside the keep-out through its one
register stage, about 70 um, which is why ``dcc_tag`` keeps its own copy of
each access's context. The set index of an incoming request fans out to every
queue entry for the set match, through one buffered stage.

Register files
~~~~~~~~~~~~~~

Each register file is 8.36 um wide and 28.0 um tall, with every signal pin on
its west edge on M4 and obstructions on M1 to M4. Two files face each other
across an 8 um pin channel, the west one mirrored, and each buffer stacks two
such pairs with a gap of 8.64 um between them. A group is 24.7 um wide and
64.6 um tall, and it is centred on the core's mid-height, so it spans the
middle band with 11 um to spare above and below. Each pair moves by up to half
a stripe pitch so that the middle of its channel meets a VDD and VSS pair of
the core's M5 stripes.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Group
     - Place
     - Serves
   * - write buffer, ``g_wbuf[0]`` to ``g_wbuf[3]``
     - west of the keep-out, x 15.2 to 39.9 um, 3.2 um from its edge
     - written from the request pins above it, read into the write staging
       register along the south band
   * - response buffer, ``g_rbuf[0]`` to ``g_rbuf[3]``
     - under the response pins, x 166.4 to 191.1 um
     - written from the read data capture below it, read into the response
       port above it

The first layouts stood the eight files in one row of 97 um at the core's
mid-height, flush with the east edge. With the keep-out, that row closed 80%
of the middle band to cells and to M1 to M4. The traffic between the DFI and
the L3 ports east of the keep-out then crowded into the 23.5 um between the
keep-out and the first file and into the band north of the keep-out, where
detailed routing left 24,224 violations after four iterations (run B5).

Three arrangements were placed from the same netlist, each routability-driven
as well as timing-driven, and estimated at the global route (run C1). The
present one leaves 76.6% of the core east of the keep-out open at every height
of the middle band, where the row left 17.5%, and the floorplan check
holds that share to at least half. Each figure below counts the groups'
outlines with their halos and their pin channels.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure (run C1)
     - one row
     - two groups east of the keep-out
     - one group on each side
   * - open east of the keep-out, narrowest
     - 17.5%
     - 53.2%
     - 76.6%
   * - overflow, every layer reserved by 25% (calibrated)
     - 16,476
     - 622
     - 467
   * - overflow, M2 to M4 reserved by half
     - 1,836
     - 0
     - 8
   * - overflow, every layer reserved by 35%
     - 59,453
     - 44,823
     - 46,889
   * - RUDY congestion at the end of placement
     - 1.008
     - 1.038
     - 0.985
   * - ck_ctl and ck_fab setup at SS, ideal clocks (ns)
     - +0.108, -0.037
     - +0.068, -0.006
     - +0.074, +0.013

These placements, and the routed run B5 behind the calibrated reservation,
had their scan chains stitched in order of x alone, so that each chain ran up
and down the die. Stitched band by band, the split arrangement has no
overflow at the calibrated reservation and 26% router usage, against 58%
(run C2), and its placed setup slack rises to +0.147 ns on ck_ctl and
+0.065 ns on ck_fab.

The split arrangement was chosen. It gives the lowest placement congestion,
the widest open band and the best ck_fab slack, and each buffer stands beside
the port that writes or reads it at the fabric clock. Its cost is two long ck_ctl
paths, each inside one cycle: the write buffer's read into the staging
register of lanes 32 to 63, 183 to 248 um, and the response buffer's write
from the read data capture of lane 0, as long. The placed slack above, with
ideal clocks, carries no skew, so the arrangement is judged again after the
clock tree.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 12 20 52

   * - Edge
     - Pins
     - Layers
     - Spacing
   * - south
     - 1,143
     - M5, M7
     - 0.30 um per pin on each layer, 6.3 M5 tracks or 4.7 M7 tracks
   * - north
     - 623
     - M5, M7
     - 0.56 um per pin on each layer
   * - west
     - 45
     - M4, M6
     - sparse
   * - west edge, southwest corner
     - 2
     - M4, M6
     - ``ck_ctl_hi`` on M4 and ``ck_ctl_lo`` on M6, within 2 um of the core's
       south edge

Power grid and IR drop
----------------------

The grid is made of M1 and M2 rails along the cell rows, M5 and M6 stripes at
a pitch of 5.4 um (20 rows), narrow M7 straps every 21.6 um that join M6 to
M8, and M8 and M9 straps of 1.6 um every 10.8 um, with the block's supply pins
on M9. M8 and M9 carry only power and signals use M1 to M7. M6 and M8 both run
horizontally, so without the M7 straps an M6 stripe far from an M8 strap would
feed a macro through a long path.

Each macro draws about 11.6 mA on each rail, at the 8.1 mW that sign-off takes
from its typical view, through its M4 supply pins, which repeat every
1.536 um. The core's M5 stripes cross a macro once or twice, which
gives each pin rail one or two cuts, and the first routed layout lost 7% of
VDD and 10% of VSS on those cuts. Each macro therefore has its own M5 stripes
every 2.16 um and M7 straps every 4.32 um, so that every pin rail has four
cuts to M5 and the current rises to M8 beside the macro.

The pin channels between facing macros are 8 um wide, and their rows end at
the 2 um macro halos, so only 4 um of each channel carries rails. Each pair is
placed so that one VDD and VSS pair of the core's M5 stripes falls inside its
channel. In run S3 one channel had none, and its clock buffers were the worst
point of the drop. The power-grid stage stops when a channel lacks either
stripe.

The static drop limit is 2% of the supply on each rail, 14 mV at the typical
0.7 V. The drops of the block and of the top-level grid above its M9 straps
add, so the limit is shared between the two levels. ``doc/integration.rst``
gives the block's drop in S4 and the share left for the top level. The IR
analysis takes each macro's power from its typical view, 8.1 mW in FUNC_HI in
S4 (65.0 mW for the eight), and the logic's power from the activity of the
sustained workload run, so the drop is an estimate.

Clocks
------

ck_ctl comes from a glitch-free mux of ck_ctl_hi (input A) and ck_ctl_lo
(input B). Each input has its own clock gate, enabled through two
negative-edge synchroniser flops on that input's clock and held off until the
other input's enable has fallen. ck_scan joins through an AND with
``test_mode``, and one OR3 combines the three, so ck_ctl passes one mux level.
In ``test_mode`` both PHY enables are 0. The mux reports which input is enabled
through ``mux_hi_active`` and ``mux_lo_active``, synchronised to ck_ctl, and
the bank engine waits for that report before leaving self-refresh. The mux
cells, the trunk and the tree buffers are SLVT, which keeps the pin and mux
within their 100 ps. One BUFx12f at each PHY clock pin drives that pin's
gate, synchronisers and reset synchroniser, so no register clock pin sits on
a port, and costs about 10 ps of the 100.

A ``dcc_clock_mux`` at the root of ck_fab and of ck_ring selects ck_scan when
``test_mode`` is 1, so in test mode every clock root, ck_ctl, ck_fab and
ck_ring, runs from ck_scan. ck_scan enters on the west edge and is buffered
every 50 um on its way to each mux, since the functional modes build no tree
for it. ck_ctl runs from the mux to the centre of its
sinks, and the tree builder balances every gated and ungated branch below that
point, macro clock pins included. No macro is clocked early.

Clock gates (``dcc_clock_gate``) cover every register group with a common load
enable: queue payloads, tag bursts, staging registers and response headers.
Their test enable is tied to ``scan_en`` or ``test_mode``.

The macros need 50 ps of hold on their inputs, 55 ps after the 10% derate for
their typical-only timing model. Each macro has 78 live inputs: ``wen_in``,
six address bits and 64 data bits on the write side, and ``ren_in`` and six
address bits on the read side. Their hold is met either by delay cells in the
pin channel or by a negative-edge retiming register, chosen from the first
hold report.

Test
----

Eight scan chains of 1,798 or 1,799 flops (14,388 scan flops in run B5) are
cut after placement, in placement order and one clock root after another, and
ordered again along the clock trees once these are built.
A lockup latch stands wherever a chain passes from one clock domain to
another, which B5 needed twice. Synchroniser flops and reset synchronisers
stay out of the chains. A shift of the longest chain takes 1,799 cycles of
ck_scan, 17.99 us at 100 MHz.

Modes and timing exceptions
---------------------------

The block is signed off in FUNC_HI, FUNC_LO and SHIFT on one layout. The case
analysis of each mode disables only the unused mux inputs and leaves the live
gate's enable free, because a clock does not pass a gate whose enable is held
at 1 in timing. SHIFT also times ck_ctl_hi and ck_ctl_lo at the mux's own
flops. The mode table is in ``doc/integration.rst``.

Every path between asynchronous clocks is a named crossing. Each one gets a
``set_max_delay -ignore_clock_latency`` that bounds its data path and a
``set_false_path -hold``, with a written reason, and there is no blanket
exception and no clock group.

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 30

   * - Crossing
     - Clocks
     - Bound
     - Reason
   * - header and descriptor FIFO pointers
     - ck_fab and ck_ctl, both ways
     - 1.0 ns
     - a Gray pointer must settle within one period of the faster clock to
       stay one code behind at most
   * - FIFO storage read
     - ck_fab and ck_ctl, both ways
     - 1.0 ns
     - read only after its pointer has crossed, two reader cycles later
   * - line release toggles, drain and accept flags
     - ck_fab and ck_ctl, both ways
     - 1.0 ns
     - single bits through ``dcc_sync``
   * - register handshake, shadow data and status
     - ck_ring and ck_ctl, both ways
     - 1.176 ns
     - data held stable by the handshake until the other side has taken it
   * - mux enables and status
     - ck_ctl_hi, ck_ctl_lo and ck_ctl
     - 1.176 ns
     - single bits through synchronisers
   * - reset ports to their forced outputs
     - none to the output's clock
     - one period of the output's clock
     - asynchronous assertion must reach the handshake outputs within a
       cycle
   * - reset ports to their synchronisers
     - none to the domain clock
     - one period of the domain clock
     - synchronised for assertion and release

The macros need no exception. Each port is timed on its own clock, and no
timing arc joins the write port to the read port.

Resets
------

Each domain has its own reset port, synchronised by a ``dcc_reset_sync`` of
two flops for assertion and release alike. Every functional flop has a
synchronous reset, because no ASAP7 scan flop has an asynchronous one. The
raw reset port only forces the handshake outputs off at once. Wide data
registers go without reset where their valid bit has one. The behaviour of each
reset is specified in ``doc/interface.rst``.

Queue depth
-----------

The queue has 28 entries. It was planned at 32 entries and accepted from 24
to 40. Each entry holds a 57-bit header, a few state bits and one row each of
the age matrix and the set-match dependency matrix, about 63 + 2Q flops for a
depth of Q.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Depth
     - Queue flops (*estimate*)
     - Change from 32 entries
   * - 24
     - 2,664
     - -1,400 flops
   * - 28
     - 3,332
     - -732 flops
   * - 32
     - 4,064
     -
   * - 40
     - 5,720
     - +1,656 flops

At about four placed instances per flop, each step of 8 entries moves the block
by about 6,000 instances. The first synthesis at 32 entries gave 72,020
synthesised cells and 15,003 flops, far above the estimated 50,000 instances,
so the depth was lowered towards 24. At 24 entries the read-hit rate fell
short, with 249.2 hits per 1000 cycles in the ``rdlat`` run at T_RDLAT 15. At
28 entries every bench run passes on three seeds, and no depth between was
tried, so 28 is the smallest depth known to keep the full rate
(``runs/p4_queue_depth.rst``).

A queue entry is freed when its access is granted. The bank reservation, held
until the access is done, keeps a younger request to the same set back, and
the completion of the access releases only that reservation. Up to 28 waiting
requests and 16 running accesses can therefore be inside the controller.

Verification
------------

The specification and a transaction-level SystemVerilog reference model come
before the RTL. The self-checking testbench was written from the specification
alone, separately from the RTL. It drives the L3 ports and the ring, and holds
a DFI model of the PHY and DRAM that powers up with random contents, returns
whole bursts at T_RDLAT, and checks each timing rule, each column command
against an open row, the command phases, each bank's refresh deadline and that
the clock changes only with cke at 0. These checks are active in every run:
the tag-to-data assertion, DRAM timing, the framing of both L3
ports and that no port takes a transfer while in reset. Runs are chosen with
``+test=NAME``. Sign-off takes at most twelve runs, so a run may name several
tests separated by commas, which follow one another, each after a full
power-up with the models and the scoreboard returned to their power-up state.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Checks
   * - ``workload``
     - sustained read hits over banks with refresh running, printing
       ``FIGURE hits_per_kcycle`` and ``FIGURE tag_to_data_cycles``, and the
       activity for power
   * - ``mixed``, ``refresh_limit_rrd``, ``refresh_drain``,
       ``refresh_drain_hold``
     - random READ, WRITE and FILL at 850 MHz with same-set and same-line
       collisions, dirty victims, full write and response buffers and
       back-pressure; then T_REFI / r equal to T_RRD at the first limit,
       rate switches at 425 MHz with T_REFI 32, T_RFC 255 and T_RDLAT 31
       against the drain's sweep, and switches at T_FAW 63 in which a due
       bank's access waits for its ACT in the drain
   * - ``mixed_lo``, ``refresh_limit_faw``, ``refresh_drain_edge``
     - the same traffic after a switch to 425 MHz, with the latency assertion;
       then T_REFI / r equal to T_FAW / 4, and eight switches at T_RFC
       16 x T_REFI / r - 1 in which a late REF just before the last access
       holds the sweep for its T_RFC
   * - ``reset_fab``, ``reset_fab_late``, ``refresh_limit_faw_switch``
     - ``rst_fab_n`` in mid-traffic and between the beats of a request and of
       a response, queued writes keeping their own data, EVICTs sent again;
       then a reset that the synchroniser catches one edge late, emulated by
       a 20 ps pulse at the port across the edge, on an EVICT's last beat and
       on a refused last request beat; then a switch to T_REFI / r equal to
       T_FAW / 4 under traffic
   * - ``reset_ctl``, ``refresh_limit_rfc``, ``refresh_spacing_hi``,
       ``refresh_largest_hi``, ``refresh_largest_lo``
     - ``rst_ctl_n`` in mid-traffic at both rates, during a rate switch and
       between beats, and a request in the first cycle after; then random
       traffic at T_REFI 16 with T_RFC 255, with T_RFC 240 and T_RRD 15, and
       at the largest timing registers at both rates, every request served
   * - ``reset_ring``, ``ring_powerup``, ``ring_powerup_refi``,
       ``refresh_exit_hi``, ``refresh_exit_switch``, ``refresh_limit_rrd1``
     - ``rst_ring_n`` in mid-traffic, register reads afterwards returning the
       values in use; then T_XS, CLEAR_ROWS and T_REFI written after the ring's
       release and before the controller's, with SRX to the first command, the
       rows cleared and the first REF checked against the written values;
       then T_XS 255 with T_RRD 12 at power-up and after a switch, and
       T_RRD 1 at the first limit with up to 4 open requests
   * - ``rate_switch``, ``refresh_slow``, ``refresh_slow_rfc``,
       ``refresh_drain_wait``
     - several switches each way through self-refresh with traffic between
       them, mux status and the DFI handshake; then random traffic at 425 MHz
       with T_REFI 30, and with T_REFI 45 and T_RFC 78, against the refresh
       window; then six switches under traffic against the drain's REFs
   * - ``ring``, ``refresh_limit_rrd_switch``
     - register writes and reads, defaults, packets for other nodes and
       responses passing unchanged, and last a step in test mode that runs the
       ring node on ck_scan; then a switch to T_REFI / r equal to T_RRD under
       traffic
   * - ``write_starve``, ``write_wait``, ``refresh_limit_all``,
       ``refresh_limit_all_switch``
     - a write hit in bank 0 while read hits stream over banks 1 to 15, with
       the write and bank 0's refresh finishing; then 3,000 random requests
       against the 64-cycle write rule; then every allowed-settings limit at
       its edge at once, at power-up and after a switch
   * - ``bank_stream``, ``refresh_rrd``, ``refresh_faw``, ``refresh_faw_spread``,
       ``refresh_faw_steady``
     - a stride-16 stream that keeps bank 0 busy, with bank 0's refresh
       deadline holding; then read hits kept off the due banks at T_RRD 11
       with T_REFI 171, at T_FAW 42 with T_RRD 3, and at a T_FAW of 16 to 63,
       against the refresh window and the REF bound
   * - ``rdlat``, ``refresh_held_lo``, ``refresh_faw_lo``
     - T_RDLAT of 15 and of 10, with the read-hit rate still at 250 or more
       per 1000 cycles; then 1,500 random requests at 425 MHz with T_REFI 32,
       T_RFC 200, T_RRD 8 and T_RDLAT 31, against the refresh window from the
       tag clear on
   * - ``collide``, ``refresh_held_hi``, ``refresh_held_rdlat9``,
       ``refresh_clear_edge``, ``refresh_edge_hi``, ``refresh_edge_lo``,
       ``refresh_faw_hi``
     - directed same-set and same-line cases, including the counterexamples
       of the protocol models; then the same random traffic at 850 MHz with
       T_REFI 16, T_RFC 200, T_RRD 8 and T_RDLAT 31 and 9, at T_REFI 16 with
       T_RFC 240 and T_RRD 15, and at the largest timing registers at both
       rates, every request served

The ``refresh_faw`` tests run T_FAW 60 with T_RFC 200 or 239 at T_REFI 16 and
32. The tests ``refresh_window_long_lo`` (425 MHz, T_REFI 16, T_RFC 127,
T_RDLAT 31) and ``refresh_limit_rrd1_busy`` (``refresh_limit_rrd1`` with 48
open requests) are outside the twelve runs, because they miss the refresh
window (README, release notes 1.7).

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models check the ordering and ownership rules before the scheduler's
RTL is written, at the smallest size at which requests collide, which is about
two sets in one bank with two requests each and two lines in each buffer. The
message model covers request order per set, write-buffer and response-line
ownership and the three resets. The cycle model steps the scheduler, the bank
reservation, the tag contexts, the booked slots and the response lines cycle by
cycle, with only the stalls and bypasses of this plan. Both check ownership,
data, order and deadlock. ``make model`` runs them outside CI. A model that
runs longer than five minutes is cut down, and this section then says what it
leaves out. Each counterexample becomes a case of ``collide``.

The cycle model also keeps the four-activate window and lets a waiting late REF
go before any ACT, with T_FAW at 6 and at 0. Its banks turn ready, due and late
at most every 4 cycles, or ready and due at once, as after a restart of the
ages. A REF of a bank that is not late takes only a window place that was open
in the cycle of its request and that no ACT took, and it goes once the row is
closed, ahead of an access granted to the bank that has not activated. From the
cycle after a bank became due it takes no new grant, and its access waits for
the REF while other banks take their ACTs. A due bank's open row starts its
tag reads first, and a WRITE takes its tag context with its ACT. A write's wait
counts from its access's last tag burst, with the 64-cycle rule scaled to 8. The
model counts three commands per window instead of four, because with three banks
one REF and two ACTs already fill a window of three. Its refresh runs would not
finish within five minutes at full size, so they have two queue entries, two
response lines and one tag context, and at T_FAW 6 no bank is ready before it is
due. They leave out a third access in flight while the window or a waiting REF
holds ACTs or a due bank's access waits for its REF, two WRITEs open at once, and a bank that is ready but not
due under the window. The model has no T_RRD, T_RFC or T_RP timers and no rate
switch, so the drain's REF of every bank is not covered. It gives banks that are
not due the ACT in age order rather than by bank number, and checks no bound
from a bank falling due to its REF.

Own checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Passes when
   * - scan shift simulation
     - a pattern shifted through every chain of the netlist comes out intact
   * - four-state simulation
     - no control output is unknown after reset, in Icarus
   * - insertion and skew
     - each domain meets 350 ps of insertion and 80 ps of skew in every mode,
       at the slow corner with the late derate, macro clock pins included
   * - SLVT share
     - SLVT cells are at most 35% of all cells
   * - floorplan
     - utilisation, keep-out, pin sides, macro orientation, chains and
       routing layers match this plan, in CI on the placed design
   * - rate switch
     - with the mux built from library cells, 50 switches each way show no
       ck_ctl pulse shorter than 588 ps, and traffic after each matches the
       reference model
   * - latency at both rates
     - ``FIGURE tag_to_data_cycles`` is at most 4 in ``workload`` and the
       assertion holds in ``mixed_lo``

Sign-off runs ``signoff`` on the block. CI runs the lock, design and bench
groups and the early checks on the placed design, and ``make signoff``
rebuilds the block from a clean checkout and runs every check. The block is one
flat level, so no timing across a hierarchy is needed.

Four-activate window
--------------------

The T_FAW register and its window (`Four-activate window` in
``doc/interface.rst``) are spread over the units below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Window logic
   * - ``dcc_pkg``
     - ``cfg_t`` holds ``t_faw`` (6 bits) as its first member, and
       ``REG_T_FAW`` is 0x13
   * - ``dcc_ring``
     - the file, the hold register and the shadows hold the field, reset to
       0, written, read back and pushed like the other timing registers
       (18 flops)
   * - ``dcc_bank``
     - the window and the REF's precedence (27 flops), and ``window_ok`` to
       the command unit
   * - ``dcc_cmd``
     - a chosen ACT waits while ``window_ok`` is 0, and a PRE may go in its
       place
   * - ``dcc_access``, ``dcc``
     - ``window_ok`` passed from the bank engine to the command unit

The window keeps the age of each of the last four ACT or REF commands, in
cycles saturating at 63 and reset to 63, with a pointer to the oldest. A
command counts in the cycle in which the command unit loads it into the
phase-1 register, which is one cycle before it is on the pins for ACT and REF
alike. A new command may be loaded when the oldest age is at least T_FAW. This
comparison is made a cycle ahead: if a command is loaded now, the next cycle's
oldest is the slot after the pointer, otherwise the pointer's own, so both are
compared and the command selects one.
The REF request is registered a cycle before its command like every
maintenance request, and is dropped if any row command is loaded in that
cycle, so it needs only the comparison for a cycle without a command.

The REF's precedence is computed again in every cycle, whatever T_FAW. It holds
off ACTs in the cycle after one in which a late bank, or in a rate switch's
drain a bank not yet refreshed there, other than one whose REF is loaded then,
is precharged and will be past its bank timers, whether or not an access is
granted to it, while cke is 1. A change of REFRESH_EN therefore ends it at
once. A due bank itself takes no ACT outside a rate switch's drain, because
act_ok leaves it out from the cycle in which it falls due.

The window's next place and the REF's precedence are registered together as
``window_ok_q``, which the bank engine sends to the command unit as
``window_ok``. The command unit lets a chosen ACT go only while it is 1, and
otherwise lets a precharge use the row command slot.
The phase-1 row address select names the ACT's bank whenever an ACT goes, and
the window gates only the command's valid and bank.

The hold bits of T_FAW cross from ck_ring to ck_ctl like the other hold bits,
under the ring's push handshake, within the qualified crossing of
``u_ring.hold``. ``window_ok`` comes from one register, so it adds one gate to the
command unit's row-command paths, and both window comparisons end in that
register.

The cycle model of the scheduler (`Protocol models`_) has the window's stall
and the REF's precedence, with the window set and at T_FAW 0.

Estimates
---------

Every figure that rests on the macro's typical-only timing and power model
stays an estimate. These are its setup, hold and clock-to-output in every
timing report, and its 8.1 mW in the IR analysis of S4.
