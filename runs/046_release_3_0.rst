Run 046: release 3.0, clean sign-off at 833 ps
===============================================

Build: ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
``a70e5ef`` with an empty build folder, 8 threads, from 12:58 to 15:13
(2 h 15 min). It built the block from synthesis to its views, ran the
sign-off command and every own check, and wrote ``runs/signoff.csv``.
Stage databases were written at synthesis 13:00, placement 13:12, tree
13:17, global route 13:20, clock pre-route 13:54, route 14:19, ECO 14:48 and
final 14:52; the views were written and checked by 14:58.

Commits after ``a70e5ef`` change records, documents and two scripts that
the flow and the sign-off do not run (``scripts/failing_classes.tcl`` gained
a mode that reads a given SPEF; ``scripts/compare_model_reports.py`` is
new), so ``make signoff`` at the head builds the same block.

Verdict
-------

The tool's own lines (all lines in ``046/signoff_lines.txt``)::

    PASS  slack        36 of 36 items passed, 145 s
    PASS  electrical   13 of 13 items passed, 126 s
    PASS  power        4 of 4 items passed, 281 s
    PASS  bench        16 of 16 items passed, 78 s
    PASS  mutants      2 of 2 items passed, 572 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS raker_ice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: own checks passed: raker_ice.scan_flush raker_ice.xstate raker_ice.rule_counts raker_ice.clock_skew raker_ice.physical_targets raker_ice.floorplan_targets raker_ice.review_routed raker_ice.abstract
    signoff: own checks failed: none
    signoff: signed off

The five goals are the slice time (2,731 cycles, at most 2,731), the latency
(8, at most 9), the die area (32,920.5 um2, at most 32,921), ``period_clk_ns``
(0.833, at most 0.833) and ``power_mw`` (51.45, at most 58.0). ``record`` is
not applicable because ``--record`` wrote ``runs/signoff.csv`` instead of
comparing it; the file is equal to the one that run 045 wrote. The views were
written and checked (``views: PASS``), and the abstract check passes against
release 1.3: 444 pins, 0 differences.

The run reproduces run 045: its final database is byte for byte the one that
run 045's ECO stage and final stage wrote on run 044's routed database, every
figure of the sign-off report is equal but the bench's wall time, and the
record files below are equal to the same script's output on run 045's build
folder. The views' SPEF files differ from run 045's only in their date line.

Figures
-------

The sign-off command's figures (``046/figures.txt``, written by
``046/record.sh`` from the report of this run and release 2.0's report of
run 039, kept in ``039/figures.json``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or goal
     - Release 2.0 (run 039, 937 ps)
     - Release 3.0 (this run, 833 ps)
   * - ``clk`` period
     - 0.833 ns at most
     - 0.937 ns
     - 0.833 ns
   * - Setup, func, SS / TT / FF
     - >= 0
     - +10.1 / +166.7 / +236.7 ps
     - +4.3 / +101.4 / +157.0 ps
   * - Hold, func, SS / TT / FF
     - >= 0
     - +16.0 / +14.4 / +7.2 ps
     - +11.4 / +12.1 / +10.0 ps
   * - Scan shift, setup SS; hold SS / TT / FF
     - >= 0
     - +4.81 ns; +18.1 / +14.4 / +7.2 ps
     - +4.75 ns; +10.5 / +12.8 / +8.2 ps
   * - ``clock_skew_ns``
     - 80 ps
     - 51.2 ps
     - 76.5 ps
   * - ``clk`` skew over registers and SRAM pins, SS / FF (``clock_skew.tcl``)
     - 80 ps
     - 60.2 / 30.8 ps
     - 63.8 / 35.4 ps
   * - ``reg_clk`` skew, SS / FF (``clock_skew.tcl``)
     - 80 ps
     - 37.4 / 13.5 ps
     - 41.5 / 15.3 ps
   * - Port registers from the mean (``port_skew_ns``)
     - 5% of the period
     - 31.4 ps (46.85)
     - 35.7 ps (41.65)
   * - Clock-pin slew at TT
     - 60 ps
     - 56.7 ps
     - 55.0 ps
   * - Signal slew
     - 320 ps
     - 0 pins over
     - 0 pins over
   * - SLVT share (``physical_targets``)
     - 25%
     - 6.70%
     - 12.18%, 8,463 of 69,479 instances (``046/slvt.txt``)
   * - Static IR drop, worst rail
     - 3%
     - 1.34% (9.36 mV, VSS)
     - 1.53% (10.7 mV, VSS; VDD 1.22%)
   * - Synthesized cells, registers
     -
     - 59,342, 8,860
     - 60,263, 8,873
   * - Placed cells, utilization, wire length
     -
     - 65,580, 57.1%, 419,886 um
     - 69,467, 58.2%, 405,469 um
   * - Scan chains (own check)
     - 8 balanced, flush
     - 1,107 x 6, 1,106 x 2
     - 1,109 x 3, 1,108 x 5 (8,867 flops), all flush
   * - Bench, coverage, mutants
     - pass
     - 16 of 16, 100% and 100%, 29 of 30 and 18 of 20
     - 16 of 16 at 833 ps, 100% and 100%, 29 of 30 and 18 of 20

Power by group
--------------

The sign-off command's figures, TT, ``func``, the ``test=workload`` run of
the locked bench at the SDC's period (833 ps in this run, 937 ps in release
2.0).

.. list-table::
   :header-rows: 1

   * - Group or kind
     - Release 2.0 (mW)
     - Release 3.0 (mW)
     - Change (mW)
   * - Macro
     - 26.29
     - 26.37
     - +0.08
   * - Combinational
     - 11.05
     - 13.12
     - +2.07
   * - Sequential
     - 5.55
     - 5.77
     - +0.22
   * - Clock network
     - 5.27
     - 6.19
     - +0.92
   * - Total
     - 48.16
     - 51.45
     - +3.29 (+6.8%)
   * - Internal
     - 13.19
     - 15.57
     - +2.37
   * - Switching
     - 9.35
     - 10.23
     - +0.88
   * - Leakage
     - 1.62
     - 1.66
     - +0.04

The workload does the same work in 11% less time, so each edge comes 937/833
= 1.125 times as often; the logic and tree grew by about 3,900 placed cells
and the SLVT share nearly doubled. The twelve macros draw 0.82 mW of internal power and
1.55 mW of leakage (``046/macros.txt``); the other 24 mW of the macro group
is the power section's assumed 2 mW a macro. The block is 6.55 mW under the
58.0 mW goal.

Failing classes before and after
--------------------------------

Before: run 041, release 2.0's RTL placed at 833 ps (``041_trial_833.rst``).
After: this run's final database with the sign-off command's SS parasitics
and the functional constraints, read by ``scripts/failing_classes.tcl``
(``046/classes_ss_failing.txt`` for the endpoints under zero,
``046/classes_ss_worst.txt`` for the worst path of every class).

.. list-table::
   :header-rows: 1

   * - Class
     - Run 041, placement: failing, worst
     - Run 046, final: failing; worst path
   * - Lane stage 1
     - 0
     - 0; +246.5 ps
   * - Lane stage 2 (mean select)
     - 84, -25.9 ps
     - 0; +10.4 ps, ``cell_1[19]`` to ``mean_2[31]``, lane 1
   * - Lane stage 3 (square)
     - 0
     - 0; +15.6 ps, ``bin_2[2]`` to ``square_3[9]``, lane 2
   * - Lane stage 4 (scale product)
     - 29, -21.9 ps
     - 0; +10.5 ps, ``weight_3[9]`` to ``pair_4[36]``, lane 1
   * - Lane stage 5 (minima)
     - 187, -24.9 ps
     - 0; +10.3 ps, ``pair_4[45]`` to ``magnitude_5[6]``, lane 3
   * - Lane stage 6 (quantizer)
     - 37, -24.6 ps
     - 0; +22.3 ps, ``quantizer_shift[2]`` to ``lane_llr[9]``, lane 5
   * - Cache read into the windows
     - 0 (+90.5 ps)
     - 0; +43.0 ps, ``u_cache.select_q[1]`` to ``window_odd[13]``, lane 3
   * - Queue head
     - 58, -17.3 ps
     - 0; +68.5 ps
   * - ``sense_valid`` admission
     - 3, -8.5 ps
     - 0; +7.5 ps, into ``u_egress.credit[3]``
   * - ``llr_ready`` fan-out
     - 0
     - 1 in this table, -0.5 ps into ``u_egress.llr_data[46]``; the sign-off
       command reads +4.3 ps on the same path
   * - Other inputs
     - 9, -11.0 ps
     - 0; +17.1 ps, ``req_valid`` to ``u_scheduler.req_ready``
   * - Copy to select, active and shadow loads
     - 0
     - 0; +383.2, +101.8 and +20.1 ps
   * - Register-port crossings
     - 0
     - 0; +479.2 ps
   * - Every other class
     - 0
     - 0; the least +14.3 ps (register port core side)

Lane data paths, launching clock pin to endpoint: 499.8 / 799.9 / 643.9 /
766.2 / 786.7 / 798.6 ps in run 041 at placement; 469.4 / 698.6 / 706.7 /
740.3 / 718.1 / 703.4 ps here, stages 1 to 6.

On register-to-register paths the table equals the sign-off command's report
(lane stage 5's worst path +10.3 ps in both). On the one ``llr_ready`` path
it reads 4.8 ps less than the command, which times that path at +4.3 ps, its
worst in ``func`` at SS. The cause of that difference was not traced. The
table is the project's reading; the command's figure is the sign-off.

Worst paths
-----------

The worst path of each check, mode and corner, as the sign-off command
reports it, is in ``046/setup_*.txt`` and ``046/hold_*.txt``. The worst setup
path at SS is ``llr_ready`` into ``u_egress.llr_data[46]`` (+4.3 ps). Every
hold path that the command lists at FF (``046/hold_paths_FF.txt``): in
``func`` the worst are register-to-register moves in the egress store and
the parameter words at +10.0 ps; in shift the worst is
``u_regs.read_hold_q[13]`` to ``u_regs.reg_rdata[13]`` at +8.2 ps, the
register port's clk-to-reg_clk read path, which the tester clock times as
one clock.

Setup and hold into the macros and their clock gates, worst of the twelve,
from the command's libraries, database and SPEF of each corner
(``039/macro_pin_slack.tcl``, lines in ``046/macro_pin_slack.txt``), in ps:

.. list-table::
   :header-rows: 1

   * - Pin
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - Gate enable ``ENA``
     - +295.1
     - +279.8
     - +546.8
     - +130.9
   * - ``ce_in``
     - +403.7
     - +98.8
     - +571.0
     - +12.6
   * - ``we_in``
     - +313.7
     - +107.8
     - +552.7
     - +19.3
   * - ``addr_in``
     - +211.0
     - +87.7
     - +477.0
     - +11.1
   * - ``wd_in``
     - +101.4
     - +69.3
     - +428.0
     - +11.4

The read paths out of the macros (``046/macro_read_slack.tcl``, lines in
``046/macro_read_slack.txt``), worst of the twelve: setup +63.6 ps at SS
(plane 0 entry 0 into lane 3's ``window_odd[13]``), hold +199.5 ps at FF
(plane 1 entry 0 into lane 0's ``window_even[39]``). The cache read's worst
path at SS starts at the read mux select, not at a macro (+43.0 ps above).

The macro clock pins arrive at 403.6 to 437.9 ps at SS and 222.1 to 246.1 ps
at FF, inside the spread of the register sinks (``046/clock_skew.txt``); no
macro clock was moved for the cache read.

Rule counts
-----------

``scripts/rule_counts.tcl`` on the preroute, route and ECO databases
(``046/record.sh``, ``046/rule_counts_stages.txt``) and on the final
database (the own check, ``046/rule_counts.txt``): clock layers 0, padding 0,
reserved tracks 0 at each of the four.

Views and timing models
-----------------------

The LEF, netlists, DEF, SPEF and one timing model a corner were written,
each model in a session of its own corner, and checked: setup and hold arcs
within 0.1 ps of the block at every input; the latest clock-to-output +2.3
to +16.0 ps late at SS (``scan_out`` up to +18.2) and up to +7.6 ps at FF,
within the 20 ps allowance. The models against release 2.0's, row by row
(``scripts/compare_model_reports.py``, ``046/models_ss.txt`` and
``046/models_ff.txt``; release 2.0's reports are kept in ``039/``): at SS the
setup arcs move by -78.2 to +97.6 ps, the hold arcs by -49.3 to +75.4 ps and
the latest clock-to-output by -88.3 to +61.3 ps (``fill_req_tag``, 711.1 ps).
The script fails on a report with a row missing and on a line it cannot
parse (both tried on copies of run 045's SS report).

Layout
------

``046/layout_small.png`` (also ``runs/layout.png`` and
``runs/layout_small.png``), from ``make picture`` on this run's final
database.

Not checked here
----------------

The power and IR-drop figures rest on the macro's typical view and the power
section's 2 mW a macro, and the macro paths on its typical timing view, as
the sign-off command notes. The views' GDS was compared with run 045's only
by size.
