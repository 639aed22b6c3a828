Run 032: release run, clean-checkout sign-off of commit ec1b0ba
================================================================

Build: a clean clone of commit ``ec1b0ba``, ``make signoff
SIGNOFF_ARGS=--record``, every stage from synthesis to the views, the
sign-off command and the own checks in one command, 8 threads, beside run
031 and the trials of run 030 for its first two hours. It took 3 h 14 min.
This is the run that release 1.2 reports. Its flow differs from run 031's
(``fd8f98a``) only in the trunk passes of ``e2d2c7f`` and ``ec1b0ba``: the
preroute stage routes again, in sessions of their own, the trunk nets that
its first pass left beyond their pins' reach, and the ECO does the same for
any trunk net that it routes again.

Verdict
-------

::

    SIGNOFF PASS raker_ice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: own checks passed: scan_flush xstate rule_counts clock_skew physical_targets floorplan_targets review_routed
    signoff: own checks failed: none
    signoff: not signed off

The sign-off command passes every check that applies, and every own check
passes, rule counts included (0, 0 and 0). The summary's last line is
wrong: ``scripts/signoff.sh`` compared the command's whole verdict line with
``SIGNOFF PASS`` and so never matched it. Commit ``27d95b3`` compares the
prefix; run 033 ran the fixed script with ``--reuse`` on this run's build.
``record`` is not applicable because ``--record`` writes
``runs/signoff.csv`` instead of comparing it; the committed file is this
run's output. The views were rebuilt and checked from this database
(``views: PASS``, rule report PASS).

Run 033 (``scripts/signoff.sh --reuse`` of ``27d95b3`` on this run's build,
no rebuild)::

    SIGNOFF PASS raker_ice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: own checks passed: scan_flush xstate rule_counts clock_skew physical_targets floorplan_targets review_routed
    signoff: own checks failed: none
    signoff: signed off

Without ``--record``, its ``record`` check compared the figures with the
``runs/signoff.csv`` then committed, release 1.1's, and passed (17 of 17
items).

Clock-layer rule by stage
-------------------------

``scripts/rule_counts.tcl`` on each stage's database (nets beyond reach,
shapes, length away from the pins):

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 031 (one trunk pass)
     - This run
   * - Preroute, pass 0
     - 49, 57, 78.5 um
     - 49 nets
   * - Preroute, passes 1 to 4
     - -
     - 23, 11, 3, 0 nets
   * - Preroute stage's database
     - 49, 57, 78.5 um
     - 0, 0, 0 um
   * - Route
     - 49, 57, 78.5 um
     - 0, 0, 0 um
   * - ECO
     - not counted
     - 0, 0, 0 um
   * - Final
     - 49, 57, 78.5 um
     - 0, 0, 0 um

The trunk passes after each ECO pass found no trunk net with a new global
route beyond its pins' reach (``0 of 0 candidate trunk nets``), so they
routed nothing. Padding and reserved tracks stay 0.

Cost of the change
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 031
     - This run
   * - Preroute stage
     - 12 min, one pass
     - 34 min: pass 0 in 10 min, passes 1 to 4 in 7, 7, 6 and 4 min
   * - Route stage
     - 30 min
     - 32 min
   * - ECO stage
     - 62 min
     - 63 min, with four trunk-pass sessions of about a minute each
   * - Trunk wire below M6, final (um)
     - 1,389 at routing
     - 1,304
   * - Wire length, sign-off (um)
     - 419,661
     - 419,700
   * - Setup, func SS (ps)
     - +10.5
     - +10.7
   * - Hold, FF, func and shift (ps)
     - +8.7
     - +8.7

Both runs shared the machine, so their times are longer than a run alone
(run 027: 2 h 19 min).

Figures
-------

Sign-off's figures unless the row names an own script.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.1 (run 027)
     - Release 1.2 (this run)
   * - Setup, func SS, TT, FF (ps)
     - >= 0
     - +10.2, +172.8, +240.0
     - +10.7, +174.3, +244.7
   * - Hold, func and shift, SS, TT, FF (ps)
     - >= 0
     - +21.6, +15.4, +9.0
     - +21.6, +15.1, +8.7
   * - Port registers from the mean, clk, SS, TT, FF (ps)
     - 46.85
     - 32.5, 23.3, 18.5
     - 32.6, 22.9, 18.2
   * - clk skew, SS and FF, ``clock_skew.tcl`` (ps)
     - 80
     - 59.5, 34.8
     - 59.0, 34.6
   * - reg_clk skew, SS and FF, ``clock_skew.tcl`` (ps)
     - 80
     - 41.6, 15.4
     - 41.3, 15.0
   * - ``clock_skew_ns`` of the sign-off command (ps)
     - none
     - 73.3
     - 70.7
   * - Clock-pin slew, TT (ps)
     - 60
     - 58.6
     - 58.4
   * - Signal slew, pins over
     - 0
     - 0
     - 0
   * - Static IR drop, worst rail
     - 3%
     - 1.10%
     - 1.10% (7.7 mV, VSS)
   * - Power, workload at TT (mW)
     - none
     - 82.25
     - 82.22
   * - SLVT share (own)
     - 25%
     - 7.99%
     - 7.75%
   * - Cell area (um2), wire length (um)
     - none
     - 9,144.4, 420,531
     - 9,145.0, 419,700
   * - Logic instances (own), utilization
     - none
     - 65,792, 57.1%
     - 65,798, 57.1%
   * - Mutants, all and control
     - 85%, 70%
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - Clock-layer rule (own), nets and shapes
     - 0
     - 85, 103
     - 0, 0
   * - Padding and reserved tracks (own)
     - 0
     - 0, 0
     - 0, 0
   * - Scan flush (own)
     - 8 chains
     - 8 of 8
     - 8 of 8
   * - DRC deck, LVS, router checker
     - clean
     - 0, pass, 0
     - 0, pass, 0

Excerpts of the worst setup and hold path of each mode and corner, the
clock-skew table by group and the rule-count report are in ``032/``,
written by ``scripts/report_excerpts.py``, with the layout picture.

What this run does not meet
---------------------------

Hold at FF is +8.7 ps in both modes, 0.3 ps under release 1.1's +9.0 ps,
on the same path as in run 031 (``u_cache.we_q[8]`` into the SRAM macro of
plane 2, entry 0). It passes its limit, and the ECO repairs only what lies
under its 3 ps floor, so it left the path as it was. Run 031 gives the same
figure with one trunk pass, so the change of clock routing that the
preroute stage brings moved it, not the later passes. It is listed in the
README.

The leaf buffers are still sized by the tree builder and taken a size up by
the ECO where a clock pin's slew at TT is over 59 ps (14 pins in the first
round of this run, as in run 022). That upsizing routes the gate net again;
here the new routes stayed within their pins' reach, and the trunk passes
after each ECO pass would have routed them again under windows otherwise.
Sizing each leaf buffer for its load when the tree is built was not done.

The trunk passes after the ECO keep the other nets' shapes 0.04 um (M2, M3)
or 0.08 um (M4, M5) clear of the obstructions. Between two signal wires one
free track apart, those clear zones meet, and a trial on run 029's routed
database (run 030's ``mendtest``) routed one of two nets through such a
track, beyond its pins' reach. This run never needed the after-ECO passes,
so that weakness did not show in it.
