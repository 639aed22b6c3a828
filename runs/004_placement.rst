Run 004: placement of the full design
=====================================

Timing-driven global placement, repair of slew, capacitance and long wires,
detailed placement and setup repair at both corners, on the scan-swapped
netlist with 154 clock gates. The slow corner carries 5% OCV, the SRAM's 10%
derate and 28 ps of setup uncertainty, with ideal clocks. The SRAM figures
rest on its typical-only view and are estimates.

.. code-block:: text

    report: core 32519.2 um2, cells 75178 (9675.9 um2), macros 8426.9 um2
    report: utilization 55.7 %
    report:   R    60965 (81.1 %)
    report:   L    14113 (18.8 %)
    report:   SL     100 (0.1 %)
    report: slow corner WNS -0.0 ps, TNS -0.0 ps, 1 failing endpoints
    report:       -0.0 ps  g_lane[4].u_lane.phase_1[0]$_DFF_P_/QN -> g_lane[4].u_lane.distance_2[15]$_DFF_P_/D
    report:        0.7 ps  u_cache.in_tag_q[16]$_DFF_P_/QN -> u_cache.ce_q[9]$_SDFF_PN0_/D

Global placement's own timing estimate had the worst slack at -420 ps before
repair. Repair closed it with 0.1% SLVT, far under the 25% limit. The
placed WNS meets the bar of -47 ps (5% of the period). The worst paths left
are the lanes' level select (edge 2) and the cache's tag compare into the
SRAM enables.

``signoff run signoff/raker_ice.toml --early`` on this database:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 16 s
    PASS  exceptions   3 of 3 items passed, 125 s
    PASS  constrained  19 of 19 items passed, 126 s
    PASS  sdc          23 of 23 items passed, 126 s
    figures: timed_endpoints=37849 exceptions=14 excepted_endpoints=172 max_delays_ns=0.937

The project's own placed-database check found one fault that the flow had
left: 5,934 repair buffers with their supply pins on no net, because nothing
applied the grid's connection rules after repair.

.. code-block:: text

    check_placed:   place13124/VDD is on no POWER net
    check_placed: FAIL  supplies: 11868 supply pins on no supply net

The detailed-placement hook now runs ``global_connect`` at its end (run 005).

The floorplan and scan target check passed all 15 targets on this database
(die 4.000:1, starting utilization 52.4%, 55.7% placed, macro pairs and
channels, 442 pins on their edges, 8,854 scan flops and 6 plain reset
synchronizer flops, reserved tracks, supply straps on M8 and M9 only).

Not run: global routing, so neither the overflow between the lane halves
(R10) nor the read run of R11 after routing has a figure yet.
