Run 056: release 3.3
====================

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
``ac7c8d6`` with an empty build folder, eight threads, from 12:22 to 15:25.
Run 055 ran beside it until 12:35, and the landing checks of ``853d2b1``
from 12:36 to 13:13 on cores 9 to 14. It built release 3.3 from RTL to GDS,
wrote the views, and ran the sign-off command and every own check
(``056/signoff_lines.txt``)::

    SIGNOFF PASS raker_ice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: own checks passed: raker_ice.scan_flush raker_ice.xstate raker_ice.rule_counts raker_ice.clock_skew raker_ice.physical_targets raker_ice.floorplan_targets raker_ice.review_routed raker_ice.abstract raker_ice.new_tests raker_ice.new_tests_on_3_2
    signoff: own checks failed: none
    signoff: signed off

The bench check ran the locked testbench (16 of 16), and gate simulation
ran it on the synthesized and final netlists (24 of 24). The coverage and
mutant checks also ran, as extra benches, the eleven ``STORE_FULL`` tests
and the four invalidation and lock cases of ``ac7c8d6``. The own check ``new_tests`` passed the four cases on the
RTL, and ``new_tests_on_3_2`` saw all four fail on their LLRs on release
3.2's RTL. ``record`` is not applicable because the figures were written to
``runs/signoff.csv``. The fifth case, ``inval_during_transfer``, came after
this run (commit ``cf40045``); the function checks of that commit were run
on this run's databases (``056/head_function.txt``).

Flow
----

* Synthesis 61,520 cells by the sign-off command's count (60,263 in run
  050), 8,895 registers, 8,886 of them scan flops in six chains of 1,111 and
  two of 1,110 (``056/flow.txt``). Placement as run 055: 56.3%, WNS +25.8 ps
  at the slow corner.
* Tree: the flow's repair left one endpoint at -6.7 ps
  (``u_egress.credit[3]``) and inserted 1,413 hold buffers. Global route: no
  overflow, -43.1 ps and -8.51 ns with global-route parasitics (-53.3 ps and
  -9.67 ns in run 046).
* Route stage: setup -43.8 ps and -0.29 ns, hold -11.9 ps, worst over both
  corners in func mode. The ECO stage's func pass balanced the port
  registers' leaves (13 leaf cells to LVT, one leaf delayed), and its flavor
  swaps left 0 of 54 setup endpoints failing; 249 cells added, resized or
  moved and 1,078 changed flavor in place. The shift pass added or moved 81
  cells. One timing round sufficed (``eco_timing: modes to repair again:
  none``).
* Rule counts 0 at the route, ECO and final stages
  (``056/rule_counts_stages.txt``); router checker and DRC deck 0.

Figures against release 3.1
---------------------------

From the sign-off command (``056/figures.txt``, ``056/items.txt``) and the
own checks (``056/own_checks.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 050, release 3.1
     - Run 056, release 3.3
   * - Setup, func SS, TT, FF
     - +7.5, +105.3, +154.6 ps
     - +8.0, +106.6, +156.2 ps
   * - Hold, func SS, TT, FF
     - +15.1, +14.5, +10.0 ps
     - +11.1, +13.4, +10.0 ps
   * - Hold, shift SS, TT, FF
     - +13.8, +13.9, +10.0 ps
     - +12.1, +13.0, +0.4 ps
   * - Setup, shift SS
     - +4.79 ns
     - +4.79 ns
   * - ``clock_skew_ns``, ``port_skew_ns``
     - 51.0, 32.7 ps
     - 54.6, 33.7 ps
   * - Clock-pin slew at TT
     - 45.3 ps
     - 56.4 ps
   * - ``clk`` skew, project's script, SS and FF
     - 59.1, 39.4 ps
     - 65.0, 37.3 ps
   * - Static IR drop
     - 1.20% (8.4 mV)
     - 1.61% (11.3 mV)
   * - Power, workload at TT at 833 ps
     - 51.42 mW
     - 51.38 mW
   * - SLVT share
     - 11.93%
     - 12.71% (8,873 of 69,825)
   * - Wire length
     - 406,689 um
     - 408,396 um
   * - Placed cells, logic instances
     - 70,158
     - 70,443; 69,825 and 630 spares
   * - Coverage (lines, branches), mutants (all, control)
     - 100%, 100%; 29 of 30, 18 of 20
     - 99.63%, 99.66%; 29 of 30, 18 of 20
   * - Latency, slice
     - 8, 2,731 cycles
     - 8, 2,731 cycles

The worst hold path is in shift mode at FF, from ``u_regs.read_hold_q[21]``
to ``u_regs.reg_rdata[21]`` (+0.43 ps), which the tester clock times as one
clock. The ECO stage's timing script meant to take another round for any
endpoint under 3 ps of hold, but it passes the floor to ``find_timing_paths
-slack_max`` in seconds, while that command takes the SDC's unit, ps, so the
floor acts as 0 and no round followed. The figure passes; the script is
left as it is so that this commit rebuilds run 056, and the fix is an open
item.

The two uncovered lines of run 056 (``raker_cache.v`` 187 and 188, the
discard of a transfer in progress at the command) are the ones that
``inval_during_transfer`` reaches.

.. image:: 056/layout_small.png
   :width: 800

Logic is blue, buffers and inverters green, flops orange, clock gates red,
spare cells magenta and SRAM macros dark grey (``runs/layout.png`` is the
full size). ``056/record.sh`` wrote the excerpts from the run's build
folder, and ``056/models_compare.py`` wrote the timing model tables
``056/models_ss.txt`` and ``056/models_ff.txt``.
