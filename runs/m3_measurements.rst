M3: release 1.7's RTL checks and refresh figures
================================================

Release 1.7 refreshes each bank by its own age instead of in turn once per
interval (doc/interface.rst, Refresh). Run V1 checks the RTL, testbench and
coverage of commit 7c34e97 as CI does, and run M3 measures the figures that
the specification gives for refresh and for the read-hit rate on the same RTL.
Commit 7c34e97, and 4acff47 below, were lost before they landed. Their work was
committed again as 48ce072, 1bd5f95 and 5b152d3, but whether those hold the same
RTL and testbench was not checked. The RTL has changed since, and run M4
(runs/m4_measurements.rst) replaces these figures.

V1: bench, coverage and mutants
-------------------------------

``make verify THREADS=6`` in a clean clone of 7c34e97, beside other jobs::

   PASS  bench        19 of 19 items passed, 2067 s
   PASS  coverage     7 of 7 items passed, 2070 s
   PASS  mutants      2 of 2 items passed, 4538 s

Coverage is 1,524 of 1,524 lines and 639 of 639 branches. Mutants are 27 of 30
caught with 2 more proved equivalent, and 20 of 20 in control logic. The
survivors are 9, 16 and 20, as in runs/mutants.rst. The bench's figures are 250
read hits per 1000 cycles, 4 cycles from tag to data, and with T_FAW 20, 187
at 850 MHz and 188 at 425 MHz.

The bench list holds twelve runs with 40 tests. Five refresh tests stay in the
testbench outside it, because they fail on this RTL:

.. list-table::
   :header-rows: 1

   * - Test
     - Settings
     - Result
   * - ``refresh_limit_rrd``
     - 850 MHz, T_REFI 15, T_RRD 15, T_XS 254
     - no ACT after the tag clear, a REF every 16 cycles
   * - ``refresh_limit_faw``
     - 850 MHz, T_REFI 12, T_RRD 4, T_FAW 48, T_XS 227
     - no ACT after the tag clear, four REFs every 49 cycles
   * - ``refresh_limit_faw_switch``
     - the same after a switch to 425 MHz at T_REFI 24
     - no response for 50 us with 48 requests open
   * - ``refresh_limit_rrd_switch``
     - a switch to 425 MHz at T_REFI 30, T_RRD 15
     - passes alone, stops serving after other runs
   * - ``refresh_drain``
     - 425 MHz, T_REFI 32, T_RFC 255, T_RDLAT 31, six switches
     - bank 4 not refreshed in the 512 cycles from cycle 5835, in a drain

In the first four, the default T_RFC makes each bank due as soon as it is
ready, and while a due bank's access waits for its ACT no bank that is not due
takes one. The places then stay free, the due bank's REF takes them, and every
bank is refreshed at about 17 ticks. In the fifth, a drain REF ahead of an
access waiting for its ACT holds that access for T_RFC, and the drain outlasts
the window. ``refresh_limit_all``, with every limit at its edge but T_RFC 239,
passes, because there each bank is due 4 ticks after T_RFC ends.

The sign-off fault ``faw_ref_loses_place`` removes the late REF's precedence.
Its DFI trace matched the clean RTL's in all twelve runs, because the late
REF's request already takes the first place that T_RRD and the window give, so
the precedence no longer shows at the pins. The other six faults each failed
the twelve runs in the testbench's own builds at commit 4acff47. The sign-off faults check
itself was not run to its end.

M3: refresh
-----------

``MEASURE_JOBS=6 scripts/measure_rates.sh refresh window`` and then
``rdlat`` on the same build. Random READ 50%, WRITE 30% and FILL 20% over
three lines in each of the 8 cleared rows of every bank, up to 200
outstanding, 4,000 requests, eight seeds. The wait runs from the cycle in which
the bank became due to its REF, in 850 MHz cycles. The gap is the longest time
between two REFs of one bank.

.. list-table::
   :header-rows: 1

   * - Point
     - Wait (850 MHz cycles)
     - Longest gap (ns)
     - Window (ns)
   * - 425 MHz, T_REFI 30
     - 300 to 334
     - 919.6 to 957.3
     - 1129.0
   * - 425 MHz, T_REFI 45
     - 300 to 322
     - 1176.0 to 1225.4
     - 1693.4
   * - 850 MHz, T_REFI 20
     - 146 to 177
     - 545.7 to 579.8
     - 752.6
   * - 850 MHz, T_REFI 30
     - 145 to 164
     - 727.9 to 746.8
     - 1129.0
   * - 850 MHz, T_REFI 414
     - 96 to 126
     - 7880.4 to 7935.6
     - 15579.6
   * - 425 MHz, T_REFI 32, T_RFC 200, T_RRD 8, T_RDLAT 31
     - 254 to 318
     - 917.3 to 997.2
     - 1204.2
   * - 850 MHz, T_REFI 16, T_RFC 200, T_RRD 8, T_RDLAT 31
     - 127 to 166
     - 450.4 to 495.1
     - 602.1
   * - 850 MHz, T_REFI 16, T_RFC 200, T_RRD 8, T_RDLAT 9
     - 130 to 156
     - 458.6 to 496.3
     - 602.1
   * - 850 MHz, T_REFI 16, T_RFC 240, T_RRD 15, T_RDLAT 31
     - 127 to 134
     - 479.8 to 505.7
     - 602.1
   * - 850 MHz, T_REFI 16, T_RFC 239, T_RRD 12, T_FAW 60
     - 127 to 129
     - 484.5 to 505.7
     - 602.1
   * - 425 MHz, T_REFI 32, T_RFC 200, T_RRD 8, T_FAW 60
     - 254
     - 872.6 to 912.6
     - 1204.2
   * - 850 MHz, T_REFI 16, T_RFC 255, T_RRD 15, T_FAW 63, T_RDLAT 31
     - 127 to 156
     - 505.7 to 561.0
     - 602.1
   * - 425 MHz, T_REFI 32, T_RFC 255, T_RRD 15, T_FAW 63, T_RDLAT 31
     - 254
     - 1006.7 to 1051.3
     - 1204.2

Every bank was refreshed in its window in all 104 runs. Against M2, the
longest gap fell at six of the eight points that both ran, and rose at
850 MHz with T_REFI 20 (579.8 ns against 561.0 ns) and with T_RDLAT 9
(496.3 ns against 471.6 ns). At the T_REFI 16 points with T_RFC 240 and with
the largest registers the block now serves every request, where release 1.6
activated no access.

M3: read-hit rates
------------------

The window's rates, in hits per 1000 cycles with T_RDLAT 10, least to most
over the draws:

.. list-table::
   :header-rows: 1

   * - Rate, T_FAW
     - Rounds
     - Drawn banks
     - Banks in turn
   * - 850 MHz, 14 and 15
     - 250.0
     - 235.0 to 245.2
     - 250.0
   * - 850 MHz, 16
     - 225.4 to 235.4
     - 225.2 to 240.8
     - 198.8 to 201.2
   * - 850 MHz, 20
     - 180.0 to 191.0
     - 185.8 to 196.4
     - 171.0 to 174.8
   * - 425 MHz, 14
     - 250.0
     - 235.2 to 242.6
     - 249.9 to 250.0
   * - 425 MHz, 15
     - 250.0
     - 234.0 to 244.2
     - 228.1 to 237.5
   * - 425 MHz, 16
     - 224.6 to 233.2
     - 223.8 to 235.6
     - 203.3 to 208.1
   * - 425 MHz, 20
     - 183.4 to 190.2
     - 186.8 to 193.2
     - 170.0 to 172.4

At T_FAW 0 rounds kept 250.0 and drawn banks 238.2 to 245.2 at 850 MHz and
240.0 to 244.0 at 425 MHz. Every least figure at T_FAW 16 and 20 rose against
M2. A REF now takes a window place only when no ACT wants it or its bank is
late, which leaves more places to the ACTs. The T_RDLAT sweep gave the same figures as M2 to within 0.4.

What was not run
----------------

The reset sweep was not run again. No layout of this RTL has reached
sign-off (runs/b18_refresh_trial.rst).
