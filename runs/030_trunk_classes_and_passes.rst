Run 030: classes of run 029's trunk shapes, and trunk passes one session each
==============================================================================

Run 029's preroute stage left 49 trunk nets with 57 shapes (78.53 um) below
M6 more than 1.0 um from their pins. This run classified those shapes, then
tried routing the stray nets again in passes of one tool session each, on
copies of run 029's databases (``preroute.odb`` and ``route.odb``, flow of
commit ``731074a``).

Classes
-------

``scripts/clock_layer_classes.tcl`` now also places each shape against the
pin windows that the preroute stage opens (each trunk pin's box grown by
0.33 um): a shape is *foreign* when it overlaps the window of another trunk
net's pin, *own chain* when it lies inside its own net's windows only but
reaches beyond one pin's 1.0 um, and *outside* when part of it lies outside
every window. The script shares its shape decoding with
``scripts/rule_counts.tcl`` (``scripts/wire_shapes.tcl``, which reads the
router's patches too) and checks its total against that script on the same
database. Run on run 029's ``route.odb``::

    clock_layer_classes: build/flow/route.odb: 57 shapes on 49 nets, 78.53 um
    clock_layer_classes: rule_counts agrees: 57 shapes on 695 trunk nets

.. list-table:: Run 029's 57 shapes
   :header-rows: 1

   * - Class
     - Shapes
     - um
   * - Level: clock-gate output nets (gate)
     - 35
     - 47.95
   * - Level: H-tree taps (tap)
     - 22
     - 30.58
   * - Layer: M2 / M3 / M4
     - 10 / 45 / 2
     - 12.84 / 62.45 / 3.25
   * - Distance from the nearest own pin: 1 to 2 um / 2 to 5 um
     - 56 / 1
     - 75.82 / 2.72
   * - Window: foreign / own chain / outside
     - 57 / 0 / 0
     - 78.53 / 0 / 0

Every one of the 57 shapes passes through another trunk net's window, which
confirms run 029's reading by count. The other net's pin stands within
0.15 um of the shape's own nearest pin for 35 shapes, 0.15 to 0.30 um for
6, 0.30 to 0.66 um for 9 and farther for 7. The foreign pins are 26 leaf
buffer inputs (``A``), 19 clock-gate outputs (``GCLK``), 10 clock-gate
inputs (``CLK``) and 2 buffer outputs. No shape is an own chain, and none
lies outside the windows. Marked examples (net, shape in um, own pin,
window passed through)::

    clock_trunk_clkbbabba_1_net | M2 309.459..310.489, 65.178..65.196
      1.11 um from u_egress.gen_entry[3].u_gate.u_icg_copy6/CLK
      window of u_egress.gen_entry[3].u_gate.u_icg_copy6/GCLK (gate net gclk6), 0.124 um away
    clock_trunk_clkbbabaa_1_net | M3 286.956..286.974, 62.784..63.882
      1.05 um from u_egress.gen_entry[0].u_gate.u_icg_copy5/CLK
      window of clock_leaf_clk_1109/A (gate net gclk5), 0.101 um away
    u_egress.gen_entry[0].u_gate.u_icg_gclk7 | M3 311.400..311.418, 75.546..76.734
      1.16 um from clock_leaf_clk_1113/A
      window of clock_leaf_clk_985/A (gate net of entry 5), 0.190 um away
    u_params.gen_set[2].gen_word[12].u_gate.u_icg_gclk1 | M2 40.455..41.805, 22.716..22.734
      1.41 um from u_params.gen_set[2].gen_word[12].u_gate.u_icg_copy1/GCLK
      window of the same gate's CLK pin (net clock_trunk_clkaaaabb_net), 0.114 um away

The tables, the examples and the per-shape list are in ``030/``
(``clock_layer_classes_route.txt``, ``clock_layer_classes_route.tsv``); the
stack-blocker columns there were read on the routed database, with the
signals in, and say nothing about the trunk pass, which ran before them.

Trunk passes
------------

A pass after the first takes the nets that still have a shape beyond their
pins' reach, picks a group of them, removes their wires and routes them
again with only their own windows open, every other trunk keeping its
wires. It runs in an openroad session of its own, because the detailed
router keeps the obstructions of its first run in a session (run 029).

.. list-table::
   :header-rows: 1

   * - Trial
     - Input
     - Nets routed again
     - Router
     - Nets beyond reach after
   * - Obstruction over each net's outline, 0.04 um clearance on every layer
     - 49 nets
     - 25
     - 3,709 spacing and 368 end-of-line keep-out markers on M4 and M5 after
       the first iteration, stopped
     - -
   * - As above, clearance 0.08 um on M4 and M5; group: windows a margin
       (0.33 um) apart
     - 49
     - 25
     - 6 markers after the first iteration, 0 after the second; 10.5 min on 6
       threads
     - 24
   * - Group: windows at least 0.1 um apart
     - 24
     - 12
     - 2 markers, then 0; 10 min on 6 threads
     - 12
   * - Obstruction only in a 0.5 um ring around each window of the group
     - 12
     - 7
     - 11 markers, then 0; 14.5 min on 4 threads beside two other runs
     - 5

An obstruction is wide metal to the router, and M4 and M5 ask 0.072 um next
to wide metal in their spacing tables, so the other nets' lower shapes are
kept 0.04 um clear of the obstructions on M2 and M3 and 0.08 um on M4 and
M5. Every net of every group came out within its pins' reach. The groups
shrink because the nets left stand in the clock-gate columns, where the
windows of several nets overlap: from the 24 nets left after the first
group, a greedy grouping gives 12, 7 and 5 whether the windows must stand
0.1 um apart or only not overlap. The ring holds a net inside its windows
as well as an obstruction over its whole outline does, with far fewer
obstruction boxes: 1,622 for 7 nets, against 5,217 for 12 nets and
10,018 for 25.

The same pass was tried on run 029's routed database, with every signal
routed (``mendtest``: two stray nets, rings of 0.5 um, the lower shapes of
the 3,381 nets whose pins lie within 5 um of a ring kept clear). The
router ended with 0 markers after four iterations on 4 threads; one net
came back within reach, and the other joined two of its clock-gate pins
1.5 um apart with an M4 wire on a free track between two signal wires,
whose clear zones (0.08 um each) met over that track. That is the path
that the ECO's trunk passes take, so the weakness stands there; with the
signals still unrouted, as in the preroute stage, no such leak showed.

Each pass costs a full detailed-route session, about 10 minutes, however
few nets it routes, since the router visits the whole die in each
iteration. Commits ``e2d2c7f`` and ``ec1b0ba`` put the passes into the
preroute stage (``flow/preroute.sh``: up to 8 passes after pass 0, stopping
when no stray net is left or a pass mends none) and after each ECO pass,
where only trunk nets that the ECO routed again are taken.
