Run 019: classes of the clock-layer shapes of run 018
=====================================================

Database: ``final.odb`` and ``route.odb`` of run 018 (commit ``406d73f``),
read by ``scripts/clock_layer_classes.tcl`` at commit ``a634ba0``. The script
finds the shapes as ``scripts/rule_counts.tcl`` does, runs that script on the
same database and stops if the two totals differ. Both gave 694 trunk nets,
138 of them with 599 wires and vias below M6 more than 1.0 um from their pins
(261.65 um). The two databases hold the same 599 shapes, so the ECO's reroute
added none. In the global routes of ``grt.odb`` no trunk net leaves M6 and M7
away from its pins, so every shape comes from detailed routing.

Each shape is classed by the level of its net in the tree, its layer, its
distance from the nearest pin of the net, its form and what covers the via
stack site at that pin. A *dip* leaves M6 and M7 between two trunk wires and
comes back up, and an *escape* runs from a pin on a lower layer before it
climbs.

.. list-table:: Shapes by tree level
   :header-rows: 1

   * - Level
     - Shapes
     - Length (um)
     - Dips
     - Escapes
   * - Clock-gate output, driving leaf buffers
     - 547
     - 193.7
     - 405
     - 142
   * - Tap, driving clock gates and group buffers
     - 34
     - 52.2
     - 3
     - 31
   * - Group buffer output, driving leaf buffers
     - 11
     - 14.7
     - 0
     - 11
   * - H-tree, second level
     - 4
     - 0.9
     - 0
     - 4
   * - reg_clk stage
     - 3
     - 0.2
     - 3
     - 0

By layer the shapes are 11 on M2, 52 on M3, 68 on M4 and 159 on M5, with 1,
3, 100 and 205 vias on V2 to V5. By distance, 179 lie 1 to 2 um from the
nearest pin, 335 lie 2 to 5 um and 85 lie 5 to 10 um. None is further.

What lies on M6 and M7 over the 411 dips:

.. list-table::
   :header-rows: 1

   * - Obstacle
     - Dips
   * - Another clock trunk
     - 211
   * - M6 patch of a power via stack under an M8 strap (VDD 117, VSS 59)
     - 176
   * - Reserved track
     - 18
   * - Signal wire
     - 6

399 of the dips are on the outputs of the ``u_params`` word clock gates, all
between x = 0 and 60 um and y = 0 and 40 um, where about 173 gate outputs
cross one another on M6 and M7. At the 173 pins nearest an escape, the stack
site is covered by a reserved band on M6 at 96 pins and on M7 at 89, by
signal wires on M2 to M4 at 82 to 95, and at 26 tap pins by the clock gate's
own M2 obstruction over its CLK pin.

Marked examples (coordinates in um):

- ``u_params.gen_set[3].gen_word[7].u_gate.u_icg_gclk2`` (gate output): M5
  from (48.672, 6.276) to (48.696, 6.312), 4.64 um from
  ``clock_leaf_clk_373/A``. A dip under a VDD stack's M6 patch, with a
  reserved M6 track over the pin.
- ``u_egress.gen_entry[4].u_gate.u_icg_gclk3`` (gate output): M5 from
  (248.688, 43.524) to (248.712, 44.444), 2.08 um from
  ``clock_leaf_clk_989/A``. A dip under a signal wire on M6.
- ``g_lane[5].u_lane.gen_stage_gate[4].u_gate.u_icg_gclk1`` (gate output): M2
  from (324.288, 19.350) to (326.034, 19.368), 1.67 um from the gate copy's
  GCLK pin. An escape under a signal wire on M3.
- ``clock_trunk_clkbbabba_1_net`` (tap): M3 from (310.500, 64.515) to
  (310.518, 66.042), 1.48 um from a clock gate's CLK pin, which the gate's
  own M2 obstruction covers.
- ``clock_trunk_clkab_net`` (H-tree): M5 from (114.672, 45.636) to (114.696,
  45.768), 1.02 um from ``clock_trunk_clkaba/A``, an escape under a signal
  wire on M4.

Causes and the fixes that followed
----------------------------------

The clock-gate outputs carry 91% of the shapes. Each gate copy sits at the
centre of up to four leaf clusters, up to 40 um apart, so its output is a
trunk that must find M6 and M7 tracks among the other gates' outputs. Run 021
places the leaf buffers in the rows beside their gate instead, with their
inputs under its output, so that the gate's net stays within pin reach and
the leaf nets, below the last buffer level, carry the clock to the clusters.

The power stacks join every M2 rail to every M9 strap of its net, which
leaves an M6 and M7 patch every 0.54 um along each strap. Run 022 joins
successive rails of a net to alternate straps, which halves the stacks.

The tap escapes at clock-gate CLK pins and the reserved bands over some pins
are not addressed by these two changes.
