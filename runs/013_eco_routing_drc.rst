Run 013: routing checker, DRC and LVS misses traced to the ECO
===============================================================

Inputs: the eight-lane databases of run 011 (flow scripts of ``cd9f329``),
judged with ``signoff run --only routing``, ``--only drc`` and ``--only lvs``
on each stage's database or GDS. DRC covered the same 76 of the die's 380
windows in every run.

Cause
-----

The route stage was clean. The old ECO ran ``extract_parasitics`` and then
wrote its database. Extraction rewrites every wire it reads and drops the
detailed router's patches, which the checker then counted as M2 minimum area
and corner spacing, and the DRC deck as V1 enclosure by M2 and M2/M3 spacing.
It also left some paths ending in a segment shorter than half the wire width,
which the GDS writer drew without its extension, so LVS found 4 M2 shapes
missing. The ECO also timed without a SPEF, so its own figures (setup +59.2 ps,
hold -64.0 ps) were not extracted timing. With a SPEF the route stage's
database gives setup -141.7 ps and hold -79.7 ps at SS.

The V8 markers came from ``flow/pdn.tcl``: a rail stack under an M8 strap of
its own net added a VIA89 on top of the grid's own M8 to M9 array, and the
cuts overlapped.

Fix
---

``flow/eco.tcl`` extracts in a session of its own and reads the SPEF for each
corner, repairs hold, locks unchanged cells, rips up only nets whose pins
changed or moved, and runs the detailed router with the flow's arguments. It
writes no extracted database. Rail stacks that land on their own net's M8
strap stop at V7. ``flow/hooks/pre_final_report.tcl`` stops the final stage
when a wire end would be shortened in the GDS.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 011 (old ECO)
     - Route stage alone
     - New ECO, then final
   * - Router checker markers
     - 35,313 (M2 minimum area 25,302)
     - 0
     - 0
   * - V1.M2.EN.2, M2.S.6, M3.S.6, V1.S.3
     - 21,567, 270, 1,683, 9
     - 0
     - 0
   * - V8.S.1-2, V8.W.1 on the grid alone
     - 1,020, 626 (old ``pdn.tcl``)
     - -
     - 0, 0 (new ``pdn.tcl``)
   * - LVS, GDS wires
     - 4 M2 shapes missing
     - pass
     - pass
   * - Clock nets with changed wires
     - 1,450 of 1,450
     - -
     - 0 of 1,450
   * - Hold at SS in the ECO session
     - -61.1 ps (no SPEF)
     - -79.7 ps
     - -21.4 ps

Not done: the V8 figure on a whole routed block rests on the grid-only
layout; setup repair in the ECO crashed or stopped on this database in every
form tried (resizer signal 11 in buffer removal, RSZ-0074 with incremental
global routing, a crash in the router callback with sizing only), so the ECO
repairs hold alone. The ECO's detailed route still sweeps the whole die in
its first two iterations (25 minutes, 27.9 GB peak).
