P4: queue depth and the macro band
==================================

The first synthesis at 32 queue entries gave 72,020 cells (15,003 flops,
11,531 um2 with the macros), and the placed design held 72,632 cells and
3,537 taps, far above the planned 50,000 instances. The queue depth, accepted
between 24 and 40, was lowered toward 24. At 24 entries the bench's rdlat run
fell to 249.2 read hits per 1000 cycles at T_RDLAT 15, because too few waiting
requests were left to cover a bank that a refresh had put a round behind. At
28 entries every bench run passed on three seeds, so the depth is 28 (commit
91da0a1).

P4 also carried the shorter ready path of P1. Its figures at the slow corner
with ideal clocks::

   setup ck_ctl  WNS  0.087  TNS  0.000  failing 0 of 24598
   setup ck_fab  WNS -0.008  TNS -0.012  failing 2 of 5077
         worst l3_req_op[0] -> u_intake.ready$_SDFF_PP0_/D
   FUNC_LO ck_ctl WNS 1.038
   placed cells 69375 and taps 3488, cell area 10623.8 um2, utilisation 54.8 %
   SLVT share of the cells 7.9 %

This meets the placement bound of 5% of the period on every clock (59 ps on
ck_ctl, 50 ps on ck_fab). The starting utilisation over the core less the
keep-out is 53.8%, on a core of 204.282 x 120.150 um.

Congestion
----------

A global route of the placed design (three rip-up rounds, nets of over 1,000
pins left out because their trees are not built yet) ended with an overflow of
14,426: 6,872 on M5, 4,915 on M3, 1,898 on M7 and 483 on M4. All of it is
vertical and lies in the middle band, worst at the east end of the macro row.
The macros block M1 to M4, so every net that crosses the band over them must
use M5 or M7, and each 8 um pin channel carries the 64-bit read and write
data of two macros. The heaviest nets are the response buffer's read data
(``g_rbuf[*].u_sram.rdata``), which run north to the response port, then the
write buffer's data. Detailed routing was not started from this estimate. The estimate reserves a
quarter of every layer and runs three congestion iterations; the back-end
global route of run B2, with less reserved, ended with no overflow
(README.rst).
