Mutants
=======

``make mutants`` (signoff's lock, design, bench and mutants checks) at commit
3fb3976 caught 26 of the 30 mutants drawn over all modules and 17 of the 20
drawn in control logic, against bars of 85% and 70%. Mutant 107 then got its
better test (below), and the next run caught 18 of the 20 in control logic. The first draw at commit
9c42d24 caught only 25 of 30; one survivor, a stuck scan input of the ring
node's clock mux, showed that no run clocked ck_scan, and the ring run gained
a step that runs the node on ck_scan in test mode.

The bench then gained checks for the survivors (commit e66d68c), and ``signoff run --only lock,design,bench,mutants`` on the
packed scheduler RTL caught 27 of the 30 mutants drawn over all modules and
20 of the 20 drawn in control logic. Coverage rose from 99.3% to 99.7% of the
lines and from 98.5% to 99.3% of the branches. The four points still
uncovered are listed under ``coverage.exclude`` with the reason that no input
reaches them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 6
     - bit 2 of the count compared in bank 9's T_RCD timer stuck at 1
     - Caught by ``rate_switch``, which now programs T_RCD 6. The bit only
       matters for a load of 4 cycles or less, and the DRAM model's T_RCD
       rule then fires. At the default T_RCD of 7 no input reaches it.
   * - 9
     - clock of one response-header clock gate inverted
     - Survives. The header and post number of line 2 load the same values
       half a cycle early, and every reader of them waits for the line's
       posted flag, which rises on the next rising edge. A zero-delay
       simulation cannot tell the two apart.
   * - 16
     - first stage of one line-release synchroniser inverted
     - Survives. The inverted stage gives one extra release of write-buffer
       line 12 two ck_fab edges after the fabric-side reset falls. The same
       reset frees every line, and lines are allocated lowest first, so line
       12 is always free when the extra release comes.
   * - 20
     - write-buffer read enable of one macro stuck at 1
     - Survives. The macro reads every cycle, and the write-data path loads
       its staging register only from the reads at the addresses it drives,
       which happen in both designs. The extra reads reach no output.
   * - 96
     - bit 2 of bank 12's precharge wait after a read stuck at 1
     - Caught by ``write_starve`` and ``workload``. The DRAM model now checks
       that a read hit's PRE comes at the later of the data read plus T_RTP
       and the ACT plus T_RAS, delayed only by other row commands in its
       phase. The check follows the read-hit table of the plan.
   * - 105
     - the write queue's pop stuck at 0 in the context field only
     - Caught by ``rate_switch``, which programs T_RDLAT 30 and T_WRLAT 12,
       so that two accesses' writes stand in the queue together. The DRAM
       model then sees a wrong tag merge.
   * - 30 of the new draw
     - the age saturation value's bit 4 inverted at entry position 9
     - Caught by ``collide``, which now allocates into rows outside the tag
       clear whose power-up entries have ages of 28 to 31, so that an age
       saturates when it is aged.
   * - 107
     - the rate-switch branch of the wait for T_XS stuck at 1 in the logic of
       the initialisation status
     - Caught since the reset_ctl run reads STATUS while the DRAM model holds
       the DFI handshake for 600 cycles.

The bench never makes the design issue at exactly T_RCD, T_WTR or T_XS. The
pipeline adds at least one cycle to each (T_RCD + 1, T_WTR + 1 and T_XS + 3 in
every run, T_RCD 6 included), so the DRAM model's rules for them are met with
a margin that no stimulus removes.
