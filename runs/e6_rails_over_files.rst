E6: the M1 and M2 rails over the register files
===============================================

Sign-off S5 found 16 shorts on B8's final database, one for each supply net
and register file, between an M1 or M2 rail and the file's obstruction. The
register file's abstract obstructs M1 to M3 over its whole outline. Reading
the grid stage's database of B8 (3_pdn.odb) showed every M1 and M2 rail
running whole across the core, from x 2.16 to 206.874 um, and so across all
eight files, although the rows end at each file's halo and the files have a
grid of their own, defined with a 2 um halo: 662 rail shapes and 331 vias on
M1 to M3 lay over the files.

The grid stage now puts an obstruction on M1 and on M2 over each file and
its halo before pdngen and takes it out after. From B8's floorplan
(2_floorplan.odb), run by hand with the stage of this record's commit:

.. list-table::
   :header-rows: 1

   * - Grid stage
     - Supply shapes over the files
     - Supply vias over the files
     - Nearest rail end to a file
   * - B8 as run
     - 662
     - 331
     - none, the rails cross
   * - with the obstructions
     - 0
     - 0
     - 2.018 um

check_power_grid still finds every VDD and VSS shape connected, and the M5
stripes in the four pin channels are found as before.

The floorplan check gains ``supply_off_macros``, which counts the supply
wires and vias on M1 to M3 over any register file. On B8's placed database
it fails::

   FAIL supply_off_macros: 993 supply wires and vias on M1 to M3 over 8 register files

and on the grid stage's new database it passes with none. Global and
detailed placement were then run from the new grid, by hand on four threads,
and the whole floorplan check passed on that placement (``Checked with 0
misses``). Routing and sign-off have not been run on the new grid.
