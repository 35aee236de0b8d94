Mutants
=======

``make mutants`` (signoff's lock, design, bench and mutants checks) at commit
3fb3976 caught 26 of the 30 mutants drawn over all modules and 17 of the 20
drawn in control logic, against bars of 85% and 70%. Mutant 107 then got its
better test (below), and the next run caught 18 of the 20 in control logic. The first draw at commit
9c42d24 caught only 25 of 30; one survivor, a stuck scan input of the ring
node's clock mux, showed that no run clocked ck_scan, and the ring run gained
a step that runs the node on ck_scan in test mode.

The survivors of the current draw have no better test yet. Each is listed
with what was read of it.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Reading
   * - 6
     - bit 2 of the count compared in bank 9's T_RCD timer stuck at 1
     - The compare keeps the longer of a running and a new wait. The T_RCD
       timer is loaded only by an ACT, and the next ACT to the bank comes
       T_RC after, when the timer has run out, so no input reaches the bit.
   * - 9
     - clock of one response-header clock gate inverted
     - The header registers of line 2 then load on the falling edge, half a
       cycle early, which a zero-delay simulation cannot tell apart.
   * - 16
     - first stage of one line-release synchroniser inverted
     - Not analysed to the end. The release detector compares the toggle with
       its last seen value, so an inverted copy changes only the first
       comparison after a reset, while every line is free.
   * - 20
     - write-buffer read enable of one macro stuck at 1
     - The macro then reads every cycle, and the write-data path takes the
       read data only in the cycle after its own read.
   * - 96
     - bit 2 of bank 12's precharge wait after a read stuck at 1
     - The precharge after a read comes 4 cycles later on one bank. No run
       measures the row cycle of one bank closely enough to see it.
   * - 105
     - the write queue's pop stuck at 0 in the context field only
     - Not analysed.
   * - 107
     - the rate-switch branch of the wait for T_XS stuck at 1 in the logic of
       the initialisation status
     - Caught since the reset_ctl run reads STATUS while the DRAM model holds
       the DFI handshake for 600 cycles. Before, no run read STATUS during
       initialisation, because the model completed the handshake within 28
       cycles, sooner than a ring read, and STATUS.INIT_DONE rising early went
       unseen.
