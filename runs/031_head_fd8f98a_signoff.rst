Run 031: clean-checkout sign-off of commit fd8f98a (one preroute pass)
=======================================================================

Build: a clean clone of commit ``fd8f98a``, ``make signoff
SIGNOFF_ARGS=--record``, 8 threads, beside run 032 and the trials of run
030 for most of its time. It took 2 h 51 min. Its flow is release 1.1's
with the preroute stage of ``731074a``: one trunk pass with M2 to M5 open
only in 0.33 um pin windows, before the signals route. It was run as the
fallback release candidate while the passes of run 030 were put into the
flow.

Verdict
-------

::

    SIGNOFF PASS raker_ice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: own checks passed: scan_flush xstate clock_skew physical_targets floorplan_targets review_routed
    signoff: own checks failed: rule_counts
    signoff: not signed off

Clock-layer rule by stage (``scripts/rule_counts.tcl``): 49 nets and 57
shapes (78.53 um) after the preroute stage and after routing, the same as
run 029, and 49 nets on the final database. The ECO routed two clock nets
again in its func pass and two in its first repeat pass, as in run 027, and
added no trunk shape.

Figures
-------

Sign-off's figures unless the row names an own script.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.1 (run 027)
     - This run
   * - Setup, func SS, TT, FF (ps)
     - >= 0
     - +10.2, +172.8, +240.0
     - +10.5, +175.7, +244.8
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
     - 59.7, 34.4
   * - reg_clk skew, SS and FF, ``clock_skew.tcl`` (ps)
     - 80
     - 41.6, 15.4
     - 41.3, 15.0
   * - ``clock_skew_ns`` of the sign-off command (ps)
     - none
     - 73.3
     - 70.9
   * - Clock-pin slew, TT (ps)
     - 60
     - 58.6
     - 58.4
   * - Static IR drop, worst rail
     - 3%
     - 1.10%
     - 1.10% (7.7 mV)
   * - Power, workload at TT (mW)
     - none
     - 82.25
     - 82.22
   * - SLVT share (own)
     - 25%
     - 7.99%
     - 7.73%
   * - Cell area (um2), wire length (um)
     - none
     - 9,144.4, 420,531
     - 9,143.9, 419,661
   * - Clock-layer rule (own), nets and shapes
     - 0
     - 85, 103
     - 49, 57
   * - Padding and reserved tracks (own)
     - 0
     - 0, 0
     - 0, 0
   * - DRC deck, LVS, router checker
     - clean
     - 0, pass, 0
     - 0, pass, 0

Hold at FF is 0.3 ps under release 1.1's +9.0 ps in both modes, on the
same path in both (``u_cache.we_q[8]`` into the SRAM macro of plane 2,
entry 0); it passes its limit. Excerpts of the
worst setup and hold path of each mode and corner, the skew table and the
rule counts are in ``031/``, written by ``scripts/report_excerpts.py``. The
``runs/signoff.csv`` that this run wrote was not committed; the committed
file is the release run's.
