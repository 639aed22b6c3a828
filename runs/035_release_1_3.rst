Run 035: release 1.3, clean sign-off of release 1.2 and ECO 1
==============================================================

Build: ``make signoff SIGNOFF_ARGS=--record`` in a clean clone with an empty
build folder, 8 threads, from 20:38 to 00:23 (3 h 45 min). It rebuilt
release 1.2 from synthesis to its views, then ECO 1 from the patch to its
views, and ran the sign-off command and every own check on both. The clone
stood at commit ``d64fdf4`` when the run started and was moved to
``3f6cff5`` while the release 1.2 stages ran, before ``flow/eco1.mk`` began.
Between the two commits no file that the release 1.2 stages read changed
(``git diff --name-only d64fdf4 3f6cff5``: ``Makefile``'s picture target,
``flow/eco1.mk``, ``signoff/raker_ice_eco1.toml``, ``eco/``,
``scripts/report_excerpts.py`` and documents), so the ECO stages, the
sign-off runs and the own checks are those of ``3f6cff5``.

Verdict
-------

::

    signoff: sign-off command, raker_ice: SIGNOFF PASS raker_ice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: sign-off command, raker_ice_eco1: SIGNOFF PASS raker_ice_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff: own checks passed: raker_ice.scan_flush raker_ice.xstate raker_ice.rule_counts raker_ice.clock_skew raker_ice.physical_targets raker_ice.floorplan_targets raker_ice.review_routed raker_ice_eco1.scan_flush raker_ice_eco1.xstate raker_ice_eco1.rule_counts raker_ice_eco1.clock_skew raker_ice_eco1.physical_targets raker_ice_eco1.floorplan_targets raker_ice_eco1.review_routed
    signoff: own checks failed: none
    signoff: signed off

``record`` is not applicable in both, because ``--record`` writes
``runs/signoff.csv`` instead of comparing it; this run added the rows of
``raker_ice_eco1``. ``frozen`` passed (5 of 5 items) and so did all 20 goals
of ``raker_ice_eco1``. Both sets of views were written and checked
(``views: PASS`` twice).

Release 1.2 rebuilt
-------------------

Every figure of the sign-off command's report for ``raker_ice`` equals run
032's (91 figures, the tools' run times aside), so ``make signoff`` still
rebuilds release 1.2 as it was signed off.

ECO 1
-----

The patch stage paired the three renumbered registers, found the 16 new
registers and 37 gates, as in run 034. The ECO marked 82 nets to route. The
first detailed route stopped on ``u_params.active_west[146]/SI``
(DRT-1231); the second, with that pin's net routed again, ended with 0
violations (321, 60, 56, 0 over its passes), and 107,204 of the 107,280 fill
cells went back in their places. The ECO database equals run 034's in every
figure below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or goal
     - Release 1.2 (run 032)
     - ECO 1 (this run)
   * - Setup, func SS, TT, FF (ps)
     - >= 0; SS within 18.7 of release 1.2
     - +10.7, +174.3, +244.7
     - +8.1, +174.4, +245.4
   * - Hold, func and shift, SS, TT, FF (ps)
     - >= 0; FF within 18.7 of release 1.2
     - +21.6, +15.1, +8.7
     - +20.0, +15.1, +8.7
   * - Port registers from the mean, func clk, SS, TT, FF (ps)
     - 46.85
     - 32.6, 22.9, 18.2
     - 32.6, 22.9, 18.2
   * - ``port_skew_ns``, ``clock_skew_ns`` (ps)
     - within 2% of release 1.2
     - 32.93, 70.70
     - 32.92, 70.75
   * - clk skew SS and FF, reg_clk skew SS and FF, ``clock_skew.tcl`` (ps)
     - 80
     - 59.0, 34.6, 41.3, 15.0
     - 59.0, 34.6, 41.3, 15.0
   * - Clock-pin slew, TT (ps)
     - 60
     - 58.4
     - 58.4
   * - IR drop
     - 3%; within 2% of release 1.2
     - 1.10% (7.7 mV)
     - 1.10% (7.7 mV)
   * - Power, workload at TT
     -
     - 82.22 mW
     - 82.25 mW
   * - Cells added, removed, resized, moved
     - 93, 0, 32, 0 at most
     - -
     - 53, 0, 0, 0
   * - Nets rerouted
     - 172 at most
     - -
     - 112
   * - Placed cells, utilization, SLVT share
     - SLVT 25%
     - 65,798, 57.1%, 7.75%
     - 65,851, 57.2%, 7.74%
   * - Wire length
     -
     - 419,700 um
     - 420,586 um
   * - Rule counts: clock layers, padding, reserved tracks
     - 0 each
     - 0, 0, 0
     - 0, 0, 0
   * - Scan chains
     - planned lengths
     - 1,105 x 6, 1,104 x 2
     - 1,107 x 6, 1,106 x 2, 8,854 flops
   * - Bench, coverage, mutants
     - pass; 26 of 30, 14 of 20
     - 16 runs, 100%, 29 of 30 and 18 of 20
     - 16 runs, 100%, 29 of 30 and 18 of 20

The worst setup path at SS runs from ``u_params.quantizer_shift[2]``, the
new flop beside its lane tree's root buffer, into lane 4's LLR register
(``035/setup_func_SS.txt``). The worst hold path at FF is release 1.2's, into
an SRAM write enable. Excerpts of every mode and corner, the clock skew
table, the rule counts and the layout picture are in ``035/``.

Views
-----

The LEF abstract, the pin table and the pin order written from the ECO
database equal release 1.2's byte for byte. The timing models moved by up
to 10.1 ps at SS (latest clock-to-output of ``req_ready``) and 7.6 ps at FF
(hold of ``req_valid``), because new clock sinks joined leaves that also
clock port registers. Each model agrees with its own routed block within
the views' tolerances (``views: PASS``).

Not checked here: the cause of the router's DRT-1231 stop on a net that the
ECO did not change.
