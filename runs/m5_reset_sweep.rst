M5: reset sweep and long accesses on release 1.7's RTL
======================================================

Run M5 is ``MEASURE_JOBS=2 scripts/measure_rates.sh reset`` at commit
75b0389, release 1.7's RTL and testbench, and single bench runs around the two
known misses of release 1.7. The reset sweep repeats run M1's reset runs: 300
controller resets at random phases on an idle block and 60 fabric resets, in
turn idle, with requests queued and with EVICTs to send, at each rate, and a
third run of three controller resets with CLEAR_ROWS 512. The reset sweep had
not run since release 1.5.

Results
-------

The two 850 MHz runs passed. Their figures lie inside the ranges that the
integration notes give from run M1:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - M5, 850 MHz
     - M1 range in the integration notes
   * - ``l3_req_ready`` fall after ``rst_ctl_n`` asserts
     - 5.39 to 7.45 ns
     - 5.4 to 7.5 ns
   * - ``l3_req_ready`` after the controller reset's release
     - 945.1 to 983.4 ns
     - (M1 figure, not in the table)
   * - fabric reset, nothing queued
     - 185.28 to 187.00 ns
     - 185 to 187 ns
   * - fabric reset, requests queued
     - 185.54 to 197.03 ns
     - 185 to 204 ns
   * - fabric reset, EVICTs to send
     - 300.81 to 554.28 ns
     - 264 to 608 ns
   * - CLEAR_ROWS 512, tag clear ends (ck_ctl_hi edges)
     - 40,092 to 40,101
     - (M1 figure, not in the table)

The 425 MHz run passed its 300 controller resets and failed in its fifteenth
fabric reset::

   BENCH FAIL after the fabric reset: 1 requests still open after 50000 ns

Cause
-----

The open request is a WRITE for which the scoreboard expected a kept EVICT
response. The block did not evict there, because an earlier WRITE to the same
set had been dropped by the fabric reset of three resets before, and the
scoreboard had counted that WRITE as finished in DRAM.

At a fabric reset the scoreboard takes a request as certain to have reached the
controller's queue once 16 ck_ctl cycles have passed since its last beat. The
specification's bound is 16 + 2 x k cycles, where k counts the headers taken
before it that have not yet reached the queue, because the controller moves
one header every other cycle. In the twelfth fabric reset, 24 requests were
taken within 68 ns, 14 of them within 21 ns, so about nine headers were still
crossing when the dropped WRITE was taken 16.4 cycles before the reset. Its
bound was therefore about 34 cycles, and the block was free to drop it. The
DRAM shows five ACTs to the set's bank for six WRITEs taken there. A local
trace of the DRAM commands and of the scoreboard's decision at each reset,
not committed, gave these figures.

The fault is the scoreboard's, and the design meets its specification here.
The scoreboard's rule also decides the sign-off bench's fabric reset tests,
where it has not failed. The rule is not changed in this release, and the
425 MHz figures of this run are missing.

Long accesses
-------------

Release 1.7 lists two tests that miss the refresh window at allowed settings,
``refresh_window_long_lo`` and ``refresh_limit_rrd1_busy``. Both were run
again at other settings and seeds, from a local build of the bench at -O0 of
the same commit, with the tests' own plusargs (``+t_refi``, ``+open`` and
``+seed``):

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Runs
     - Result
   * - ``refresh_window_long_lo`` (425 MHz, T_RFC 127, T_RRD 3, T_RDLAT 31,
       1,500 requests, up to 200 open), T_REFI 16, 17, 18, 20, 22, 24, 28
       and 32, seeds 1 to 3
     - misses the window at T_REFI 16, 17 and 18 in every seed and at 20 in
       seed 2; passes at 22 and above
   * - ``refresh_limit_rrd1`` (850 MHz, T_REFI 8, T_RRD 1, T_XS 225, 300
       requests), 4, 8, 16, 24, 32 and 48 open, seeds 1 to 3
     - passes with 4 and 8 open; misses with 16, 24 and 48 open in every
       seed and with 32 open in seed 1

Commands traced on the DRAM pins, with a local print that was not committed,
show two causes. At 850 MHz with T_REFI 8 and 48 open (seed 1), bank 11 took
its ACT 101 cycles after its REF, fell due 27 cycles later, read its tags 9
cycles after that, and then waited 85 cycles to write, behind the reads that
other banks' accesses had booked and behind their write jobs. Its PRE came 12
cycles before the window's end, too late for T_RP and the REF. At 425 MHz with
T_REFI 16 the sixteen banks are late when T_XS ends after SRX, take their REFs
T_RRD apart, reach the end of T_RFC together and, with requests waiting for
every bank, all take ACTs in the 4 ticks before they fall due. Sixteen
compound accesses then need up to 16 x 8 column commands, and the read-to-write
turnaround behind T_RDLAT 31, in the 129 cycles between the end of T_RFC and
the end of the window, which does not fit. The second cause is one of
admission, since no order of the column commands lets every one of those
accesses end in time.

Not run
-------

- The 425 MHz reset figures. The integration notes keep run M1's.
- The scoreboard with the specification's full bound.
- The long-access runs on the sign-off bench's build; the local build at -O0
  compiles the same sources.
