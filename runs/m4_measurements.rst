M4 and V2: release 1.7's refresh figures and RTL checks
=======================================================

Release 1.7's RTL changed after run M3 in two ways. A due bank's waiting
access now holds back other banks' ACTs only in a rate switch's drain, and the
drain refreshes every bank once after its last access, giving no bank a second
REF before SRE (commits 6a3caf5 and 5b8f850). Runs M4 and V2 measure and check
commit b3f80a9, which holds that RTL and the testbench that checks it.

M4: refresh
-----------

``MEASURE_JOBS=5 scripts/measure_rates.sh refresh window rdlat`` in a clean
clone of b3f80a9, beside the trial layout B19 and run V2, 40 minutes in all.
Random READ 50%, WRITE 30% and FILL 20% over three lines in each of the 8
cleared rows of every bank, up to 200 outstanding, 4,000 requests, eight
seeds. The wait runs from the cycle in which the bank became due to its REF,
in 850 MHz cycles, and the gap is the longest time between two REFs of one
bank.

.. list-table::
   :header-rows: 1

   * - Point
     - Wait (850 MHz cycles)
     - Longest gap (ns)
     - Window (ns)
   * - 425 MHz, T_REFI 30
     - 298 to 348
     - 914.9 to 973.7
     - 1129.0
   * - 425 MHz, T_REFI 45
     - 294 to 328
     - 1180.7 to 1232.4
     - 1693.4
   * - 850 MHz, T_REFI 20
     - 146 to 164
     - 536.3 to 566.8
     - 752.6
   * - 850 MHz, T_REFI 30
     - 137 to 158
     - 722.1 to 743.2
     - 1129.0
   * - 850 MHz, T_REFI 414
     - 96 to 128
     - 7880.4 to 7935.6
     - 15579.6
   * - 425 MHz, T_REFI 32, T_RFC 200, T_RRD 8, T_RDLAT 31
     - 254 to 292
     - 893.8 to 950.2
     - 1204.2
   * - 850 MHz, T_REFI 16, T_RFC 200, T_RRD 8, T_RDLAT 31
     - 127 to 152
     - 443.4 to 486.9
     - 602.1
   * - 850 MHz, T_REFI 16, T_RFC 200, T_RRD 8, T_RDLAT 9
     - 132 to 161
     - 455.1 to 502.2
     - 602.1
   * - 850 MHz, T_REFI 16, T_RFC 240, T_RRD 15, T_RDLAT 31
     - 127 to 132
     - 478.6 to 512.7
     - 602.1
   * - 850 MHz, T_REFI 16, T_RFC 239, T_RRD 12, T_FAW 60
     - 127 to 140
     - 493.9 to 516.3
     - 602.1
   * - 425 MHz, T_REFI 32, T_RFC 200, T_RRD 8, T_FAW 60
     - 254
     - 849.1 to 910.2
     - 1204.2
   * - 850 MHz, T_REFI 16, T_RFC 255, T_RRD 15, T_FAW 63, T_RDLAT 31
     - 127
     - 501.0 to 519.8
     - 602.1
   * - 425 MHz, T_REFI 32, T_RFC 255, T_RRD 15, T_FAW 63, T_RDLAT 31
     - 254
     - 1002.0 to 1044.3
     - 1204.2

Every bank was refreshed in its window in all 104 runs. Against M3 the longest
gap fell at seven of the thirteen points, most at the largest registers at
850 MHz (519.8 ns against 561.0 ns), stayed at T_REFI 414, and rose at five:
425 MHz with T_REFI 30 (973.7 ns against 957.3) and 45 (1232.4 against
1225.4), and 850 MHz with T_RDLAT 9 (502.2 against 496.3), T_RFC 240 (512.7
against 505.7) and T_FAW 60 (516.3 against 505.7).

M4: read-hit rates
------------------

The window's rates in hits per 1000 cycles with T_RDLAT 10, least to most over
the draws (24 draws of 5,000 cycles at T_FAW 16 and 20, 8 elsewhere, and banks
in turn 8 draws of 20,000 cycles):

.. list-table::
   :header-rows: 1

   * - Rate, T_FAW
     - Rounds
     - Drawn banks
     - Banks in turn
   * - 850 MHz, 14
     - 250.0
     - 235.0 to 245.2
     - 250.0
   * - 850 MHz, 15
     - 250.0
     - 236.6 to 244.6
     - 250.0
   * - 850 MHz, 16
     - 224.6 to 234.6
     - 224.6 to 239.8
     - 199.8 to 203.8
   * - 850 MHz, 20
     - 183.8 to 190.6
     - 185.4 to 194.4
     - 171.1 to 172.3
   * - 425 MHz, 14
     - 250.0
     - 229.0 to 243.0
     - 249.9 to 250.0
   * - 425 MHz, 15
     - 250.0
     - 235.4 to 244.2
     - 235.2 to 250.0
   * - 425 MHz, 16
     - 225.8 to 234.4
     - 220.8 to 237.6
     - 207.1 to 212.1
   * - 425 MHz, 20
     - 183.0 to 188.2
     - 185.8 to 193.2
     - 169.2 to 171.1

At T_FAW 0 rounds kept 250.0 and drawn banks 238.2 to 245.2 at 850 MHz and
235.6 to 244.6 at 425 MHz. The least drawn-bank figure at 425 MHz over T_FAW
0, 14 and 15 fell from 234.0 to 229.0 (at T_FAW 14), and the least of rounds at
850 MHz and T_FAW 16 from 225.4 to 224.6. The T_RDLAT sweep gave M3's figures
to within 0.2, with 250 up to T_RDLAT 17 off multiples of 4 and 166.6 and 166.8
at T_RDLAT 31.

V2: bench, coverage and mutants
-------------------------------

``make verify THREADS=6`` in a clean clone of b3f80a9, beside B19 and M4,
79.9 minutes::

   PASS  bench        19 of 19 items passed, 2311 s
   PASS  coverage     7 of 7 items passed, 2318 s
   PASS  mutants      2 of 2 items passed, 4790 s

Coverage is 1,527 of 1,527 lines and 641 of 641 branches. Mutants are 27 of
30 caught with 2 more proved equivalent, and 20 of 20 in control logic. The
survivors are 9, 16 and 20, as before (runs/mutants.rst). The bench's figures
are 250 read hits per 1000 cycles, 4 cycles from tag to data, and with T_FAW
20, 190.2 at 850 MHz and 186.6 at 425 MHz. ``refresh_drain_edge`` saw 46
sweeps held by a T_RFC.

The bench list then held twelve runs with 45 tests, the refresh limit and
drain tests among them. Commits after b3f80a9 change the specification and the
testbench's checks, not the RTL, and add ``refresh_limit_rrd1`` and
``refresh_drain_hold`` to the list (run V3 below).

V3: the bench at the final testbench
------------------------------------

``make bench THREADS=6`` in a clean clone of 626516a, whose RTL is b3f80a9's,
39.3 minutes::

   PASS  bench        19 of 19 items passed, 2356 s

The list holds twelve runs with 47 tests. The figures are V2's, and
``refresh_drain_hold`` judged 1 ACT while a due bank's access waited in a
drain. Coverage and mutants were not run again on this commit.

``signoff run signoff/dcc.toml --only lock,design,bench,faults -j 7`` in
another clean clone of 626516a, 79.2 minutes::

   PASS  bench        19 of 19 items passed, 2392 s
   PASS  faults       7 of 7 items passed, 2361 s

Each of the seven planted faults failed the bench: ``ref_late_at_ready`` and
``ref_waits_for_grant`` in all twelve runs, ``faw_ref_loses_place`` and
``ref_lowest_first`` in eleven, and the other three in nine.
