Run 028: func output hold in the ECO's sessions
===============================================

Since run 022 the ECO's one-corner sessions printed func output hold 13.5 to
21 ps above sign-off's figure, while setup, internal hold and shift output
hold agreed within 0.1 ps. The reference registers of the output budgets
were the suspect. They are not the cause.

Sessions were run on run 025's final database (the same database that run
027 rebuilt), 2 threads each: the ECO's child session unchanged, the same
with a change, a session in sign-off's order (SPEF before and after the
SDC, sign-off's SPEF), and full-clock-expanded path reports of
``llr_data[84]``, ``reg_rdata[8]`` and the worst register hold endpoint at
each corner. The ECO's extracted SPEF equals sign-off's below its header.
The path reports of the two orders have no differing line at any corner,
and both pick the same ``at_mean_arrival`` reference registers as sign-off
(``u_egress.gen_entry[0].entry_q[3]`` for ``clk`` at FF).

Cause: ``flow/eco_timing.tcl`` asked ``find_timing_paths -group_path_count 1``
for the output paths and kept the slack of the last path returned. That
query returns one path per path group, in group order. Func mode has two
groups (``clk``, ``reg_clk``), so the printed figure was the worst
``reg_clk`` output, ``reg_rdata``, and never the worse ``llr_data``. Shift
mode has one group, so its figure was right. The repeat decision counts
endpoints under the floor over every group, so no repair was missed.

Fix: the session now takes the least slack over the groups, for the output
hold and for the worst hold path that it names. The child session on the
same database then prints::

    eco_timing: func FF setup 240.0 hold 9.0 output_hold 48.3 below_floor 0 slew_over 0 ...

.. list-table:: Func output hold (ps)
   :header-rows: 1

   * - Corner
     - Sign-off, worst port
     - ECO before
     - ECO after
   * - FF
     - 48.3 (``llr_data[84]``)
     - 61.5 (``reg_rdata``)
     - 48.3
   * - TT
     - 72.8 (``llr_data[75]``)
     - 88.0
     - 72.8
   * - SS
     - 113.6 (``llr_data[83]``)
     - 134.9
     - 113.6

The TT and SS figures after the change come from the changed child session
run outside the flow. The change is in the ECO stage's inputs, so the next
build runs that stage again; it changes only the printed figures, not the
database. Input ports were not compared.
