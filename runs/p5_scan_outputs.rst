P5: scan outputs driven twice
=============================

The scan shift simulation (tests/scan_shift) on the placed database of P4
traced all eight chains from scan_in to scan_out with the reported lengths,
but every ``scan_out[i]`` simulated as unknown. The netlist written from the
database gave each of those ports two drivers: the last flop of its chain, and
the port buffer that had driven the RTL's constant 0 through a tie cell. The
stitching had moved the port to the chain's last net and removed only a tie
cell that hung directly on the old net, so the old net kept the port's name
and its buffer.

The stitching now removes a net that nothing reads together with the cells
that drive it, and in turn their own unread inputs (flow commit 3dc3f5e). On
the placed database of P5 the check reads::

   scan_shift: chain 6 shifts through 1785 flops and 1 lockup latches, inverted
   scan_shift: chain 7 shifts through 1786 flops and 1 lockup latches, not inverted
   scan_shift PASS: 8 chains shift through their reported lengths in build/dcc/5_place.odb

Timing and congestion barely moved: ck_ctl +0.090 ns, ck_fab -0.010 ns in
FUNC_HI, FUNC_LO ck_ctl +1.041 ns, global-route overflow 14,824.
