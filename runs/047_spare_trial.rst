Run 047: spare cells judged at placement and after the tree
===========================================================

Release 3.0's RTL and constraints with the spare insertion, the scan stitch
cleanup and the lockup latch's clock move of release 3.1, from synthesis to
global route, eight threads. The trial's grid had 40 clusters. The release
uses 42 (below), so the spare counts here are one grid step behind.

Insertion
---------

The first placement stopped in the insertion hook, because the flow clears
``MACRO_ROWS_HALO_X`` after the floorplan stage::

    Error: global_place.tcl, 78 can't read "::env(MACRO_ROWS_HALO_X)": no such variable

The regions are now taken from the extent of the rows, which already stop at
the macro halos. The second placement inserted the spares, but detailed
placement then refused 28 of them, all flops and ``XOR2`` cells that the
insertion had fixed on sites under the grid's via stacks::

    [WARNING DPL-0010] Blocked layers check failed (28).
     spare_01_xor2_0
     spare_02_flop_0
     ...
    [ERROR DPL-0033] detailed placement checks failed.

Only the legalizer knows those sites, so the spares are now set down at
their grid points as placed cells, legalized with the rest of the global
placement, and fixed after that. The third placement passed::

    spares: 600 cells in 40 clusters
    spares: legalized within 1.62 um of their planned sites

The farthest logic cell lay 25.13 um from a cluster centre (a lane 0 buffer
at the south band's edge, from ``spare_04``), 0.87 um inside the 26 um limit
once the legalizer's move was added to the grid's 24.9 um. The release grid
keeps 2 um of the limit for that and takes 14 columns in the south band
instead of 13, 42 clusters in all.

Scan stitch and checks
----------------------

The stitch left the 80 spare flops out, kept the chain lengths of release 3.0
and removed the buffers that release 3.0 had left without a load::

    scan: removing place23889, which drove only g_lane\[0\].u_lane/square_3\[74\]$_DFF_P_/SI
    ...
    scan: 8867 flops in 8 chains, 30 buffers left without a load removed

The placed-database check of CI then failed on the spares' tied clocks, which
the timer lists as unclocked register pins::

    Warning: There are 80 unclocked register/latch pins.
      spare_00_flop_0/CLK

The check now accepts that finding only when every pin that it names is a
spare flop's clock pin. ``signoff run --early`` on the placed database passed
(``SIGNOFF PARTIAL``: lock, placement, exceptions, constrained and sdc,
19 of 19 constrained items). The floorplan check on the stitched database
passed every target, the spare targets included.

Timing
------

.. list-table:: Release 3.0 (run 046) against the trial, SS, ``func``
   :header-rows: 1

   * - Stage
     - Run 046
     - Run 047
   * - Placement, setup WNS after repair
     - +0.14 ps
     - +0.04 ps
   * - Tree, setup WNS after repair
     - +0.05 ps
     - +0.01 ps
   * - Tree, hold buffers
     - 1,535
     - 1,457
   * - Global route, setup WNS and TNS
     - -53.3 ps, -9.67 ns
     - -42.3 ps, -9.21 ns
   * - Global route overflow
     - 0
     - 0

The lockup latch's falling edge came to 413.0 ps from 458.4 ps once it took
its clock from above its leaf, against a target of 415.0 ps. The project's
skew script on the tree database read 51.1 ps for ``clk`` at SS with
placement parasitics, the latch at 413.0 ps among the ``reg_clk`` sinks of
413.0 to 422.2 ps.

On the globally routed database the physical targets check counted 68,999
logic instances and 600 spares, 10.37% SLVT and 58.3% core utilization,
every spare fixed, tied and open, no cell without a load, and failed only on
the cluster count of the release grid (40 of 42). The run was not routed,
since the release build followed at once (run 048).

.. image:: 047/layout_small.png
   :width: 800

Spares are magenta, logic blue, buffers green, flops orange, clock gates red
and macros dark grey (the stitched database).
