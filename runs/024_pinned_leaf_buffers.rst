Run 024: leaf buffers pinned beside their gates, stopped in the ECO
==================================================================

Build: a clean clone of commit ``d33a812``, ``make signoff
SIGNOFF_ARGS=--record`` on 8 threads. It has run 022's power grid and ECO,
and the clock tree of commit ``82b9fbb``: after the first legalization,
each leaf buffer goes FIRM on the nearest free site in the rows beside its
gate, input under the gate's output, with room for its largest size, and
the other cells are legalized around it. This was the third change aimed at
the clock-layer shapes, after run 022 left leaf buffers 0.3 to 3 um from
their gates.

An earlier clean clone of ``82b9fbb`` was stopped during detailed routing,
once run 022 had shown that its ECO timing script could not run.

Synthesis to detailed routing took 64 minutes, and the global route had no
overflow. The tree pinned all 1,693 ``clk`` and 12 ``reg_clk`` leaf buffers
(``clock_tree: clk: 1693 leaf buffers pinned beside their gates, 0 left to
the legalizer``), and its estimate after sizing put the ``clk`` leaf
branches at 377.8 to 430.6 ps, as in run 022.

Clock-layer rule
----------------

On ``route.odb``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 022
     - Run 024
   * - Trunk nets with shapes below M6 away from their pins
     - 85
     - 86
   * - Shapes, length
     - 103, 144.9 um
     - 117, 137.8 um
   * - Trunk wire below M6 in all
     - 1,431.3 um
     - 1,216.6 um
   * - Padding, reserved tracks
     - 0, 0
     - 0, 0

Pinning shortened the trunk wire below M6 by 15%, but not the escapes away
from the pins. At global routing, 291 of the 506 clock-gate nets still had a
leaf pin more than 1 um from the gate output (Manhattan distance between pin
centres), and 116 more than 2 um, since a
gate with several leaves fills the sites next to it and the rest go two to
four rows away or one to two buffer widths aside. The shapes that stay are
escapes from pins whose via stack site a signal wire or the gate's own M2
obstruction covers, which placement alone does not clear. The pinning was
taken back (commit ``c5bc41f``), because it gained nothing on the rule and
moves leaf buffers further from their clusters, which run 022 showed to
cost clock-pin slew.

ECO stops
---------

The func pass stopped twice in the slew repair, on the signal net that
enables the stage 5 gates of lanes 2 and 3::

    Error: eco.tcl, 184 eco: slew violation on net g_lane[2].u_lane.gen_stage_gate[5].u_gate.enable, which this repair does not serve

The repair refused every net marked CLOCK, and the tree marks the clock-gate
enables so. Commit ``e0de8b2`` serves such nets and refuses only those that
drive a clock pin. The stage was run again in the same build and stopped on
the same net, because the database name lookup does not match bracketed
names (``which is not in the database``). Commit ``858a226`` finds the net
through the timer. Run 024 was not resumed again, so it has no sign-off
figures.
