Run 051: release 3.1 timed at 937 ps
====================================

Release 3.1's routed database, as built by run 050 from commit ``f248f0c``,
was timed with ``clk`` at 937 ps (the 1.067 GHz grade) by the sign-off
command's timing group, in both modes at SS, TT and FF. The database read was
``flow/final.odb`` of that build (SHA-256 ``74c5f52b...``, the hash that run
050's report gives for it). The opening section of the Raker-ICE overview
says that the block also meets this grade because the port delays are
absolute and hold does not depend on the period, and this run puts that
claim to the timer.

``scripts/grade_937.sh`` writes copies of the two mode SDC files and a
configuration under the output folder, validates the configuration and runs
the command. In the func SDC only the ``set clk_period`` line changes (833 to
937), so every crossing and reset bound that is derived from it moves to
937 ps with the clock, while the port budgets stay at their absolute values.
The shift SDC times only the 10 ns tester clock and never names
``clk_period``, so it is copied unchanged. The configuration equals the
sign-off configuration except for the ``[files]`` paths, the two mode SDC
paths and the ``period_clk_ns`` goal, which was changed from 0.833 to 0.937.
The goals check is not in the timing group, so this run did not judge that
goal. ``signoff validate`` accepted the configuration::

    scripts/grade_937.sh /var/cache/raker_ice/r31m_build /var/cache/raker_ice/h_937
    signoff run /var/cache/raker_ice/h_937/raker_ice_937.toml --only timing -j 8 --out /var/cache/raker_ice/h_937/signoff

The command took 442 s and exited with 1. Its summary lines::

    PASS  parasitics   3 of 3 items passed, 137 s
    PASS  electrical   13 of 13 items passed, 137 s
    PASS  slack        36 of 36 items passed, 137 s
            note: paths that touch fakeram_256x64 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 137 s
    PASS  constrained  19 of 19 items passed, 441 s
    PASS  exceptions   3 of 3 items passed, 442 s
    PASS  clocks       13 of 13 items passed, 442 s
    FAIL  sdc          22 of 23 items passed, 442 s
            fail target/clk: 0.937 ns (at most 0.833), the shortest period of any mode, against the design's target_ns
            note: the design's flow.sdc names flow/constraints/raker_ice_func.sdc, which the main [[mode]] does not list
    figures: period_ns=0.937 setup_slack_ns=0.11148 hold_slack_ns=0.010002 timed_endpoints=38624 exceptions=20 excepted_endpoints=204 max_delays_ns=0.937
    SIGNOFF FAIL raker_ice_937 (not signed off): 7 passed; failed: sdc; not run: lock, design, bench, ...

Slack at 833 and 937 ps
-----------------------

Worst slack in ps from the ``slack`` check of each run.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, run 050 (833 ps)
     - Setup, run 051 (937 ps)
     - Hold, run 050 (833 ps)
     - Hold, run 051 (937 ps)
   * - func SS
     - +7.5
     - +111.5
     - +15.1
     - +15.1
   * - func TT
     - +105.3
     - +209.3
     - +14.5
     - +14.5
   * - func FF
     - +154.6
     - +258.6
     - +10.0
     - +10.0
   * - shift SS
     - +4,794.5
     - +4,794.5
     - +13.8
     - +13.8
   * - shift TT
     - +4,841.9
     - +4,841.9
     - +13.9
     - +13.9
   * - shift FF
     - +4,868.4
     - +4,868.4
     - +10.0
     - +10.0

Every func setup figure rose by exactly 104.0 ps, the change of period. The
hold figures and the shift figures equal run 050's to the last digit that the
report gives. The worst func path at every corner still starts at
``llr_ready``, whose 375 ps input delay does not move with the period::

    setup/func/SS  0.11148 ns (at least 0), llr_ready to u_egress.llr_data[44]$_DFFE_PP_/D
    setup/func/TT  0.20932 ns (at least 0), llr_ready to u_egress.llr_data[38]$_DFFE_PP_/D
    setup/func/FF  0.25856 ns (at least 0), llr_ready to u_egress.llr_data[38]$_DFFE_PP_/D
    hold/func/FF   0.010002 ns (at least 0), g_lane[0].u_lane/square_3[41]$_DFF_P_/QN to g_lane[0].u_lane/weight_3[23]$_SDFF_PN1_/SI

Behind it at SS come lane register paths at +114.5 ps (``g_lane[0].u_lane``
``pair_4[73]`` to ``magnitude_5[12]``). The one-period bounds on the
crossings and reset pins are 937 ps, the most that the locked limits allow,
and the worst of them has +598.7 ps at SS. The ``clk`` port registers lie
within 24.6 ps of their mean arrival at SS, against a limit of 46.85 ps.

The one failing item, ``sdc`` ``target/clk``, compares the period with the
``target_ns`` of 0.833 that the design description states for ``clk``. That
is release 3.1's own target, so the item fails for any period above 833 ps
and says nothing about the grade. The note under it follows from pointing
the modes at the copied SDC files.

Verdict
-------

The block meets 937 ps in this run. Every slack item passes in both modes
at all three corners (worst setup +111.5 ps at func SS, worst hold +10.0 ps
at FF), and every other timing item passes apart from the comparison with
the 833 ps target. The claim in the overview now rests on this run for
timing.

The run is no sign-off at 937 ps. Only the timing group ran, so power and IR
drop at 937 ps, the bench (which runs at 833 ps), the goals and the record
were not checked. Paths through the SRAM macros rest on a typical-only view
with a 10% derate, as at 833 ps. The port budgets are the locked limits'
absolute values, and whether the 1.067 GHz grade's interface keeps the same
budgets is not something that this run can show.

The script was seen to fail on bad input before this run. With a copy of
the func SDC in ``/tmp`` that holds no ``set clk_period`` line (passed in
``GRADE_FUNC_SDC``), it printed ``holds 0 lines 'set clk_period N', not
exactly one`` and exited with 1 before it wrote a configuration. A copy with
the line twice failed the same way (``holds 2 lines``), and so did a build
folder without ``flow/synth.v``.

The reports and logs are in ``/var/cache/raker_ice/h_937/signoff``.
