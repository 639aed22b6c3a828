Run 021: leaf buffers beside their clock gates, stopped in the ECO
=================================================================

Build: a clean clone of commit ``b9b37a3``, ``make signoff
SIGNOFF_ARGS=--record`` on 8 threads, beside run 022. The clock tree places
each gate's leaf buffers in the rows beside the gate, inputs under its output,
so that the gate net needs no M6 and M7 trunk (run 019 found 547 of the 599
rule shapes on gate outputs). The power grid is that of run 018.

Synthesis to global routing took 39 minutes and detailed routing 29. The
global route had no overflow (531,633 um). The tree's estimate after sizing
put the ``clk`` leaf branches at 377.9 to 430.6 ps, against 375.0 to 440.2 ps
in run 018.

Clock-layer rule
----------------

``scripts/rule_counts.tcl`` on the routed database (``route.odb``), and
``scripts/clock_layer_classes.tcl`` on the same database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 018
     - Run 021
   * - Trunk nets with shapes below M6 away from their pins
     - 138
     - 93
   * - Shapes, length
     - 599, 261.7 um
     - 117, 165.7 um
   * - Clock-gate output shapes
     - 547
     - 82
   * - Tap shapes
     - 34
     - 32
   * - Padding, reserved tracks
     - 0, 0
     - 0, 0

114 of the 117 shapes are escapes, and 86 of them leave a pin whose stack
site is covered by a signal wire. The gate nets that kept shapes have leaf
buffers 0.3 to 3 um from the gate output, because the legalizer moved them
where the rows around the gate were full (run 022 shows the same).

ECO stop
--------

The ECO's func pass balanced the leaves and swapped 3,319 cells to SLVT, and
then stopped in the slew repair::

    Error: eco.tcl, 184 eco: slew violation on g_lane[5].u_lane.scale_2[12]$_DFF_P_/QN, which is not one load pin

The slew repair served only load pins. A driver over the limit now gets one
buffer beside it for all its loads (commit ``3a29cd3``). This run was not
resumed, because run 022 carries the same tree with the power grid change
as well, so it has no timing or sign-off figures.
