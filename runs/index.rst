Raker-ICE runs
==============

Each row is one run of the flow or of the sign-off command on the full
design. WNS and TNS are at the slow corner in ``func`` mode. A dash means the
stage did not produce the figure. Records of the runs that decided something
are beside this page.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 001
     - 10a5353 with the lookup change of f068e9d in progress
     - Synthesis
     - 70,259
     - -
     - -
     - -
     - -
     - -
     - 17,030 with macros
     - ``001_first_synthesis.rst``
   * - 002
     - f434a5f
     - Floorplan, power grid, scan swap
     - 70,093
     - -
     - -
     - -
     - -
     - -
     - Core 367.20 x 88.56
     - ``002_floorplan.rst``
   * - 003
     - f068e9d
     - Bench, coverage, mutants on RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - ``003_function.rst``
   * - 004
     - 0ae243c
     - Placement
     - 75,178
     - -0.0
     - -0.0
     - -
     - -
     - -
     - 9,676 cells, 55.7%
     - ``004_placement.rst``
   * - 005
     - 0ae243c
     - Own checks on bad inputs
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - ``005_checks_on_bad_input.rst``
   * - 006
     - 6fdbe99
     - Placement, supplies connected
     - 74,981
     - +0.2
     - 0.0
     - -6.2 (before the tree)
     - -
     - -
     - 9,661 cells, 55.6%
     - ``006_placement_connected.rst``
   * - 007
     - 45a086b with the balancing hook in progress
     - Scan stitching, clock tree
     - 82,000 with 6,013 hold buffers
     - -10.7
     - -
     - +10.0 (repaired)
     - -
     - -
     - -
     - ``007_first_clock_tree.rst``
   * - 008
     - 45a086b
     - Global route trials on run 007
     - -
     - -
     - -
     - -
     - 1,190 (M6, M7) to not converging
     - -
     - -
     - ``008_global_route_trials.rst``
   * - 009
     - d2f1e54 with the routing hooks in progress
     - Clock tree with balancing, global route
     - -
     - +0.06 (placement parasitics)
     - 0.0
     - +10.0 (repaired, 6,040 buffers)
     - 0
     - -
     - 18,499 with macros, 57%
     - ``009_trunk_routing.rst``
   * - 010
     - f62742d
     - Global route, detailed route, fill
     - 79,276 and 116,239 fillers
     - +59.2 (flow extraction)
     - 0.0
     - -64.0 (1,064 endpoints)
     - 0
     - 0 (router's count)
     - 59.0% with macros
     - ``010_first_detailed_route.rst``
   * - 011
     - cd9f329
     - ECO, final, GDS, whole sign-off run
     - 79,835
     - -281.7 (sign-off, SS)
     - -100.0 (1,348 endpoints)
     - -126.8 (FF)
     - 0
     - 35,313 router checker, 25,540 deck
     - 10,692 cells, 59.2%
     - ``011_routed_signoff.rst``
   * - 012
     - cd9f329
     - make signoff from a clean checkout
     - 79,835
     - -281.7 (sign-off, SS)
     - -100.0 (1,348 endpoints)
     - -126.8 (FF)
     - 0
     - 35,313 router checker, 25,540 deck
     - 10,692 cells, 59.2%
     - ``012_clean_make_signoff.rst``
   * - 013
     - c40e9c9 databases, flow fixes of cbe57aa
     - Routing, DRC and LVS checks of route and ECO databases
     - 79,835
     - -141.7 (route stage with SPEF)
     - -
     - -79.7
     - 0
     - 0 router checker, 0 V1/M2/M3 classes
     - -
     - ``013_eco_routing_drc.rst``
   * - 014
     - 45a8223
     - Six-lane synthesis and placement
     - 59,287 synthesized, 65,527 placed
     - -1.3 (placement)
     - -0.006
     - -
     - -
     - -
     - 8,495 cells, 54.6%
     - ``014_six_lanes.rst``
   * - 015
     - 44a95e8 (scan stage before da1097b)
     - Six lanes to GDS, whole sign-off run
     - 65,736
     - -47.2 (sign-off, SS)
     - -3.83 (270 endpoints)
     - +7.0 func FF; -80.5 shift SS
     - 0
     - 0 router checker, 6 deck
     - 9,266 cells, 57.1%
     - ``015_six_lane_routed.rst``
   * - 016
     - 44a95e8, clean checkout
     - ``make signoff`` end to end, views
     - 65,573
     - -43.2 (sign-off, SS)
     - -3.19 (294 endpoints)
     - +7.6 func FF; -62.6 shift TT
     - 0
     - 0 router checker, 6 deck
     - 57.1%
     - ``016_release_candidate.rst``
   * - 017
     - 92834a7, clean checkout
     - ``make signoff`` end to end, views
     - 65,596
     - +9.9 (sign-off, SS)
     - 0
     - +2.5 func FF; -59.1 shift SS
     - 0
     - 0 router checker, 0 deck
     - 57.1%
     - ``017_clean_signoff.rst``
   * - 018
     - 406d73f, clean checkout (release 1.0)
     - ``make signoff`` end to end, views
     - 65,653
     - +9.9 (sign-off, SS)
     - 0
     - +7.6 func FF; -0.3 shift FF
     - 0
     - 0 router checker, 0 deck
     - 57.1%
     - ``018_release.rst``
   * - 019
     - a634ba0, run 018's databases
     - Clock-layer shapes classified
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - ``019_clock_layer_classes.rst``
   * - 020
     - a634ba0 and later ECO fixes, run 018's build
     - ECO trials, cut off by a machine stop
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - ``020_eco_balance_trials.rst``
   * - 021
     - b9b37a3, clean checkout
     - ECO func pass, stopped in the slew repair
     - -
     - -
     - -
     - -
     - 0
     - 0 router checker
     - -
     - ``021_leaf_buffers_beside_gates.rst``
   * - 022
     - 9316481, clean checkout; ECO run again with 3a29cd3 and d33a812
     - ``make signoff`` stages, views, sign-off
     - 65,780
     - +9.6 (sign-off, SS)
     - 0
     - +9.0 func and shift FF
     - 0
     - 0 router checker, 0 deck
     - 57.1%
     - ``022_alternate_rail_stacks.rst``
   * - 023
     - 9316481 RTL, probe bench of 755da54
     - RTL probe simulation
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - ``023_mutant_probes.rst``
   * - 024
     - d33a812, clean checkout; ECO run again with e0de8b2
     - Detailed route; ECO func pass stopped twice in the slew repair
     - -
     - -
     - -
     - -
     - 0
     - 0 router checker
     - -
     - ``024_pinned_leaf_buffers.rst``
   * - 025
     - run 022's database, one func pass of 52d939c outside the make recipe
     - Final database, sign-off
     - 65,780
     - +10.2 (sign-off, SS)
     - 0
     - +9.0 func and shift FF
     - 0
     - 0 router checker, 0 deck
     - 57.1%
     - ``025_clock_slew_round.rst``
   * - 026
     - c5bc41f, ECO stage on run 022's routed database
     - ECO (one-corner figures only)
     - -
     - +10.2 (ECO session, SS)
     - 0
     - +9.0 func and shift FF
     - -
     - -
     - -
     - ``026_head_eco.rst``
   * - 027
     - 81f27a0, clean checkout, ``make signoff SIGNOFF_ARGS=--record`` (release 1.1)
     - Sign-off: SIGNOFF PASS, 28 passed; own rule counts fail (85 nets)
     - 65,792
     - +10.2 (sign-off, SS)
     - 0
     - +9.0 func and shift FF
     - 0
     - 0 router checker, 0 deck
     - 57.1%
     - ``027_release_1_1.rst``
   * - 028
     - run 025's final database; ECO timing sessions only
     - Timing sessions
     - -
     - +10.2 (ECO session, SS)
     - 0
     - +9.0 func FF
     - -
     - -
     - -
     - ``028_eco_output_hold.rst``
   * - 029
     - 731074a, preroute and route stages in a copy of run 027's build (trials on 19276c2 before it)
     - Detailed route; clock-layer rule 49 nets
     - -
     - -
     - -
     - -
     - 0
     - 0 router
     - -
     - ``029_clock_preroute.rst``
   * - 030
     - run 029's databases; class script and trunk passes of e2d2c7f and ec1b0ba, one session each
     - Trunk passes; 49 stray nets to 5 in three passes (trials)
     - -
     - -
     - -
     - -
     - -
     - 0 router
     - -
     - ``030_trunk_classes_and_passes.rst``
   * - 031
     - fd8f98a, clean checkout, ``make signoff SIGNOFF_ARGS=--record``
     - Sign-off: SIGNOFF PASS, 28 passed; own rule counts fail (49 nets)
     - 65,787
     - +10.5 (sign-off, SS)
     - 0
     - +8.7 func and shift FF
     - 0
     - 0 router checker, 0 deck
     - 57.1%
     - ``031_head_fd8f98a_signoff.rst``
   * - 032
     - ec1b0ba, clean checkout, ``make signoff SIGNOFF_ARGS=--record`` (release 1.2)
     - Sign-off: SIGNOFF PASS, 28 passed; every own check passes (rule counts 0, 0, 0)
     - 65,798
     - +10.7 (sign-off, SS)
     - 0
     - +8.7 func and shift FF
     - 0
     - 0 router checker, 0 deck
     - 57.1%
     - ``032_release_1_2.rst``
   * - 033
     - run 032's build, ``scripts/signoff.sh --reuse`` of 27d95b3
     - Sign-off: SIGNOFF PASS, 29 passed (record compared with release 1.1's file); own checks as run 032
     - 65,798
     - +10.7 (sign-off, SS)
     - 0
     - +8.7 func and shift FF
     - 0
     - 0 router checker, 0 deck
     - 57.1%
     - ``032_release_1_2.rst``
   * - 034
     - run 032's database with ECO 1 of d64fdf4 and 0e7e4a6, by hand, then ``scripts/signoff.sh --reuse``
     - Sign-off of both levels: raker_ice SIGNOFF PASS, 29 passed; raker_ice_eco1 SIGNOFF FAIL on ``record`` alone (no row for it without ``--record``), 29 passed, ``frozen`` and 20 goals pass; every own check passes on both
     - 65,851
     - +8.1 (sign-off, SS)
     - 0
     - +8.7 func and shift FF
     - 0
     - 0 router checker, 0 deck
     - 57.2%
     - ``034_eco1_development.rst``
   * - 035
     - clean clone, ``make signoff SIGNOFF_ARGS=--record``; release 1.2 stages at d64fdf4, ECO 1 and sign-off at 3f6cff5 (no release input differs)
     - Release 1.3: raker_ice SIGNOFF PASS, 28 passed (every figure equal to run 032's); raker_ice_eco1 SIGNOFF PASS, 29 passed, ``frozen`` and 20 goals pass; every own check passes on both; views of both pass
     - 65,851
     - +8.1 (sign-off, SS)
     - 0
     - +8.7 func and shift FF
     - 0
     - 0 router checker, 0 deck
     - 57.2%
     - ``035_release_1_3.rst``
   * - 036
     - no new run: run 035's sign-off power report read again
     - Power breakdown of release 1.3 by group and the twelve macro rows
     - 65,851
     - -
     - -
     - -
     - -
     - -
     - -
     - ``036_power_breakdown.rst``
   * - 037
     - 06df884 RTL with the probe bench of 6488b21; no layout
     - Function checks on the gated-macro RTL: bench 16 of 16, coverage 100% and 100%, mutants 29 of 30 and 18 of 20; macro clock check passes and fails with the enable tied; late plane strobe fails both benches
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - ``037_macro_gate_tests.rst``
   * - 038
     - copies of release candidate A's databases (6488b21), scratch build folder
     - Three power recovery trials, none taken: placement repair kept virtual (-116 ps after the tree, stopped), ``recover_power`` (comb. -1.3%, setup TNS x7), leaf buffers sized for load (clock -0.30 mW, +170 hold buffers)
     - -
     - -3.2 (tree stage, trial 3)
     - -
     - +9.34 (tree stage, trial 3)
     - -
     - -
     - -
     - ``038_power_recovery_trials.rst``
   * - 039
     - clean clone of 6488b21, ``make signoff SIGNOFF_ARGS=--record``
     - Release 2.0: SIGNOFF PASS, 28 passed, ``power_mw`` 48.16 against at most 58.0; every own check passes, the abstract check against release 1.3 among them; views pass
     - 65,592
     - +10.1 (sign-off, SS)
     - 0
     - +7.2 func and shift FF
     - 0
     - 0 router checker, 0 deck
     - 57.1%
     - ``039_release_2_0.rst``
   * - 040
     - 74e87a7 RTL, probe and four-state benches of b69290d; no layout
     - Late lock probe: no slice admitted under a ``LOCK`` bit set after its shadow load, passes on the RTL and fails with ``!next_locked`` replaced by 1; probe and four-state benches pass at 833 ps
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - ``040_lock_after_load.rst``
   * - 041
     - 74e87a7 with ``clk`` at 833 ps
     - Placement; tree stopped in its hold repair (setup after repair -40.3 ps, 36 endpoints)
     - 69,181
     - -25.9
     - -4.04
     - -
     - -
     - -
     - 55.7%
     - ``041_trial_833.rst``
   * - 042
     - 0a7ef76 and its working changes, trials b to i
     - Placement (b, d to i); tree (c, h)
     - 66,166 (c)
     - -0.5 (c, placement); -25.2 (c, tree); -16.2 (h, tree)
     - -0.002 (c, placement)
     - -
     - -
     - -
     - 54.8% (c)
     - ``042_retimed_trials.rst``
   * - 043
     - 995a4a2 (flow inputs of 2fd3f24)
     - Final, views; sign-off killed after 13 checks (out of memory beside run 044), all 13 passed
     - 69,479
     - -
     - -
     - -
     - 0
     - 0
     - 58.2%
     - ``044_release_3_0_candidate.rst``
   * - 044
     - 2fd3f24, clean make signoff
     - Sign-off: FAIL on electrical (one slew pin, 416 ps against 320), 27 checks and every own check pass
     - 69,479
     - +4.3
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 58.2%
     - ``044_release_3_0_candidate.rst``
   * - 045
     - 707af16 ECO stage on run 044's routed database
     - Sign-off with ``--reuse``: SIGNOFF PASS, 28 checks and every own check pass
     - 69,479
     - +4.3
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 58.2%
     - ``045_slew_eco_signoff.rst``
   * - 046
     - a70e5ef, clean make signoff, release 3.0
     - Sign-off: SIGNOFF PASS, 28 checks and every own check pass; final database equal to run 045's
     - 69,479
     - +4.3
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 58.2%
     - ``046_release_3_0.rst``
   * - 047
     - Working tree before 979e957, spare grid of 40 clusters
     - Global route; spares legalized within 1.62 um, every spare target met on the stitched database
     - 68,999 and 600 spares
     - -42.3
     - -9.21
     - +10.0 (tree, estimate)
     - 0
     - -
     - 58.3%
     - ``047_spare_trial.rst``
   * - 048
     - 2f527dc, clean make signoff, release 3.1
     - Sign-off: SIGNOFF FAIL on one setup path (llr_ready to llr_data[40]); rule counts fail on one trunk net; every spare target met
     - 69,540 and 630 spares
     - -22.4
     - -0.02
     - +10.0 (FF)
     - 0
     - 0
     - 58.5%
     - ``048_release_3_1_first_build.rst``
   * - 049
     - f248f0c ECO and final stages on run 048's routed database
     - Sign-off with ``--reuse``: SIGNOFF PASS, 29 checks and every own check pass
     - 69,540 and 630 spares
     - +7.5
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 58.5%
     - ``049_eco_detour_reuse.rst``
   * - 050
     - f248f0c, clean make signoff, release 3.1
     - Sign-off: SIGNOFF PASS, 28 checks and every own check pass; ECO and final databases equal to run 049's
     - 69,540 and 630 spares
     - +7.5
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 58.5%
     - ``050_release_3_1.rst``
   * - 051
     - f248f0c, run 050's final database timed at 937 ps
     - Timing group only: every setup and hold item passes in both modes at SS, TT and FF; ``target/clk`` fails against the 833 ps target
     - 69,540 and 630 spares
     - +111.5
     - 0
     - +10.0 (FF)
     - -
     - -
     - 58.5%
     - ``051_grade_937.rst``
   * - 052
     - Working tree before 4e2741d, ECO 2 with the first spare table on run 050's final database
     - ECO 2 routed (43 nets, no violation in the scratch router); read hold paths at -5.5 ps at SS with the final stage's SPEF; not signed off
     - 69,540 and 630 spares, 18 used
     - -5.5
     - -
     - -
     - 0
     - -
     - 58.5%
     - ``052_eco2_first_table.rst``
   * - 053
     - 4e2741d, ECO 2 stages on run 050's final database
     - Sign-off of the ECO level: SIGNOFF FAIL on ``record`` alone (no row before a ``--record`` run), bench, coverage, mutants and gate simulation open on the locked bench's ``STATUS`` check (E2-6); every own check passes
     - 69,540 and 630 spares, 9 used
     - +7.9
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 58.5%
     - ``053_eco2_judged.rst``
   * - 054
     - 4e2741d, clean make signoff, release 3.1 and ECO 2
     - Sign-off: SIGNOFF PASS raker_ice (28 checks, final database equal to run 050's); SIGNOFF OPEN raker_ice_eco2 (25 checks pass, bench, coverage, mutants and gate simulation open on the locked bench's ``STATUS`` check); all 19 own checks pass; ECO database equal to run 053's
     - 69,540 and 630 spares, 9 used
     - +7.9
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 58.5%
     - ``054_release_3_2.rst``
   * - 055
     - 15c402a, flow of release 3.3's RTL
     - Placement and scan stitch, then stopped for run 056
     - 61,532 synthesized; 70,532 placed
     - +25.8
     - 0
     - -
     - -
     - -
     - 56.3%
     - ``055_release_3_3_first_flow.rst``
   * - 056
     - ac7c8d6, clean make signoff, release 3.3
     - Sign-off: SIGNOFF PASS raker_ice (28 checks); all 10 own checks pass, the invalidation and lock cases among them
     - 61,520 synthesized; 69,825 logic instances and 630 spares
     - +8.0
     - 0
     - +0.4 (shift FF)
     - 0
     - 0
     - 58.6%
     - ``056_release_3_3.rst``

   * - 057
     - a1ada8d, clean make signoff, release 3.4
     - ECO, three rounds; stopped in the final stage with setup failing
     - 60,569 synthesized; 70,369 placed
     - -24.1
     - -
     - +9.1 (func FF)
     - 0
     - -
     - 56.1% placed
     - ``057_release_3_4_first_clean_run.rst``
   * - 058
     - 2efc289, ECO stage on run 057's routed database
     - ECO, one round
     - 70,369 placed, 269 cells changed in the func pass
     - +4.7
     - 0
     - +8.5 (shift FF)
     - 0
     - -
     - -
     - ``058_eco_excursions.rst``
   * - 059
     - 2efc289, clean make signoff, release 3.4
     - Sign-off: SIGNOFF FAIL raker_ice, electrical (13 pins over the slew limit at SS); all 11 own checks pass
     - 60,557 synthesized; 70,279 placed
     - +4.7
     - 0
     - +8.5 (shift FF)
     - 0
     - 0
     - 58.5%
     - ``059_release_3_4_slew.rst``
   * - 060
     - d582491, clean make signoff, release 3.4
     - Sign-off: SIGNOFF PASS raker_ice (28 checks); all 11 own checks pass, the invalidation and lock cases on the RTL, on release 3.2 and on release 3.3 among them
     - 60,557 synthesized; 69,686 logic instances and 630 spares
     - +3.4
     - 0
     - +8.9 (shift FF)
     - 0
     - 0
     - 58.5%
     - ``060_release_3_4.rst``
