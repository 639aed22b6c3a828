Run 016: clean-checkout sign-off of commit 44a95e8
===================================================

Build: a clean clone of commit ``44a95e8``, ``make signoff
SIGNOFF_ARGS=--record``, every stage from synthesis to the views in one
command (about 2 hours 10 minutes on 8 threads). The clone stood outside the
repository's usual place, so the command's ``lock`` check had no locked copy
to compare and reported it as not applicable; in the working repository it
passes.

Verdict
-------

``SIGNOFF FAIL``, 21 checks passed. Besides the misses below, ``routing``,
``lvs`` and ``record`` failed only on stale rows of ``signoff/pending``
(the clone carried the run-011 rows, which the command answers with "nothing
fails under the pending row: remove the row"). Figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 016
   * - Setup, func SS
     - -43.2 ps on 294 endpoints, TNS -3.19 ns (TT +134.7 ps, FF +203.6 ps)
   * - Worst setup path
     - ``g_lane[3].u_lane.offset_1[1]`` to ``distance_2[22]``: launch clock
       448.8 ps through the stage-1 gate copy, capture 363.2 ps after the
       period through the stage-2 gate; the select net of ``offset_1[1]``
       (53 loads over 90.7 um of half-perimeter) takes 143 ps of wire
   * - Hold, func SS, TT, FF
     - +12.9, +13.8, +7.6 ps
   * - Hold, shift SS, TT, FF
     - -58.2, -62.6, -61.5 ps, worst ``reg_rst_n`` to
       ``u_reg_reset.u_stage1/D``; at FF 69 endpoints: ``read_hold_q`` to
       ``reg_rdata`` (32), ``reg_wdata`` (24), ``scan_in`` (8), ``reg_rst_n``
       (3), ``reg_addr`` and ``ack_q`` (1 each)
   * - Output hold, shift
     - +85.3 ps
   * - Port registers from the mean (bar 46.85 ps)
     - SS 48.1 ps (4 of 376 over, earliest ``u_egress.llr_data[89]``), FF
       24.5 ps
   * - clk skew, SS and FF (``clock_skew.tcl``)
     - 75.7, 38.9 ps; ``reg_clk`` 46.8, 16.7 ps
   * - Clock-pin slew at TT (limit 60 ps)
     - 44.3 ps
   * - Signal slew over 320 ps
     - 21 pins at FF, worst 328.8 ps, all loads of the ``offset_1[1]``
       select net in lane 3; none at SS or TT
   * - Port buffers, routing, LVS
     - pass
   * - DRC deck
     - 6 markers: M8.L.1 4, M8.S.1 2
   * - IR drop VDD, VSS; power at TT
     - 1.37%, 1.16%; 82.04 mW
   * - Clock-layer rule
     - 153 trunk nets with 261.8 um below M6 away from their pins
   * - ECO
     - 225 hold cells, 450 nets routed again, no clock net

Own checks: scan flush, four-state reset simulation, clock skew, SLVT share
(2.98%) and utilization (57.1%), floorplan and scan targets and the routed
review passed; the rule counts failed on the clock-layer rule. The views were
written and checked: the timing models match the block's own port timing
within the stated tolerance at both corners.

Diagnosis
---------

- Setup: the 294 endpoints are the lanes' second stage. The capture gate's
  branch arrives about 85 ps before the launch gate's copy, and the select
  net of the cell offset is long and resistive. Nothing in the flow repaired
  setup after routing, since the resizer's setup moves crash on this routed
  database (run 013).
- Shift hold: the ECO repaired hold in ``func`` only. In ``shift`` one tester
  clock drives both trees, so the register port's inputs, ``reg_rst_n`` and
  the ``read_hold_q`` to ``reg_rdata`` transfers become same-clock paths with
  a hold check that ``func`` never has.
- Slew: one net, the ``offset_1[1]`` select of lane 3; its far loads at
  x = 159 to 161 um see 328.8 ps at FF.
- DRC: three via stacks from the SRAM supply pins, at (165.14, 77.33),
  (197.52, 66.58) and (197.52, 71.95) um. Their landing was chosen on a free
  M6 track inside the SRAM pin without regard to the VSS M8 strap beside it:
  one VIA78 enclosure overhangs the strap's edge by 15 nm (M8.L.1), and two
  M8 patches stand 16 nm from it (M8.S.1).

Fixes that followed
-------------------

- ``flow/eco.tcl`` runs one pass per mode. The ``func`` pass swaps the cells
  of failing setup paths to their SLVT flavor, which keeps every footprint
  and wire, and buffers the far loads of nets over the slew limit; both
  passes repair hold, the ``shift`` pass with the shift constraints.
- ``flow/pdn.tcl`` chooses each landing so that VIA78's M8 enclosure lies
  wholly inside an own strap or its M8 patch clears every own strap by the
  spacing.
- The flow's stamps hash each input's name below the repository, not its
  absolute path, so that a build folder keeps its stamps in another checkout.
