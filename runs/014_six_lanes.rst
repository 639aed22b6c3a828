Run 014: six-lane synthesis, outline and placement
==================================================

Commits: RTL ``9b10ba6``, outline ``7a8e8e1``, placement report ``45a8223``.
Stages: synthesis, floorplan, placement (``make -f flow/Makefile place``).

Size
----

The first synthesis of the complete eight-lane RTL gave 70,259 cells (run
001). The plan's review (case S6-3) put six lanes at 60,000 to 62,000 cells
with about as many flops as before, once the wider plane windows and the
gearboxes were counted.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Eight lanes (run 011 build)
     - Six lanes
   * - Synthesized cells
     - 68,994
     - 59,287
   * - Flops (DFFHQNx1)
     - 8,854
     - 8,844
   * - Clock gates
     - 139
     - 139
   * - Chip area with macros
     - 16,836.8 um2
     - 15,761.3 um2
   * - Cells without macros
     - 8,581.1 um2
     - 7,505.6 um2

The count lies 1% under the plan's figure of about 60,000 and the flop count
is as planned. ``flow/outline.tcl`` then gives, at 52% and 4:1::

    outline: standard cells      7505.6 um2 (chip area 15761.3 less 12 x 688.0 um2 of fakeram_256x64)
    outline: core               358.560 x 86.400 um (height on the 2.16 um grid, width on the 0.054 um site grid)
    outline: die                362.880 x 90.720 um, 4.000:1, with 2.16 um margins
    outline: utilization           51.4 %

The die is 32,921 um2, under the ceiling of 34,507 um2, and is committed as
``flow/outline.mk``.

Placement
---------

::

    report: core 30979.6 um2, cells 65527 (8495.0 um2), macros 8426.9 um2
    report: utilization 54.6 %
    report: slow corner WNS -1.3 ps, TNS -5.9 ps, 9 failing endpoints
    report:       -1.3 ps  g_lane[3].u_lane.offset_1[1]$_DFF_P_/QN -> g_lane[3].u_lane.distance_2[16]$_DFF_P_/D
    report: ingress select: worst slack 533.4 ps over 36 paths
    report: ingress select: longest sideways run 71.2 um (533.4 ps, u_scheduler.beat_bins\[4\]$_DFF_P_ -> g_lane\[4\].u_lane.bin_1\[4\]$_DFF_P_)
    report: egress pack: worst slack 382.8 ps over 200 paths
    report: egress pack: longest sideways run 159.2 um (400.5 ps, g_lane\[0\].u_lane.lane_llr\[0\]$_DFF_P_ -> u_egress.llr_data\[24\]$_DFFE_PP_)

Placed timing at SS, with scan flops still to come, clock gates, OCV and
uncertainty, is within 1.3 ps of the period before the tree. The worst paths
are the plane-window select of the lane's second stage (the 64:1 select that
the review raised as a risk), and they close. The ingress select and the
egress pack, which cross the lane row, keep 533 ps and 383 ps of slack, so
case S6-2 is closed at placement. SLVT is 0.9% of the cells.
