Run 015: six lanes routed with the scripted clock tree
======================================================

Build: the stage-by-stage build of run 014 carried on through the scan,
clock-tree, global-route, detailed-route, ECO and final stages, then
``scripts/signoff.sh --reuse``. Flow scripts of commit ``44a95e8``, except the
scan stage, which ran before the port buffers of ``da1097b``. The global
route ran twice: once with the hook of ``917d799`` and once with the trunk rule
of ``44a95e8``, which the figures below use.

Clock tree at global route
--------------------------

The first global route left trunk nets on M2 and M4 along the core's centre
row, where the horizontal trunks of several H-tree levels meet and the
signal nets had taken M6 first::

    clock_skew: slow clk: 8734 sinks, late arrivals 408.5 to 512.6 ps, early 354.1 to 445.0 ps, skew 104.1 ps
    global route report_wns: wns max -149.91

The worst setup path then ran into a copy of the cache write clock gate,
which sits one level below a tap and so is clocked about 165 ps before the
registers that drive its enable. Giving the trunk nets a non-default rule of
default width and spacing, which the router assigns first, and taking the
capacity derating off M6 and M7 brought the trunks back up:

.. list-table::
   :header-rows: 1

   * - Figure at global route (SS)
     - Hook of ``917d799``
     - Trunk rule of ``44a95e8``
   * - clk skew, SS and FF
     - 104.1, 54.1 ps
     - 73.7, 38.9 ps
   * - Trunk nets with guides below M6 away from their pins
     - 68
     - 11
   * - Setup WNS, TNS
     - -149.9 ps, -17.9 ns
     - -49.2 ps, -14.1 ns
   * - Overflow
     - 0
     - 0

Routing and ECO
---------------

Detailed routing took 30 minutes on 8 threads with a peak of 12.7 GB and
ended with 0 violations. The ECO repaired hold on the extracted database:
215 hold cells, the wires of 430 nets removed and routed again, none of them
a clock net, and 0 violations at the end. Its own figures over both corners
went from -47.3 ps setup and -0.8 ps hold to -47.2 ps and +4.4 ps.

Sign-off
--------

``SIGNOFF FAIL, 22 passed``. Against run 011 (eight lanes, stock tree):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 011
     - Run 015
   * - Setup, func SS
     - -281.7 ps, 1,348 endpoints
     - -47.2 ps, 270 endpoints, TNS -3.83 ns
   * - Hold, func SS, TT, FF
     - -100.4 ps SS, -126.8 ps FF
     - +8.8, +10.8, +7.0 ps
   * - Hold, shift SS, TT, FF
     - -337.8 ps
     - -80.5, -75.7, -71.4 ps (scan_in to the first flops)
   * - Output hold, shift
     - -169.2 ps
     - +90.7 ps
   * - clk skew, SS and FF (``clock_skew.tcl``)
     - 185.0, 167.1 ps
     - 75.5, 37.4 ps
   * - Port registers from the mean (bar 46.85 ps)
     - 139.0 ps
     - 45.8 ps
   * - Clock-pin slew at TT (limit 60 ps)
     - 311.4 ps
     - 43.0 ps
   * - Signal slew over 320 ps
     - 102 pins
     - 3 at SS, 20 at FF, worst 342.2 ps
   * - Router checker
     - 35,313
     - 0
   * - DRC deck, rules stock blocks keep
     - 25,540
     - 6 (M8.L.1 4, M8.S.1 2)
   * - LVS
     - 4 missing M2 shapes
     - pass
   * - Clock-layer rule (nets)
     - 172
     - 160 (255.4 um below M6 away from pins)
   * - IR drop VDD, VSS
     - 2.52%
     - 1.37%, 1.16%
   * - Power, workload at TT
     - 86.3 mW
     - 82.0 mW
   * - SLVT, utilization
     - 1.58%, 59.2%
     - 2.97%, 57.1%

The worst setup paths are the lanes' second stage, from the cell offset
through the 64:1 plane-window select into the distances, which met timing at
placement with ideal clocks and lose to the local skew between the stage
gates' branches. The shift-mode hold misses are on ``scan_in`` paths into the
first flop of each chain, which had no port buffer in this build. The own
checks passed except the clock-layer rule: scan flush 8 of 8, four-state
simulation, skew, SLVT and utilization, floorplan and scan targets, review
runs.
