Run 027: release run, clean-checkout sign-off of commit 81f27a0
================================================================

Build: a clean clone of commit ``81f27a0``, ``make signoff
SIGNOFF_ARGS=--record``, every stage from synthesis to the views, the
sign-off command and the own checks in one command, 8 threads. It took
2 h 19 min. This is the run that release 1.1 reports.

Verdict
-------

::

    SIGNOFF PASS raker_ice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: own checks passed: scan_flush xstate clock_skew physical_targets floorplan_targets review_routed
    signoff: own checks failed: rule_counts
    signoff: not signed off

The sign-off command passes every check that applies. ``record`` is not
applicable because ``--record`` writes ``runs/signoff.csv`` instead of
comparing it; the file committed with this record is that run's output. The
block is still not signed off, because the own clock-layer rule count
fails (85 trunk nets). That item stays listed in ``signoff/pending`` with
its attempts.

The flow of ``81f27a0`` differs from run 022's checkout (``9316481``) only
in its ECO files, and every stage up to routing gave run 022's databases
again (pinned thread count). The ECO took both modes round twice and ended
with nothing to repair, as in run 026, so the final database carries run
025's figures. Run 025 was run 022's database with one ECO pass run outside
the make recipe; this run reaches the same figures from a clean checkout
with ``make`` alone.

ECO, last one-corner sessions::

    eco_timing: func SS setup 10.2 hold 21.6 output_hold 134.9 below_floor 0 slew_over 0 ...
    eco_timing: func FF setup 240.0 hold 9.0 output_hold 61.5 below_floor 0 slew_over 0 ...
    eco_timing: shift FF setup 4846.3 hold 9.0 output_hold 47.8 below_floor 0 slew_over 0 ...
    eco_timing: modes to repair again: none

Figures
-------

Sign-off's figures unless the row names an own script.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.0 (run 018)
     - Release 1.1 (this run)
   * - Setup, func SS, TT, FF (ps)
     - >= 0
     - +9.9, +144.7, +212.9
     - +10.2, +172.8, +240.0
   * - Hold, func SS, TT, FF (ps)
     - >= 0
     - +11.3, +10.8, +7.6
     - +21.6, +15.4, +9.0
   * - Hold, shift SS, TT, FF (ps)
     - >= 0
     - +10.5, +11.5, -0.3
     - +21.6, +15.4, +9.0
   * - Port registers from the mean, clk, SS, TT, FF (ps)
     - 46.85
     - 49.1 at SS
     - 32.5, 23.3, 18.5
   * - clk skew, SS and FF, ``clock_skew.tcl`` (ps)
     - 80
     - 78.8, 40.6
     - 59.5, 34.8
   * - reg_clk skew, SS and FF, ``clock_skew.tcl`` (ps)
     - 80
     - 46.9, 16.9
     - 41.6, 15.4
   * - ``clock_skew_ns`` of the sign-off command (ps)
     - none
     - 92.4
     - 73.3
   * - Clock-pin slew, TT (ps)
     - 60
     - 44.9
     - 58.6
   * - Signal slew, pins over
     - 0
     - 0
     - 0
   * - Static IR drop, worst rail
     - 3%
     - 1.37%
     - 1.10% (7.7 mV, VSS)
   * - Power, workload at TT (mW)
     - none
     - 82.25
     - 82.25
   * - Cell area (um2), wire length (um)
     - none
     - 9,130.0, 423,146
     - 9,144.4, 420,531
   * - Mutants, all and control
     - 85%, 70%
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - Clock-layer rule (own), nets and shapes
     - 0
     - 138, 599
     - 85, 103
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

The views were rebuilt and checked from this database (``views: PASS``;
each timing model within 2 ps of the block at its ports). Excerpts of the
worst setup and hold path of each mode and corner, the clock-skew table by
group and the rule-count report are beside this record in ``027/``, written
by ``scripts/report_excerpts.py``, with the layout picture.

What this run does not show
---------------------------

The ECO's printed func output hold (``output_hold`` above) is not the
design's worst. The session takes the last path group's worst path, which
in func mode is ``reg_clk``'s. Sign-off's worst func output hold is 48.3 ps
at FF on ``llr_data[84]``, against the 61.5 ps printed. The repeat decision
counts every path group, so no repair was missed. See run 028.

Mutant survivors 16, 92 and 100 are still survivors in the sign-off
command's own count, which runs only its port-level bench; the probe bench
of run 023 catches each.
