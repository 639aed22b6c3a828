Run 060: release 3.4
====================

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
``d582491`` with an empty build folder, eight threads on cores 7 to 14,
from 21:29 to 23:35. Beside it, on cores 0 to 6, the ECO and final stages
of the same commit ran in the main checkout from run 057's routed database
(21:29 to 22:05; SS setup +3.4 ps, one round), and then the views and the
sign-off driver with ``--reuse`` on that build (22:10 to 22:45: every check
of the command passed but ``record``, which compared with release 3.3's
rows, and every own check passed). The verdict of run 060
(``060/signoff_lines.txt``)::

    SIGNOFF PASS raker_ice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: own checks passed: raker_ice.scan_flush raker_ice.xstate raker_ice.rule_counts raker_ice.clock_skew raker_ice.physical_targets raker_ice.floorplan_targets raker_ice.review_routed raker_ice.abstract raker_ice.new_tests raker_ice.new_tests_on_3_2 raker_ice.new_tests_on_3_3
    signoff: own checks failed: none
    signoff: signed off

The bench check ran the locked testbench (16 of 16), and gate simulation
ran it on the synthesized and final netlists (24 of 24). The coverage and
mutant checks also ran, as extra benches, the eleven ``STORE_FULL`` tests
and the seven invalidation and lock cases. The own check ``new_tests``
passed the seven cases on the RTL, ``new_tests_on_3_2`` saw all seven fail
on their LLRs on release 3.2's RTL, and ``new_tests_on_3_3`` saw
``lock_rmw_core_reset`` and ``lock_read_core_reset`` fail on their LLRs on
release 3.3's RTL. ``record`` is not applicable because the figures were
written to ``runs/signoff.csv``.

Flow
----

* Synthesis 60,557 cells by the sign-off command's count, 8,883 registers,
  8,874 of them scan flops in two chains of 1,110 and six of 1,109
  (``060/flow.txt``). The stages up to the route stage have the inputs of
  runs 057 and 059, and the route stage's database is byte for byte
  theirs.
* ECO round 1: 9 endpoints under zero after the flavor swaps, 9 stretches
  straightened (13 gates moved; ``rebuffer24692`` bypassed for the OA211s
  of ``llr_data[38]`` and ``[46]``), 26 inputs of the moved gates buffered
  beside their drivers, 4 slew buffers. One timing round sufficed
  (``eco_timing: modes to repair again: none``), with func SS setup +3.4
  ps and hold +8.9 ps or more in both modes.
* Rule counts 0 at the route, ECO and final stages
  (``060/rule_counts_stages.txt``); router checker and DRC deck 0.

Figures against release 3.3
---------------------------

From the sign-off command (``060/figures.txt``, ``060/items.txt``) and the
own checks (``060/own_checks.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 056, release 3.3
     - Run 060, release 3.4
   * - Setup, func SS, TT, FF
     - +8.0, +106.6, +156.2 ps
     - +3.4, +98.0, +147.0 ps
   * - Hold, func SS, TT, FF
     - +11.1, +13.4, +10.0 ps
     - +10.1, +12.5, +9.9 ps
   * - Hold, shift SS, TT, FF
     - +12.1, +13.0, +0.4 ps
     - +12.0, +13.6, +8.9 ps
   * - Setup, shift SS
     - +4.79 ns
     - +4.79 ns
   * - ``clock_skew_ns``, ``port_skew_ns``
     - 54.6, 33.7 ps
     - 49.1, 30.7 ps
   * - Clock-pin slew at TT; signal slew
     - 56.4 ps; 0 pins over 320 ps
     - 55.6 ps; 0 pins over 320 ps (worst 308.7 ps at SS)
   * - ``clk`` skew, project's script, SS and FF
     - 65.0, 37.3 ps
     - 58.3, 34.2 ps
   * - Static IR drop
     - 1.61% (11.3 mV)
     - 1.41% (9.85 mV, VSS)
   * - Power, workload at TT at 833 ps
     - 51.38 mW
     - 51.66 mW
   * - SLVT share
     - 12.71% (8,873 of 69,825)
     - 12.91% (8,995 of 69,686)
   * - Wire length
     - 408,396 um
     - 409,894 um
   * - Coverage (lines, branches), mutants (all, control)
     - 99.63%, 99.66%; 29 of 30, 18 of 20
     - 100%, 100%; 29 of 30, 18 of 20
   * - Latency, slice
     - 8, 2,731 cycles
     - 8, 2,731 cycles

The worst setup path at SS is ``sense_valid`` to ``u_queue.count[1]``
(+3.4 ps); the worst hold path is in shift mode at FF, from
``u_regs.read_hold_q[3]`` to ``u_regs.reg_rdata[3]`` (+8.9 ps). The
mutant survivors are 21, 93 and 102 (release 3.3's 103, renumbered by the
smaller ``raker_regs``); each fails its probe in the probe bench on this
RTL (``057/probe_mutants.txt``).

.. image:: 060/layout_small.png
   :width: 800

Logic is blue, buffers and inverters green, flops orange, clock gates red,
spare cells magenta and SRAM macros dark grey (``runs/layout.png`` is the
full size). ``060/record.sh`` wrote the excerpts from the run's build
folder, and ``060/models_compare.py`` wrote the timing model tables
``060/models_ss.txt`` and ``060/models_ff.txt``.
