Run 006: placement with supplies connected
==========================================

The same flow as run 004, with ``global_connect`` at the end of the
detailed-placement hook. The placed-database check now passes.

.. code-block:: text

    report: core 32519.2 um2, cells 74981 (9660.7 um2), macros 8426.9 um2
    report: utilization 55.6 %
    report:   R    60967 (81.3 %)
    report:   L    13936 (18.6 %)
    report:   SL      78 (0.1 %)
    report: slow corner WNS 0.2 ps, TNS 0.0 ps, 0 failing endpoints
    report:        0.2 ps  g_lane[2].u_lane.metric_4[90]$_DFF_P_/QN -> g_lane[2].u_lane.minimum_one_5[37]$_DFF_P_/D
    report:        0.2 ps  g_lane[2].u_lane.half_1$_DFF_P_/QN -> g_lane[2].u_lane.distance_2[26]$_DFF_P_/D
    check_placed: pass  supplies: 0 supply pins on no supply net
    check_placed: pass  placement: check_placement
    check_placed: 0 constraint names match nothing
    check_placed: 0 kinds of check_setup finding

Before setup repair the slow corner stood at WNS -110.2 ps, TNS -5,644 ps on
195 endpoints, all in the lanes' level select and minima. Hold before the
clock tree is -6.2 ps on 31 endpoints and is repaired only after the tree.

A trial global route of the run 004 placement, outside the flow, reached 0
overflow at 18% usage, with M6 and M7 capacity 31% lower for the reserved
tracks and power stacks. It was not repeated on this database, so R10 still
has no recorded figure.

The stock fast-corner Liberty ``asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz``
is a link to a later file whose XOR, XNOR and HA arcs differ from the slow
one (``STA-1111``). Its effect on fast-corner hold is not checked yet.
