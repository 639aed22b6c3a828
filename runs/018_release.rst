Run 018: release run, clean-checkout sign-off of commit 406d73f
================================================================

Build: a clean clone of commit ``406d73f``, ``make signoff
SIGNOFF_ARGS=--record``, every stage from synthesis to the views in one
command, 8 threads, beside run 017 for its first two hours. This is the run
that release 1.0 reports.

New against run 017: the ECO reads the sequential Liberty as sign-off does
(no enable condition on the clock gates' CLK to GCLK arcs) and reads its SDC
once, after the parasitics. Every stage before the ECO and the ECO's func pass
gave the same results as in run 017 (3,390 flavor swaps, 1 slew buffer, 216
hold cells), as the pinned thread count makes them repeat.

Verdict
-------

``SIGNOFF FAIL``, 26 checks passed; failed: ``slack`` (one shift hold
endpoint at FF) and ``clocks`` (port skew at SS, and the pending row of run
017's name, which did not match the item). ``lock``, ``drc``, ``lvs``,
``routing``, ``electrical`` and ``views`` passed; ``record`` wrote
``runs/signoff.csv``. Own checks: scan flush, four-state reset simulation,
clock skew, physical targets, floorplan targets and the routed review passed;
the rule counts failed on the clock-layer rule.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 018
   * - Setup, func SS, TT, FF
     - +9.9, +144.7, +212.9 ps
   * - Hold, func SS, TT, FF
     - +11.3, +10.8, +7.6 ps
   * - Hold, shift SS, TT, FF
     - +10.5, +11.5, -0.3 ps (1 endpoint: ``read_hold_q[5]`` to
       ``reg_rdata[5]``)
   * - Output hold, func and shift, worst
     - +36.9 ps (FF)
   * - Port registers from the mean, SS, TT, FF (bar 46.85 ps)
     - 49.1 (4 of 376 over), 33.6, 25.3 ps
   * - clk skew SS, FF; reg_clk (``clock_skew.tcl``, bar 80 ps)
     - 78.8, 40.6 ps; 46.9, 16.9 ps
   * - Clock-pin slew at TT (bar 60 ps)
     - 44.9 ps
   * - Signal slew, capacitance
     - 0 pins over at every corner
   * - Router checker, DRC deck, LVS
     - 0, 0, pass
   * - IR drop, power at TT
     - 1.37% (9.56 mV), 82.25 mW
   * - SLVT share, utilization
     - 8.14% (5,344 of 65,653), 57.1%
   * - Clock-layer rule
     - 138 nets, 261.7 um below M6 away from their pins; padding 0,
       reserved tracks 0
   * - ECO shift pass
     - 79 failing endpoints found, 89 cells added, 178 nets routed again,
       no clock net
   * - Views
     - pass; models within 0.1 ps on every setup and hold arc, latest
       clock-to-output +12.7 to +18.3 ps at SS

The one shift hold miss is 0.3 ps at FF, where the ECO's two-corner view
ended at -0.3 ps as well. The port-skew and clock-layer misses are unchanged
from run 017 and stay in ``signoff/pending`` with their attempts.
