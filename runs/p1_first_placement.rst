P1: first placement of the full RTL
===================================

The first run took the whole RTL with a 32-entry queue through synthesis,
floorplan, power grid and placement. Every clock met setup at the slow corner
except ck_fab, whose 31 failing endpoints all started at the L3 request
inputs::

   setup ck_fab  WNS -0.071  TNS -0.733  failing 31 of 5065
         worst l3_req_valid -> u_intake.ready$_SDFF_PP0_/D

In the worst path the input budget takes 520 ps, the port net 125 ps (its
buffer stood far from the pin), and eight gates of the ready decision another
330 ps. The intake computed ready from the decoded beat on the pins, so the
whole decision waited for ``l3_req_valid``, ``l3_req_op`` and
``l3_req_last``.

The fix went into the RTL (commit f5e03c2). Ready is now worked out from the
registered state for each form the offered beat can take, and only a decode
and three multiplexers wait for the pins. All twelve bench runs passed after
the change. The hold misses of this run (ck_ctl -0.007 ns at the DFI read data
inputs) came from ideal clocks at minimum input delay 0 and are left to the
repair after the clock tree.

.. list-table::
   :header-rows: 1

   * - Run
     - ck_fab WNS
     - ck_fab TNS
     - Failing endpoints
   * - P1
     - -0.071
     - -0.733
     - 31
   * - P4
     - -0.008
     - -0.012
     - 2
