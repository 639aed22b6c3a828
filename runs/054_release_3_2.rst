Run 054: release 3.1 and ECO 2 from a clean checkout
====================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit
``4e2741d`` with an empty build folder, 8 threads, from 00:47 to 04:18. It
built release 3.1 to GDS and wrote its views, applied ECO 2 and wrote the ECO
level's views, and signed off both levels with every own check of each. The
tool's own lines (``signoff_lines.txt``)::

    SIGNOFF PASS raker_ice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN raker_ice_eco2 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults, record
    signoff: own checks failed: none
    signoff: not signed off

Release 3.1 is signed off again, and its final database is byte for byte run
050's. The ECO level is open on the four items of ``signoff/pending``: the
locked bench's run ``core_reset+gear_resets+shift_reset`` fails its
``STATUS`` check on the required ``STORE_FULL`` bit, and the coverage, mutant
and gate-level checks need that run (review row E2-6). Every other check of
the command and all 19 own checks pass (8 on release 3.1, 11 on the ECO
level). ``runs/signoff.csv`` gained the ``raker_ice_eco2`` rows.

The ECO stages repeated run 053: the route stage took three attempts (9, 1
and 0 markers on changed nets, ``route_attempts.txt``), and the ECO level's
final database is byte for byte run 053's. So every figure of run 053's
record holds for this run, and the excerpts here were made again from this
run's build.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Excerpt
   * - Spare table as built
     - 9 used spares, 32 pins, 9 new nets, 25 nets routed
     - ``spares.txt``
   * - Frozen and goals
     - 16 of 16 and 10 of 10; cells added, removed, resized and moved 0;
       ``nets_rerouted`` 25 of at most 25
     - ``frozen.txt``
   * - Setup func SS / TT / FF, release 3.1 against 3.2
     - +7.5 / +105.3 / +154.6 against +7.9 / +105.1 / +154.9 ps
     - ``figures.txt``, ``slack.txt``
   * - Hold func and shift at FF
     - +10.0 ps in both releases
     - ``slack.txt``
   * - New paths, added loads, leaf 17 sinks, scan links
     - Flag ``D`` +93.8 ps setup at SS; read hold bit 13 +61.4 ps; scan
       links +36.9 and +40.7 ps hold at FF; worst leaf sink hold +22.1 ps
     - ``paths.txt``
   * - ``clock_skew_ns``, power, SLVT, wire
     - 50.9 ps (51.0), 51.43 mW (51.42), 11.93% (11.93%), 407,023 um
       (406,689)
     - ``figures.txt``
   * - Changed masks
     - M1 to M5 and V1 to V4 only
     - ``masks.txt``
   * - Rule counts, connected, routed and final ECO databases
     - 0, 0, 0 at each
     - ``rule_counts_stages.txt``
   * - Views of the ECO level
     - Written and checked (``views: PASS``); abstract against release 1.3
       passes; 9 spares marked used
     - ``spares.txt``

The layout picture (``layout.png``) draws the 9 used spares as black squares,
the unused ones in magenta.

Not run: the timing models of the ECO level were written and checked by the
views script but not compared arc by arc with release 3.1's.
