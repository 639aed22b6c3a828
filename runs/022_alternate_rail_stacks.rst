Run 022: alternate rail stacks, one-corner ECO timing
=====================================================

Build: a clean clone of commit ``9316481``, ``make signoff
SIGNOFF_ARGS=--record`` on 8 threads, beside run 021. On top of run 021's
tree, each M2 rail joins every other M9 strap of its net by row parity, which
made 3,920 VDD and 3,994 VSS rail stacks against 7,360 and 7,667, so that the
M6 and M7 trunks meet half as many stack patches (176 of run 019's 599 rule
shapes dipped under one).

Synthesis to detailed routing took the same time as run 021. The global
route had no overflow (531,403 um), and the tree's estimate put the ``clk``
leaf branches at 377.9 to 430.8 ps.

Clock-layer rule
----------------

On ``route.odb``, by ``scripts/rule_counts.tcl`` and
``scripts/clock_layer_classes.tcl``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 018
     - Run 021
     - Run 022
   * - Trunk nets with shapes below M6 away from their pins
     - 138
     - 93
     - 85
   * - Shapes, length
     - 599, 261.7 um
     - 117, 165.7 um
     - 103, 144.9 um
   * - Clock-gate output, tap, H-tree, reg_clk shapes
     - 547, 34, 4, 3 (and 11 group)
     - 82, 32, 0, 3
     - 63, 37, 3, 0
   * - Dips under a power stack's M6 patch
     - 176
     - 0
     - 0
   * - Padding, reserved tracks
     - 0, 0
     - 0, 0
     - 0, 0

100 of the 103 shapes are escapes, 96 of them 1 to 2 um from the nearest
pin and most on M3. 69 leave a
pin whose via stack site is covered by a signal wire, and 32 leave a clock
gate's CLK pin under the gate's own M2 obstruction (tap nets). The gate nets
that kept shapes have their leaf buffers 0.3 to 3.0 um from the gate output:
``u_egress.gen_entry[5].u_gate.u_icg_gclk0`` drives leaf buffers at (-2.22,
+2.97), (-2.22, +1.35) and (-0.12, +4.86) um from its GCLK pin, where the
tree had put them one to four rows away. The legalizer moved them there,
because the rows next to the gates were full. Commit ``82b9fbb`` pins each
leaf buffer on the nearest free site beside its legalized gate before the
rest of the cells are legalized (run 024).

ECO
---

The func pass measured the routed clock before any change: 8,722 ``clk``
sinks at 351.3 to 416.2 ps, a mean of 392.4 ps, and the 376 port registers
within 41.1 ps of it. It changed 37 late leaf cells to LVT and gave one early
leaf a delay stage, and 227 setup endpoints under 10 ps came to none after
3,292 flavor swaps. It added or moved 231 cells and routed 462 nets again,
2 of them clock nets. The shift pass added 101 cells.

The one-corner timing script then stopped on its first run::

    Error: eco_timing.tcl, 66 Invalid method. Must be one of: ... slack margin data_required_time ...

and the make recipe's loop, whose body was one ``&&`` list, started it again
instead of failing, every eight minutes, until the stage was stopped by its
process ids after about 40 minutes. The script now takes the path's ends with
``get_property``, and the loop exits on any failure (commit ``d33a812``).
Run alone on the shift pass's database, the script's shift session at FF
gave::

    eco_timing: shift FF setup 4846.3 hold -1.9 output_hold 48.3 below_floor 1 worst_hold u_regs.read_hold_q[5]$_DFF_P_/QN to u_regs.reg_rdata[5]$_DFF_P_/D

This is the endpoint of run 018's miss, which the shift pass, with both
corners loaded, counted as repaired to its 10 ps margin. Commit ``d33a812``
also makes each one-corner session list its endpoints under the 3 ps floor,
and a mode's repeat pass puts delay buffers in front of each. In a scratch
session at FF with the shift constraints, two ``BUFx2_ASAP7_75t_R`` in front
of that pin took its hold slack from -1.92 to +19.56 ps before routing, so
the script counts about 10 ps a buffer.

The stage was then run again in the same build with commits ``3a29cd3``
and ``d33a812`` added to the checkout (``make -f flow/Makefile final``,
``scripts/views.sh``, ``scripts/signoff.sh --reuse --record``), so this run
is not a clean rebuild from its ECO on. The func and shift passes repeated
their first figures exactly. The one-corner sessions then found the shift
endpoint at FF under the floor, the ``shift2`` pass gave it one
``BUFx2_ASAP7_75t_R`` (``u_regs.reg_rdata[5]$_DFF_P_/D: hold -1.92 ps, setup
9683.8 ps, 1 x BUFx2_ASAP7_75t_R``), 10 cells changed in all with its own
hold repair, and the second round of sessions found nothing under the floor.

Sign-off
--------

``SIGNOFF FAIL``, 26 checks passed; failed: ``slack`` and ``clocks``. Both
carry a pending row under which nothing fails any more (shift hold at FF,
port skew at SS), which the command fails until the row is removed.
``clocks`` also fails on the clock-pin slew at TT. Own checks: scan flush
(8 of 8 chains), four-state reset simulation, clock skew, physical targets,
floorplan targets and the routed review passed; the rule counts failed on
the clock-layer rule (85 nets, as at routing). The views passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 018
     - Run 022
   * - Setup, func SS, TT, FF (ps)
     - +9.9, +144.7, +212.9
     - +9.6, +172.3, +240.2
   * - Hold, func SS, TT, FF (ps)
     - +11.3, +10.8, +7.6
     - +21.6, +15.4, +9.0
   * - Hold, shift SS, TT, FF (ps)
     - +10.5, +11.5, **-0.3**
     - +21.6, +15.4, +9.0
   * - Output hold, worst (ps)
     - +36.9 (FF)
     - +47.9 (shift FF)
   * - Port registers from the mean, SS, TT, FF (bar 46.85 ps)
     - **49.1**, 33.6, 25.3
     - 32.6, 23.3, 18.5
   * - clk skew SS, FF (``clock_skew.tcl``, bar 80 ps)
     - 78.8, 40.6
     - 59.5, 34.8
   * - reg_clk skew SS (``clock_skew.tcl``)
     - 46.9
     - 41.6
   * - Sign-off's ``clock_skew_ns``
     - 92.4
     - 73.3
   * - Clock-pin slew at TT (bar 60 ps)
     - 44.9
     - **63.8** (14 of 8,845 pins)
   * - IR drop, power at TT
     - 1.37% (9.56 mV), 82.25 mW
     - 1.10% (7.70 mV), 82.25 mW
   * - Placed instances, SLVT share, utilization
     - 65,653, 8.14%, 57.1%
     - 65,780, 7.98%, 57.1%
   * - Router checker, DRC deck, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - Clock-layer rule (nets, shapes)
     - **138, 599**
     - **85, 103**

The excerpts in ``runs/022/`` hold the worst setup and hold path of each mode
and corner, the clock-skew report's lines and the rule-count summary, as
``scripts/report_excerpts.py`` took them from this build, with the layout
picture and the run's ``signoff.csv``.

ECO timing against sign-off
---------------------------

The last one-corner sessions of the ECO (``eco_timing_2``) and the sign-off
command agree within 0.1 ps on every internal path:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, ECO / sign-off (ps)
     - Hold, ECO / sign-off (ps)
     - Output hold, ECO / sign-off (ps)
   * - func SS
     - 9.6 / 9.624
     - 21.6 / 21.619
     - 134.9 / 113.86
   * - func TT
     - 172.3 / 172.34
     - 15.4 / 15.399
     - 88.0 / 73.216
   * - func FF
     - 240.2 / 240.21
     - 9.0 / 8.95
     - 61.5 / 48.025
   * - shift SS
     - 4750.4 / 4750.4
     - 21.6 / 21.619
     - 113.5 / 113.47
   * - shift TT
     - 4812.7 / 4812.7
     - 15.4 / 15.399
     - 71.4 / 71.414
   * - shift FF
     - 4846.3 / 4846.3
     - 9.0 / 8.95
     - 47.9 / 47.898

Output hold in func mode does not agree: the ECO's sessions read 13.5 to
21.0 ps more slack than sign-off. Those budgets refer to the register at
the clock's mean arrival (``at_mean_arrival`` in the SDC), and the ECO
session may pick another register than sign-off does. This was not looked
into further. Every output-hold margin is at least 47.9 ps at sign-off.

Clock skew
----------

Sign-off's ``clock_skew_ns`` (73.3 ps here, 92.4 ps in run 018) is the spread
of the clock arrivals over the register clock pins of ``clk`` and
``reg_clk`` together, in func mode at SS, each arrival the midpoint of the
pin's early and late latency with the 5% derates, and with the SRAM clock
pins left out. ``scripts/clock_skew.tcl`` (59.5 ps here, 78.8 ps in run 018)
takes each clock alone, at SS and FF, over its register and SRAM clock pins,
and reports the spread of the late arrivals and of the early arrivals, with
the same derates. The 80 ps limit of the specification is judged by the
script, per clock.

Earliest and latest late arrival at SS of each group, from
``scripts/clock_skew.tcl`` (ps). Run 018's build was lost with its machine,
and its log kept only the groups below:

.. list-table::
   :header-rows: 1

   * - Group
     - Run 018
     - Run 022
   * - Lanes
     - 412.5 to 456.8
     - 399.1 to 444.5
   * - Parameters
     - 407.3 to 459.9
     - 406.7 to 443.3
   * - Port registers, egress
     - 381.1 to 445.4
     - 385.0 to 429.1
   * - SRAM clock pins
     - 422.4 to 450.1
     - 411.6 to 433.8
   * - reg_clk registers and port registers
     - 430.8 to 477.7
     - 419.2 to 460.8

The other groups of run 022 (cache 385.1 to 430.0, egress store 404.5 to
442.3, ingress 409.5 to 424.9, port registers of fill 399.0 to 431.1, fill
request 385.4 to 429.8, request 408.7 to 416.8, sense 406.0 to 428.9, queue
and scheduler 409.4 to 420.3, register port clk side 405.9 to 430.4) are in
``runs/022/clock_skew.txt``.

Clock-pin slew
--------------

The new miss comes from the tree change. A leaf buffer now stands beside its
gate and drives its cluster over the whole leaf net, and the sizing that
balances arrivals chose the smallest buffer for some of them.
``clock_leaf_clk_1227``, a ``BUFx2_ASAP7_75t_R``, drives 14 registers of
lane 5 up to 21.4 um away, and its far pins see 63.8 ps at TT against 60 ps.
The sizing must hold a slew bound as well as the arrival target, or the leaf
buffer of a far cluster must keep a size that drives it.
