V1: hand-off views, their read-back checks and the GDS merge, on the B5 databases
=================================================================================

All of this ran on copies of run B5's databases (flow at 3e2d977) and of
sign-off S4's reports. The stage scripts ran by hand, and ``make views`` and
``make picture`` ran with ``BACKEND``, ``VIEWS`` and ``VIEW_SIGNOFF`` pointing
at the copies, three sessions at once. No stage before the GDS was run again.

Database shapes missing from the GDS
------------------------------------

S4 reported, under both drc and lvs::

   14 wires, vias or pins of the database are missing from the GDS: on M2 at
   128.814 8.523 um, on M2 at 204.636 9.135 um, on M2 at 84.936 15.777 um, ...

At 204.636, 9.135 um the database holds two M2 shapes of net ``net10450``: a
segment from 204.525 to 204.630 um with the default half-width extension,
which reaches 204.639 um, and a 3 nm segment from 204.630 to 204.633 um with
no extension. The DEF that flow/final.tcl writes gives the same wire as
``( 204630 * ) ( 204633 * 0 )``, so the DEF matches the database. The GDS
holds one path ending at 204.633 um. KLayout's DEF reader, in the merge that
flow/gds.tcl runs, joined the short segment to the one before it and gave the
joined path the zero extension, so the last 6 nm of the wire were lost. It
said so 14 times in ``gds_merge.log``, as many times as shapes were missing::

   Warning: Joining path (or parts of it) because of short-edged begin or end
   segments (layer M2 (20/0), first point 818100,36540) (line=787570, ...)

The same short segments are already in ``9_route.odb``, so they come from the
detailed router, not from the ECO or the fill. Every one of them ends an M2
wire just after a ``VIA23``.

flow/gds.tcl now merges a copy of the DEF in which every zero-extension
segment at a wire's end is left out when it lies within half the narrowest
routing width (9 nm) of the point before it, since the extension of the
segment before covers it. The merge also fails on any ``Joining path``
warning. On B5 the copy left out 23 segments, the 14 of 3 nm and 9 of 9 nm.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (S4)
     - After
   * - ``Joining path`` warnings in the merge
     - 14
     - 0
   * - end of the M2 path at 204.636, 9.135 um (database: 204.639)
     - 204.633 um
     - 204.639 um
   * - gds/wires (``signoff run --only lvs``)
     - 14 missing
     - 0 missing
   * - lvs shorts, opens
     - 406, 367
     - 406, 367

The drc group was not run again on the new GDS.

Read-back checks
----------------

``make views`` now runs three checks after the views are written. Each prints
a PASS or FAIL line for every item and fails when it can't run.

- scripts/check_lef.tcl reads the LEF into the final database and compares
  the outline, every port's pin and direction, the edge of every signal pin,
  the PHY clocks as the two lowest pins of the west edge, the keep-out (the
  hard blockage whose area holds no row), the pin layers and the obstructions
  on every routing layer that the block uses.
- scripts/check_liberty.py compares each port that the hand-off SDC of
  FUNC_HI budgets with the slow and fast models. An input passes when its
  setup arc, the input delay, the setup uncertainty and the clock's mean
  arrival at its registers add up to no more than the period. An output passes
  when its clock-to-output delay at the SDC load, the output delay and the
  setup uncertainty add up to no more than the period plus the mean arrival.
  The mean arrival is needed because the budgets count from it while the
  model's arcs count from the clock pin. flow/views.tcl writes it beside each
  model (``dcc_slow_clocks.txt``, ``dcc_fast_clocks.txt``). The ten tied
  outputs that signoff/dcc.toml allows have no arcs and are left out. Hold
  arcs are not compared.
- scripts/check_netlist_sdc.tcl reads the hand-off netlist with the kit's
  slow cell views and the register file's view, each mode's hand-off SDC and
  the SPEF, and fails on a constraint that matches nothing or an endpoint
  that no constraint times.

.. list-table::
   :header-rows: 1

   * - Check
     - B5 views (3e2d977)
     - Views written now
   * - LEF
     - every item passes
     - every item passes
   * - Liberty, SS and FF
     - fail, 1,133 DFI ports without an arc
     - pass
   * - netlist and SDC, FUNC_HI and FUNC_LO
     - pass, worst setup -16.09 ps
     - pass, worst setup -16.09 ps
   * - netlist and SDC, SHIFT
     - fail, 3,567 endpoints untimed
     - pass, worst setup 912.00 ps

The B5 models had no arc on any DFI port, because ``write_timing_model``
makes arcs only for clocks that start at a port and ck_ctl is generated at the
mux output. The model session now defines ck_ctl at the ck_ctl_hi port with
``-add``, so it reaches the same registers through the mux. The cost is that
the model's ck_ctl_hi pin has no clock tree path, which is why the mean
arrivals are written beside the model. The B5 SHIFT SDC left every register
behind a clock gate untimed, since no edge passes a kit clock gate whose test
enable is held at 1. flow/views.tcl now sets each gate's test enable to 0 in
the SHIFT SDC before writing it, as the flow's own reports do.

The worst ports of the models written now, in ps:

.. list-table::
   :header-rows: 1

   * - Ports
     - Slack at SS
     - Slack at FF
   * - DFI inputs
     - 521.3 (``dfi_rddata[0]``)
     - 594.3 (``dfi_rddata[8]``)
   * - DFI outputs
     - 222.1 (``dfi_wrdata[107]``)
     - 500.8 (``dfi_wrdata[107]``)
   * - L3 inputs
     - 39.7 (``l3_rsp_ready``)
     - 161.2 (``l3_rsp_ready``)
   * - L3 outputs
     - 37.1 (``l3_rsp_data[59]``)
     - 211.1 (``l3_rsp_data[59]``)
   * - ring inputs
     - 5,431.5 (``ring_in_valid``)
     - 5,667.2 (``ring_in_valid``)
   * - ring outputs
     - 5,764.0 (``ring_out_data[6]``)
     - 5,848.3 (``ring_out_data[6]``)

The mean arrivals were 308.1 ps on ck_ctl, 205.5 ps on ck_fab and 105.8 ps on
ck_ring at SS. These figures rest on the register file's typical-only view and
are estimates.

``make views`` also copies S4's setup and hold reports of each mode at SS and
FF into ``build/views/timing/``, after checking that S4 timed this database by
the hash in its ``report.json``, and writes ``build/views/MANIFEST`` with each
file's size and writer, the database and the commit.

Checks seen to fail
-------------------

Each check was run once on a bad input:

- LEF with ck_ctl_hi turned into an output and the M5 obstruction removed:
  ``FAIL directions: 1 pins of another direction (ck_ctl_hi OUTPUT for
  INPUT)`` and ``FAIL obstructions: block uses M1 M2 M3 M4 M5 M6 M7 M8 M9, 1
  of them unobstructed (M5)``.
- B5's slow model: ``FAIL lib/dcc_slow.lib: 1133 ports`` and
  ``dfi_address_p0[0]: no rising_edge arc to ck_ctl_hi``.
- FUNC_HI SDC with a false path to a pin that does not exist: ``FAIL names:
  1 constraints match nothing`` with ``[WARNING STA-0363] pin
  'u_sched.no_such_register/D' not found.``
- B5's SHIFT SDC: ``FAIL endpoints: 3567 endpoints untimed in SHIFT``.
- DEF with one short end segment given a 2 nm extension: ``Error: gds.tcl, 75
  the GDS merge reported: Warning: Joining path ...``.
- The timing copy with ``9_eco.odb`` as the database: ``FAIL timing:
  .../report.json was not made from .../9_eco.odb``.
- The manifest over a folder with an unknown file: ``manifest: no writer known
  for stray.txt``.

Pictures
--------

``make picture`` draws the final database by unit and the global route's
congestion. Cells named after a unit of rtl/dcc.sv take its colour, and the
synthesised cells take the unit of the nearest named register through nets of
at most 32 pins. Buffers that the tree builder and repair inserted are grey.
The congestion map is OpenROAD's routing congestion heat map, filled from the
routes stored in ``8_grt.odb``. On B5 it shows the band over the register
files and east of the keep-out at 85 to 100% of capacity.

Not run
-------

- The sign-off drc group on the new GDS.
- ``make views`` from a clean checkout through every stage. Only the views
  part ran, on copies.
- A comparison of the hold arcs of the models with the budgets.
