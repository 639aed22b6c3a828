Run 025: clock-pin slew round on run 022's database
===================================================

Run 022 missed the clock-pin slew limit at TT on 14 pins (63.8 ps against
60 ps), all behind ``clock_leaf_clk_1227``, a ``BUFx2_ASAP7_75t_R`` that
drives 14 registers of lane 5 up to 21.4 um from where it stands beside its
gate. The tree sizes leaf buffers for arrival alone, so nothing stopped it
from picking the smallest size for a far cluster.

A one-corner session at TT with the func constraints on run 022's final
database gave the same slews as sign-off (63.80 ps at
``g_lane[5].u_lane.square_3[9]$_DFF_P_/CLK``, 58.6 ps at the next pins,
``u_egress.llr_data[28]``), and 95.9 ps at SS, so the limit cannot be judged
from the slow corner by a fixed ratio. Commit ``52d939c`` makes the ECO's TT
session list every clock pin over 59 ps, and the func repeat pass takes each
leaf buffer that drives one a size up, in its own flavor.

Trial
-----

The new round ran outside the make recipe on run 022's ECO database, in a
copy of its build, with the commands that the ECO recipe runs: ``flow/eco_timing.tcl`` on
``5_eco.odb``, a func pass (``func3``) with that timing folder, and
``flow/eco_timing.tcl`` again on its output. The first sessions listed the
14 pins (``func TT ... slew_over 14``). The pass reported::

    clock_leaf_clk_1227: 63.80 ps, BUFx2_ASAP7_75t_R to BUFx3_ASAP7_75t_R
    eco: 1 cells added, resized or moved; 7 cells changed flavor in place
    eco: wires of 2 nets removed, 2 of them clock nets

.. list-table::
   :header-rows: 1

   * - Figure, one-corner sessions
     - Before (run 022)
     - After the round
   * - Clock pins over 59 ps at TT
     - 14
     - 0
   * - Setup, func SS, TT, FF (ps)
     - +9.6, +172.3, +240.2
     - +10.2, +172.8, +240.0
   * - Hold, func and shift, SS, TT, FF (ps)
     - +21.6, +15.4, +9.0
     - +21.6, +15.4, +9.0
   * - Output hold, shift FF (ps)
     - +47.9
     - +47.8
   * - Clock-layer rule (nets, shapes)
     - 85, 103
     - 85, 103

Sign-off
--------

The new database was finished (``do-finish``, ``do-gds``) and the whole
sign-off command run on it, with the pending list of this commit, from which
the rows of the shift hold, the port skew and the clock slew are removed::

    SIGNOFF PASS raker_ice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 025
   * - Setup, func SS, TT, FF
     - +10.2, +172.8, +240.0 ps
   * - Hold, func and shift, SS, TT, FF
     - +21.6, +15.4, +9.0 ps
   * - Output hold, worst
     - +47.8 ps (shift FF)
   * - Clock-pin slew at TT (bar 60 ps)
     - 58.6 ps, ``u_egress.llr_data[28]``, 0 of 8,845 pins over
   * - Port registers from the mean, SS, TT, FF (bar 46.85 ps)
     - 32.5, 23.3, 18.5 ps
   * - Sign-off's ``clock_skew_ns``
     - 73.3 ps
   * - IR drop, power at TT
     - 1.10% (7.70 mV), 82.25 mW
   * - Router checker, DRC deck, LVS
     - 0, 0, pass

The own checks were run one by one on the same database: scan flush (8 of 8
chains), four-state reset simulation, clock skew (clk 59.5 ps at SS, 34.8 ps
at FF, reg_clk 41.6 and 15.4 ps), physical targets, floorplan targets (18
passed) and the routed review passed, and the rule counts failed on the
clock-layer rule (85 nets, 103 shapes, unchanged). ``runs/025/`` holds the
excerpts that ``scripts/report_excerpts.py`` took from this sign-off run
and these own checks.

The round was not part of a clean ``make signoff``. The next clean run takes
it in its ECO stage.
