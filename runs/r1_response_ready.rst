R1: the response ready path
===========================

Sign-off S4 of run B5 missed setup at SS by 16 ps on 52 endpoints in FUNC_HI
and in FUNC_LO, which time ck_fab alike. Every failing endpoint is a D pin of
the response port's output payload, and every path starts at ``l3_rsp_ready``.
The worst, from the FUNC_HI setup report::

   Startpoint: l3_rsp_ready (input port clocked by ck_fab)
   Endpoint: u_resp.l3_rsp_data[175]$_DFF_P_
                                 0.5200    0.7467 v input external delay
        5    3.9759    0.0209    0.0403    0.8417 v _069458_/Y (OR2x6_ASAP7_75t_SL)
        2    3.8643    0.0243    0.0263    0.8680 v _069459_/Y (OA21x2_ASAP7_75t_SL)
       56   72.1765    0.0199    0.0275    0.8955 v place7644/Y (BUFx16f_ASAP7_75t_SL)
        1    0.6925    0.0299    0.2209    1.1164 v _124568_/Y (OA211x2_ASAP7_75t_R)
        1    0.8148    0.0173    0.0398    1.1562 v _124569_/Y (AO21x1_ASAP7_75t_R)
                                           1.1563   data arrival time

        1    2.1492    0.0156    0.0226    1.1019 ^ u_resp.u_out_gate.u_icg/GCLK (ICGx2_ASAP7_75t_SL)
        8    5.5484    0.0177    0.0404    1.1891 ^ clkbuf_leaf_18_u_resp.out_clock/Y (BUFx8_ASAP7_75t_SL)
                                           1.1402   data required time
                                          -0.0161   slack (VIOLATED)

Diagnosis
---------

The payload (256 data, 42 address, 8 identifier and 5 line bits, 311 flops)
is clocked through its own clock gate ``u_out_gate``, whose enable is
``out_load``. The ready input therefore reached these flops not as a load
enable but through the select of their source multiplexer, which chose a
prefetch slot on ``slot_pop = advance && (slot_count != 0)``, with
``advance = !out_valid || l3_rsp_ready``. In the final netlist the OR2 takes
the ready and the inverted output of ``out_valid``, and the OA21 adds
``slot_count``, so they form ``advance`` and ``slot_pop``. The select then
fans out through a buffer tree to the multiplexers of 314 flops (the payload,
type and last). Of the path, 221 ps lies between the BUFx16f and the output of
the OA211, which drives only 0.7 fF, so most of it is the wire of the 72 fF
net. The input arrives at 0.747 ns and is required at 1.140 ns, which leaves
393 ps for the whole cone.

The endpoint table of the same run (``sta.tsv``) gives ``l3_rsp_ready`` as
the worst start point of 322 endpoints: the 311 payload D pins, the type and
last flops (+57 to +66 ps), the enables of ``u_out_gate`` and of the two slot
gates (+45 to +65 ps), and ``slot_head``, ``slot_count``, ``out_valid`` and
``release_first_valid`` (+120 to +277 ps).

Change
------

``rtl/dcc_resp.sv`` now selects the payload's source with ``slot_waiting =
slot_count != 0``, which comes from registers. The register loads only when
``advance`` is high, and then ``slot_pop`` equals ``slot_waiting``. When it
does not load, its clock is stopped and the selected value is never used. The
loaded values, and with them the port's valid and ready behaviour, are
therefore the same in every cycle. No flop is added or removed. The ready
input now reaches 11 endpoints: three clock gate enables and eight flops
(``out_valid``, ``slot_count``, ``slot_head``, ``release_first_valid``,
``l3_rsp_type`` and ``l3_rsp_last``).

A separate skid stage and a further clock gate were not used. The two prefetch
slots and the gated output register already form a skid buffer, and another
payload copy would add 311 flops to remove a select that registered state
already provides.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - S4 (run B5)
     - R1
   * - bench runs passed
     - 12 of 12
     - 12 of 12
   * - hits_per_kcycle
     - 250.0
     - 250.0
   * - tag_to_data_cycles
     - 4
     - 4
   * - mutants caught, all modules
     - 27 of 30
     - 27 of 30
   * - mutants caught, control logic
     - 20 of 20
     - 20 of 20
   * - lines covered
     - 1419 of 1419
     - 1419 of 1419
   * - branches covered
     - 593 of 593
     - 593 of 593

The bench, mutants and coverage were run with ``signoff run signoff/dcc.toml
--only lock,design,bench,mutants,coverage``. The twelve bench logs match those
of B5 line for line, apart from the simulator's own time figures. The draw
of mutants moved by one. Mutant 24 now lies in the changed select
(``out_source_data[87]`` stuck at 1) and is caught by write_starve, and the
three survivors are those of S4 (9, 16 and 20). The four coverage exclusions
are matched by their text rather than by line numbers, and none lies in
``dcc_resp``.

Neither synthesis nor layout was run with the change, so the slack of the
eleven remaining endpoints is not known. The slot gate enables at +45 ps were
the closest of them in S4, and their cone now has 311 fewer loads.
