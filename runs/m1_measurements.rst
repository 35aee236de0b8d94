M1: throughput, refresh and reset figures of release 1.5
========================================================

Release 1.5 adds the four-activate window and the repairs of refresh under
scarce ACTs, the power-up register load, the 64-cycle write rule, accesses held
open and the fabric reset race. The figures that the specification and the
integration notes give for the read-hit rate, the window, refresh and the
resets were taken on earlier RTL, often from a single draw. This run measures
them again on the RTL of commit e9b0732, with repeated draws, by a measurement
that you can repeat.

How to run
----------

The testbench has a ``measure`` run that is not in the bench list of the
sign-off configuration. ``scripts/measure_rates.sh`` builds the testbench once
with the sign-off bench's Verilator options and the cell models that
``signoff run signoff/dcc.toml --only lock,design`` writes, then runs the
sweeps three simulations at a time and prints the tables below. It fails if any
run fails or prints no figure. ::

   scripts/measure_rates.sh                    # rdlat window refresh reset
   scripts/measure_rates.sh rdlat window       # some sweeps only
   build/measure/obj/bench +test=measure +what=hits +rate=425 +t_rdlat=12 \
       +t_faw=0 +order=turn +cycles=5000 +seed=1

The build took about ten minutes on a loaded machine, and the 397 runs took 64
seconds. Each run's log is in ``build/measure/logs``.

A read-hit run sets T_RDLAT, T_FAW and the rate (CONTROL 3 for 425 MHz) before
``rst_ctl_n`` is released, fills two lines in each of the 8 cleared rows of
every bank, and then keeps READ hits to those lines waiting at the L3 port with
responses taken at once. The rate is the number of data reads at the DFI per
1000 ck_ctl cycles, counted from 1 us after the stream starts, when the queue
is full. The bank order is one of three:

- in turn: 0, 1, ..., 15, 0, ...
- rounds: each round of 16 requests takes every bank once, in random order
- drawn: each request's bank is drawn alone, so a bank can come up twice in a
  row

Every other register keeps its reset value. A draw is a run with another seed,
which moves the cleared rows, the tags, the rows and ways read and the random
orders.

Read-hit rate against T_RDLAT
-----------------------------

Banks in turn, 5,000 cycles, three draws. Every draw gave the same figure to
within 0.2. The bound is 16000 / (2 x T_RDLAT + 26), at most 250, for a bank
held about 2 x T_RDLAT + 26 cycles by each hit.

.. list-table::
   :header-rows: 1

   * - T_RDLAT
     - 850 MHz
     - 425 MHz
     - Bound
   * - 1 to 3, 5 to 7, 9 to 11, 13 to 15
     - 250.0
     - 250.0
     - 250.0
   * - 4, 8, 12, 16
     - 125.0 to 125.2
     - 125.0 to 125.2
     - 250.0
   * - 17
     - 249.8 to 250.0
     - 249.6
     - 250.0
   * - 18
     - 245.2
     - 239.8
     - 250.0
   * - 19
     - 245.0 to 245.2
     - 240.0
     - 250.0
   * - 20
     - 124.8
     - 125.0
     - 242.4
   * - 21
     - 230.6
     - 226.2
     - 235.3
   * - 22
     - 217.8
     - 214.4
     - 228.6
   * - 23
     - 217.8
     - 213.6
     - 222.2
   * - 24
     - 125.2
     - 124.6
     - 216.2
   * - 25
     - 208.0
     - 206.0
     - 210.5
   * - 26
     - 197.8
     - 195.0
     - 205.1
   * - 27
     - 197.8
     - 193.4
     - 200.0
   * - 28
     - 125.0
     - 124.8
     - 195.1
   * - 29
     - 187.6
     - 185.6
     - 190.5
   * - 30
     - 179.8
     - 177.4
     - 186.0
   * - 31
     - 166.4
     - 166.8
     - 181.8

The full rate holds at every T_RDLAT up to 15 that is not a multiple of 4, and
at 17 to within 0.4. Above 17, multiples of 4 aside, the rate stays 1% to 5%
under the bound at 850 MHz, so a hit holds its bank for about 2 x T_RDLAT + 27
to 30 cycles, and at 31 the tracker's reservation takes it 15 under. At 425 MHz
the rate is the same per cycle up to 17, and from 0.4 higher to 5.4 lower above
it.

At every multiple of 4 the rate is 125, one hit every eight cycles, and not the
200 that the specification gives. With T_RDLAT 12 the command trace shows the
tag reads of four accesses in a row, three slots in each four, and then their
four data reads four cycles apart with the column bus idle between them::

   cycle 9489 .. 9499  RD bank 0 col 0-2, RD bank 1 col 0-2, RD bank 2 col 0-2
   cycle 9507          RD bank 0 col 3
   cycle 9511          RD bank 1 col 3
   cycle 9515          RD bank 2 col 3

The data read of an access falls on the residue of its own last tag read, so
starts in the four-cycle frame collide every other frame. The RTL before the
repairs (commit cda9b13) gives the same 125.0 at T_RDLAT 12, 16 and 20, so the
repairs did not cause it.

Four-activate window
--------------------

T_RDLAT 10. Rounds and drawn banks over eight draws of 5,000 cycles each
(least to most), banks in turn over one run of 20,000 cycles.

.. list-table::
   :header-rows: 1

   * - Rate
     - T_FAW
     - Rounds
     - Drawn
     - In turn
   * - 850 MHz
     - 0
     - 250.0
     - 241.2 to 245.6
     -
   * - 850 MHz
     - 14
     - 250.0
     - 239.2 to 244.8
     - 250.0
   * - 850 MHz
     - 15
     - 250.0
     - 230.4 to 244.8
     - 250.0
   * - 850 MHz
     - 16
     - 224.2 to 232.8
     - 231.8 to 238.2
     - 197.4
   * - 850 MHz
     - 20
     - 182.6 to 186.4
     - 186.0 to 193.6
     - 173.1
   * - 425 MHz
     - 0
     - 250.0
     - 235.8 to 243.6
     -
   * - 425 MHz
     - 14
     - 250.0
     - 229.2 to 241.8
     - 250.0
   * - 425 MHz
     - 15
     - 250.0
     - 230.0 to 241.6
     - 244.3
   * - 425 MHz
     - 16
     - 217.8 to 227.0
     - 226.6 to 235.4
     - 198.4
   * - 425 MHz
     - 20
     - 179.8 to 186.6
     - 186.6 to 189.4
     - 171.4

Rounds keep 250 up to T_FAW 15 at both rates. Banks in turn keep 250 up to
T_FAW 15 at 850 MHz and 14 at 425 MHz. Drawn banks never reach 250, with a
window or without one, because a bank drawn again while it still holds its
access leaves the column bus idle. Once the window binds (T_FAW 16 and 20),
drawn banks keep the most and banks in turn the least. Run by hand, banks in
turn at T_FAW 20 and T_RDLAT 15 over 20,000 cycles gave 162.1 at 850 MHz and
160.8 at 425 MHz, and rounds and drawn banks at T_FAW 15 and 850 MHz over
20,000 cycles gave 250.0 and 237.9 to 239.6 in three draws each.

Refresh under random traffic
----------------------------

Random requests over 3 lines in each of the 8 cleared rows of every bank,
READ 50%, WRITE 30%, FILL 20%, up to 200 outstanding, 4,000 requests, eight
seeds. A bank falls due, by the specification's schedule, at each multiple of
T_REFI 850 MHz cycles after the last SRX, bank 0 first. At 425 MHz the last
SRX is the rate switch during bring-up, and the run takes as first bank the
one that leaves no REF ahead of its due point (bank 0 in every run). The wait
runs from the due point to the REF on the pins. Banks still waiting when the
run ends are counted to that time. The gap is the longest time between two
REFs of one bank, counted from SRX and to the end of the run.

.. list-table::
   :header-rows: 1

   * - Rate
     - T_REFI
     - Longest wait (850 MHz cycles)
     - Longest wait (ns)
     - Longest gap (ns)
     - Window (ns)
   * - 425 MHz
     - 30
     - 390 to 446
     - 458.6 to 524.5
     - 957.3 to 1020.8
     - 1129.0
   * - 425 MHz
     - 45
     - 390 to 434
     - 458.6 to 510.4
     - 1260.7 to 1319.5
     - 1693.4
   * - 850 MHz
     - 20
     - 192 to 209
     - 225.8 to 245.8
     - 576.2 to 605.6
     - 752.6
   * - 850 MHz
     - 30
     - 196 to 212
     - 230.5 to 249.3
     - 772.6 to 805.6
     - 1129.0
   * - 850 MHz
     - 414
     - 160 to 204
     - 188.2 to 239.9
     - 7945.1 to 7996.8
     - 15579.6

Every REF came at or after its due point, and every bank was refreshed within
its window in all 40 runs, with at least 108 ns to spare (425 MHz, T_REFI 30).
The longest wait is about 200 ck_ctl cycles at both rates, the length of a bank's
current access under this traffic, so it doubles in ns at 425 MHz.

Resets
------

The reset runs assert ``rst_ctl_n`` on an idle block 300 times at each rate,
at a random point in a 4 ns span, hold it 60 to 100 ns, release it at another
random point, and time what the ports show. Edges are rising edges of
ck_ctl_hi after the release that launched the output, sampled at the next
falling edge. A controller reset always brings the channel up at 850 MHz. A
third run does three resets with CLEAR_ROWS 512.

.. list-table::
   :header-rows: 1

   * - Figure
     - 850 MHz
     - 425 MHz
     - Documents
   * - ``rst_ctl_n`` asserted to ``l3_req_ready`` at 0
     - 5.41 to 7.46 ns
     - 8.68 to 11.90 ns
     - 6.5 to 9.5 ns at 850 MHz
   * - release to ``dfi_init_start``
     - edge 27 to 35
     - edge 27 to 35
     - 6.2 to 6.9 cycles
   * - release to SRX (cke at 1)
     - edge 36 to 68
     - edge 36 to 70
     -
   * - release to the first ACT
     - edge 185 to 217
     - edge 185 to 219
     -
   * - release to the last tag write of the clear, CLEAR_ROWS 8
     - edge 799 to 830
     - edge 799 to 832
     - 790 to 808 cycles
   * - the same, CLEAR_ROWS 512
     - edge 40,246 to 40,264
     -
     - 40,078 cycles
   * - release to ``l3_req_ready`` at 1, CLEAR_ROWS 8
     - 947.4 to 985.0 ns
     - 947.5 to 987.5 ns
     -
   * - the same, CLEAR_ROWS 512
     - 47,339 to 47,358 ns
     -
     -

``dfi_init_start`` now rises 27 to 35 cycles after the release, not about 6.
The controller loads its shadows only from a push that the ring starts after
the release, so the load waits for two crossings of the 100 MHz ring clock
(``rtl/dcc_ring.sv``, the push acknowledge held by the controller reset). The
PHY model answers in 8 to 28 cycles. The first ACT follows SRX by 149 cycles
in every reset, the last tag write of the clear follows the first ACT by 613 to
614 cycles with 8 rows and 40,059 to 40,060 with 512, and ``l3_req_ready``
rises 6.0 to 8.5 cycles after that last tag write.

At 850 MHz the RTL bounds the fall of ``l3_req_ready``: two ck_ctl edges of
the reset synchroniser and one of the permit register, then two ck_fab edges
of the synchroniser and one each for the port-open and ready registers. That is
more than 2 x 1.176 + 3 ns and at most 3 x 1.176 + 4 ns, 5.35 to 7.53 ns, which
the 300 phases fill. At 425 MHz the same count gives at most 11.06 ns, but the
bench reached 11.90 ns. The reset also returns the clock mux to ck_ctl_hi, and
that switch stretches ck_ctl while the synchroniser catches the reset. That
cause is read from ``rtl/dcc_clocks.sv`` and was not traced.

Fabric resets were run 60 times in each reset run, in turn with the block
idle, with 24 READ and WRITE hits sent up to 300 ns before, and with 24
requests of which 12 are writes that evict dirty lines. Responses are held off
until the release, so the drain sends 8 to 9 kept EVICTs on average in the
third case. The figure is the time from the release of ``rst_fab_n`` to
``l3_req_ready`` at 1. At 850 MHz it covers both runs at that rate, 40 resets
of each kind.

.. list-table::
   :header-rows: 1

   * - Traffic at the reset
     - 850 MHz
     - 425 MHz
     - Documents (850 MHz)
   * - nothing queued
     - 185.0 to 187.0 ns
     - 363.0 to 365.6 ns
     - 185.5 to 186.5 ns
   * - hits and writes queued
     - 185.3 to 204.2 ns
     - 377.9 to 504.7 ns
     - 564 to 1,341 ns
   * - evicting writes queued
     - 264.3 to 608.4 ns
     - 468.2 to 1,375.9 ns
     -

The drain steps wait 16 ck_ctl cycles each, so with nothing queued they take
twice as long at 425 MHz, which the integration notes gave from the RTL alone.
The longest drains come with kept EVICTs to send. A run of 300 fabric resets
stopped sending requests after about 80 resets with traffic and ended at the
watchdog, so the loop now stops at 60. The cause lies in the testbench, not the
block. At a fabric reset the scoreboard moves each open request to a set whose
content it no longer knows into a wait for a possible EVICT, READs included,
and such an entry keeps its request id until a controller reset. The block
rightly discards those responses, the set of unknown sets only grows, and each
reset with traffic leaks ids until all 256 are busy and the request generator
waits for a free one. A copy of the bench that frees those ids when
``l3_req_ready`` rises ran 300 resets at each rate to BENCH PASS, with drains
close to the figures above (seed 2 at 425 MHz, seed 1 at 850 MHz). The regular
bench runs hold at most 81 ids at once. The leak is not mended in ``tb/``, and
late in a long loop most traffic goes to unknown sets and is not checked.

Not measured
------------

- A request taken between the assertion of ``rst_ctl_n`` and the fall of
  ``l3_req_ready``. The runs assert the reset on an idle port, so they do not
  show that such a request gets no response.
- The internal steps of the controller reset (synchroniser, shadow load). The
  runs see only the ports, and the shadow load is read from the RTL.
- Refresh with T_FAW set, and T_RRD above 3. The refresh runs keep every
  register but CONTROL and T_REFI at its reset value.
- A rate figure longer than 5,000 cycles for rounds and drawn banks, and more
  than one draw of banks in turn at T_FAW set.
