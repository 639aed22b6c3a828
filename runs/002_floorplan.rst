Run 002: floorplan, power grid and scan swap
============================================

The outline follows from the synthesized area at 52% and a 4:1 die.

.. code-block:: text

    outline: standard cells      8774.1 um2 (chip area 17029.8 less 12 x 688.0 um2 of fakeram_256x64)
    outline: macros              8426.9 um2 (12 x 16.72 x 42.00 um)
    outline: core at 52%        33078.8 um2
    outline: core               367.200 x 88.560 um
    outline: die                371.520 x 92.880 um, 4.000:1, with 2.16 um margins
    outline: utilization           52.9 %
    scan: 6 reset synchronizer flops stay plain
    scan: 8854 x DFFHQNx1_ASAP7_75t_R -> SDFHx1_ASAP7_75t_R
    pins: 229 pins on the north edge (M5)
    pins: 118 pins on the south edge (M5)
    pins: 95 pins on the west edge (M4)
    pdn: no supply shape on a reserved track

The macro band runs from x = 61.4 to 310.0 um, flush with the north core
edge, in six [MY][8 um channel][R0] pairs, plane 0 in the west.

Three faults were found and fixed on the way.

* The core height was rounded up to the 2.16 um grid, which left 50.4%
  utilization. It is now rounded to the nearest step, giving 52.9%.
* The scan swap ran after the floorplan had read the constraints. Each swap
  destroys a flop and creates its scan twin, so the crossing exceptions lost
  their start points and the flow's own SDC came out unreadable (STA-0562 at
  ``2_1_floorplan.sdc`` line 874). The swap now runs on the synthesized
  database, before the floorplan reads the SDC.
* The swap tied each SI pin low through its own tie cell, 8,862 extra cells.
  Each SI is now looped onto its own flop's output until the chains are
  stitched, which adds nothing.
