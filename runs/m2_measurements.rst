M2: refresh window and throughput figures after the REF mend
=============================================================

At release 1.5 a due bank took its REF only once no access was granted to
it. An access granted inside T_RFC then waited for its ACT behind other
banks' REFs and a tag context until after its bank fell due, and the REF
waited for the whole access. At 425 MHz with T_REFI 32, T_RFC 200, T_RRD 8
and T_RDLAT 31 a bank could go 1.21 us without a REF against a window of
1.20 us. Commits 4ef5239 and 18e383f let a due bank's REF go once its row is
closed, whether or not an access is granted to it, and hold a due bank's ACT
until its REF. Run M2 measures the figures that the specification gives for
refresh and for the read-hit rate on that RTL.

The measurement bench was built once from the sources of 521804e, with the
held tests' request count at 6,000 (their bench default is now 1,500; the
``measure`` runs do not use it)::

   MEASURE_JOBS=4 scripts/measure_rates.sh window refresh
   MEASURE_JOBS=4 scripts/measure_rates.sh rdlat
   build/q/obj/bench +test=refresh_held_lo        # and the other held and edge tests

Refresh under random traffic
----------------------------

Random READ 50%, WRITE 30% and FILL 20% over three lines in each of the 8
cleared rows of every bank, up to 200 outstanding, 4,000 requests, eight
seeds. The wait runs from the due point to the REF on the pins, in 850 MHz
cycles. The gap is the longest time between two REFs of one bank.

.. list-table::
   :header-rows: 1

   * - Point
     - Longest wait (850 MHz cycles)
     - Longest gap (ns)
     - Window (ns)
     - M1's longest wait
   * - 425 MHz, T_REFI 30
     - 294 to 368
     - 896.1 to 980.8
     - 1129.0
     - 390 to 446
   * - 425 MHz, T_REFI 45
     - 299 to 367
     - 1173.6 to 1227.7
     - 1693.4
     - 390 to 434
   * - 850 MHz, T_REFI 20
     - 151 to 159
     - 545.7 to 561.0
     - 752.6
     - 192 to 209
   * - 850 MHz, T_REFI 30
     - 145 to 175
     - 729.1 to 765.6
     - 1129.0
     - 196 to 212
   * - 850 MHz, T_REFI 414
     - 118 to 144
     - 7886.3 to 7956.8
     - 15579.6
     - 160 to 204
   * - 425 MHz, T_REFI 32, T_RFC 200, T_RRD 8, T_RDLAT 31
     - 292 to 414
     - 938.4 to 1018.4
     - 1204.2
     - not run
   * - 850 MHz, T_REFI 16, T_RFC 200, T_RRD 8, T_RDLAT 31
     - 161 to 203
     - 477.5 to 513.9
     - 602.1
     - not run
   * - 850 MHz, T_REFI 16, T_RFC 200, T_RRD 8, T_RDLAT 9
     - 130 to 187
     - 437.5 to 471.6
     - 602.1
     - not run

Every bank was refreshed within its window in all 64 runs, with at least
88.2 ns to spare (850 MHz, T_REFI 16, T_RFC 200, T_RDLAT 31). The longest
wait fell at every point that M1 also ran.

The held tests ran the same traffic with 6,000 requests, registers written
over the ring while ``rst_ctl_n`` was 0 and CLEAR_ROWS 8:

.. list-table::
   :header-rows: 1

   * - Test
     - Longest gap (ns)
     - Window (ns)
     - Longest request to response (ns)
     - On release 1.5's RTL (795bc4c)
   * - refresh_held_lo (425 MHz, T_REFI 32, T_RDLAT 31)
     - 929.0
     - 1204.2
     - 20,065
     - "REF of bank 15 while that bank is not due" at cycle 2811
   * - refresh_held_hi (850 MHz, T_REFI 16, T_RDLAT 31)
     - 488.0
     - 602.1
     - 12,495
     - bank 14 not refreshed for 603.3 ns
   * - refresh_held_rdlat9 (850 MHz, T_REFI 16, T_RDLAT 9)
     - 443.4
     - 602.1
     - 7,258
     - failed a REF-order check at cycle 4121

With the old rule planted in the mended RTL
(``tests/faults/ref_waits_for_grant.patch``), the three tests fail within
5 us: the 603.3 ns gap again, and the REF-order checks.

Settings near the window's limits
---------------------------------

At T_REFI 16 (850 MHz) with T_RFC 240 and T_RRD 15, and at the largest
register values (T_RFC 255, T_RRD 15, T_FAW 63, T_RDLAT 31) with T_REFI 16 at
850 MHz and 32 at 425 MHz, no access was activated. A bank is past T_RFC and
not yet due for 16 x T_REFI / r - T_RFC cycles of each interval, less the
REF's own delay, and the REF of the bank before it holds T_RRD over that time.
The tag clear did not end within 200 us at 850 MHz, and the 425 MHz run
served none of its requests in 3 ms, while 79,679 REFs kept every bank inside
its window. The tests refresh_clear_edge, refresh_edge_hi and refresh_edge_lo
fail for this. They stay in the testbench, outside the bench list, and the
sweep's two largest-register points were left out for the same reason. On
release 1.5's RTL the same settings missed the window: bank 15 went 602.1 ns
without a REF during the tag clear at 850 MHz, and bank 9 1206.6 ns against
1204.2 ns at 425 MHz (with CLEAR_ROWS 2).

Read-hit rates
--------------

T_RDLAT 10, the default timing registers, read hits kept waiting in two lines
of each cleared row of every bank, responses taken at once. Rounds and drawn
banks ran 5,000 cycles once the queue was full, 24 draws at T_FAW 16 and 20
and 8 elsewhere; banks in turn ran 20,000 cycles, 8 draws::

   rate   T_FAW  rounds           drawn            turn
   850    14     250.0 to 250.0   237.8 to 244.4   250.0 to 250.0
   850    15     250.0 to 250.0   237.0 to 244.8   250.0 to 250.0
   850    16     224.0 to 232.0   224.4 to 240.0   196.2 to 197.2
   850    20     182.2 to 188.8   184.4 to 194.2   170.6 to 172.3
   850    0      250.0 to 250.0   238.6 to 247.8   -
   425    14     250.0 to 250.0   234.2 to 244.8   250.0 to 250.0
   425    15     250.0 to 250.0   233.0 to 241.2   227.2 to 235.4
   425    16     221.4 to 230.2   214.4 to 234.8   196.0 to 197.9
   425    20     180.6 to 185.6   179.0 to 192.0   168.2 to 173.1
   425    0      250.0 to 250.0   227.6 to 242.0   -

The specification's table gives floors below the least of these draws and of
other draws of the same traffic, with 1 to 8 hits to spare. Banks in turn at
T_RDLAT 1 to 31, three draws each, gave the T_RDLAT table; 17 now keeps 250
at both rates, where M1 read 249.6.

Not run
-------

- The reset sweep (``scripts/measure_rates.sh reset``). The reset figures of
  the specification and the integration notes remain M1's.
- A bound on how long a row opened before its bank fell due stays open under
  traffic that holds its writes back; only the figures above bound it.
- The DRAM model keeps one guess of the next due bank after a rate switch,
  and the REF-order checks are off until the next SRX once a bank falls due
  within 16 cycles of SRE. The RTL keeps one due bit a bank, so a bank whose
  REF is more than an interval late would owe one REF for two due points;
  no run reached that.
