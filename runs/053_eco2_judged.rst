Run 053: ECO 2 judged on release 3.1's routed database
======================================================

ECO 2 was applied by ``make -f flow/eco2.mk eco2-final`` to a copy of run
050's build folder, in a clone of the working tree of commit ``4e2741d``
(the release stages reported up to date, so the start database is run 050's
final database byte for byte). The sign-off command then ran on the ECO
level alone, ``signoff run signoff/raker_ice_eco2.toml -j 6``, followed by
every own check of that level, run one by one with the arguments of
``scripts/signoff.sh``.

The command's last line::

    SIGNOFF FAIL raker_ice_eco2 (not signed off): 25 passed; failed: record; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults

``record`` fails only because ``runs/signoff.csv`` has no row for the new
level yet, which a ``--record`` run writes. The four open checks are the
locked bench's run ``core_reset+gear_resets+shift_reset`` and the checks that
need it (review row E2-6)::

    OPEN  bench        15 of 16 items passed
            fail run/test=core_reset+gear_resets+shift_reset,period_ns=0.833: BENCH FAIL at 6588.041 ns:
            STATUS 00002801 with a full queue: expected -1 entries holding tags, 0 marked, 8 requests held, streaming 0

Frozen, goals, equivalence, the RTL comparison, routing, DRC, LVS, slack and
every other check pass::

    PASS  frozen       16 of 16 items passed
            note: clock_tree: frozen.except allows 1 changes
    PASS  equiv        6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        10 of 10 items passed

Own checks, each on the ECO level's final database with
``eco/eco2_used_spares.txt``: scan flush (chain 6 at 1,109 flops, inverting),
four-state reset simulation, rule counts, clock skew, physical targets,
floorplan targets, the routed review, the abstract against release 1.3, the
eleven ``STORE_FULL`` tests on the patch, the same tests failing on release
3.1 but for the workload test, and the mask comparison. Every one passes.

Route
-----

The route stage took three attempts (``route_attempts.txt``). The first
routed the 25 nets with no violation in the scratch database, but the
router's checker on the spliced database found nine corner-spacing markers
between new wires and held ones on M2 and M3. These are the markers that the
sign-off routing and DRC checks had found on the stage's first version
(before the check was added). The second attempt, with an obstruction on
each marker, left one, and the third none. The checker also reports 50
markers between held nets alone in the same area, and release 3.1's final
database gives the same 50.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1 (run 050)
     - Release 3.2 (run 053)
   * - Setup func SS / TT / FF (ps)
     - +7.5 / +105.3 / +154.6
     - +7.9 / +105.1 / +154.9
   * - Hold func SS / TT / FF (ps)
     - +15.1 / +14.5 / +10.0
     - +15.3 / +14.1 / +10.0
   * - Hold shift SS / TT / FF (ps)
     - +13.8 / +13.9 / +10.0
     - +15.6 / +14.6 / +10.0
   * - ``clock_skew_ns``, ``port_skew_ns`` (ps)
     - 51.0, 32.7
     - 50.9, 32.6
   * - Power, workload at TT (mW)
     - 51.42
     - 51.43
   * - SLVT share
     - 11.93%
     - 11.93%
   * - Wire length (um)
     - 406,689
     - 407,023
   * - IR drop, worst rail
     - 1.20%
     - 1.20%

The block's worst paths are port paths in both releases (``llr_ready`` for
setup, ``sense_data[4]`` for hold at SS and TT), and they moved by up to
1.8 ps. The cause was not traced; the fix changes no net on those paths.

The new paths and the loads added to release 3.1's nets are in
``paths.txt``, at SS, TT and FF in both modes with the command's extracted
parasitics. At SS in ``func`` mode the flag's ``D`` has +93.8 ps of setup
and read hold bit 13 +61.4 ps (+76.1 ps in release 3.1). The worst hold at FF
among the nine sinks of ``clock_leaf_clk_17_net`` is +22.1 ps, and the two
scan links around the flag have +36.9 ps (into its ``SI``) and +40.7 ps (into
``dropped_q[13]``'s ``SI``) in ``shift`` mode. The other rows each have over
60 ps of setup and 36 ps of hold at every corner.

Only M1 to M5 and V1 to V4 differ between the two GDS files (``masks.txt``).
Rule counts are 0, 0 and 0 on the connected, routed and final databases of
the ECO (``rule_counts_stages.txt``).

Not run here: the release level's own sign-off (run 050 is its record), and
the ECO level's views were written and checked (``make -f flow/eco2.mk
eco2-views``) but not compared with release 3.1's timing models.
