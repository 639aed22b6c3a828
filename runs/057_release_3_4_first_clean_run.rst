Run 057: release 3.4, first clean sign-off run, stopped in the final stage
=========================================================================

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
``a1ada8d`` with an empty build folder, eight threads on cores 7 to 14,
from 17:28 to 19:23. The flow of the same inputs ran beside it in the main
checkout until the tree stage, and the landing checks of ``a1ada8d`` ran on
cores 0 to 6 from 17:29 to 17:47 (12 of 12 passed). The run was stopped in
the final stage, once the ECO stage had ended three rounds with setup still
failing, since the sign-off command's slack check could not pass on it.

Flow
----

* Synthesis: 60,569 cells by the synthesis report, 8,883 ``DFFHQN`` of
  which 9 are reset synchronizer stages, so 8,874 scan flops (12 fewer than
  release 3.3: ``kept_q``, ``written_q`` and ``held_q`` are gone). Scan
  stitch: chains 0 and 1 of 1,110 flops, 2 to 7 of 1,109; the 119
  ``reg_clk`` flops lead chain 6 through ``scan_lockup_6``.
* Placement (``place.rpt``): utilization 56.1%, 70,369 cells, L/R/SL
  17.0/72.0/11.0%, slow corner WNS +12.3 ps with 0 failing endpoints; the
  five worst paths run from ``llr_ready`` into ``u_egress.llr_data``.
* Tree: 1,412 hold buffers. Global route: no overflow.
* Route stage, worst over both corners in func mode: setup -39.9 ps and
  -2.04 ns, hold -14.8 ps (run 056: -43.8 ps and -0.29 ns).
* ECO round 1: 165 endpoints under zero after clock balancing, 9 after the
  flavor swaps (1,081 cells to SLVT); the detour move moved four OA211
  gates (on the paths to ``llr_data[1]``, ``[31]``, ``[6]`` and ``[3]``,
  62 to 77 um each) and kept the gate it picked on the other five paths
  (detour 1.4 to 9.5 um). Timing afterwards (``057/eco_timing_rounds.txt``)::

    eco_timing: func SS setup -24.1 hold 10.1 ...
    eco_timing: func TT setup 75.8 hold 13.5 ...
    eco_timing: func FF setup 123.9 hold 9.1 ...
    eco_timing: shift FF setup 4866.3 hold 9.2 ...

* Rounds 2 and 3 each found three endpoints under zero after the swaps,
  moved no gate and left SS setup at -24.1 ps: ``flow: eco: still to
  repair after 3 rounds: func``. The hold floor, now given in ps, took no
  round: no endpoint was under 3 ps.

Cause
-----

``057/worst_path_ss.txt``: the four endpoints still failing after round 1
(``llr_data[38]`` -24.1, ``[46]`` -15.7, ``[2]`` -7.4, ``[25]`` -1.0 ps)
run from the ``llr_ready`` buffers at x = 169 um east to an OA211 beside the
LLR store head (x = 201 to 287 um) and back west to the port register (x =
118 to 163 um). On ``llr_data[38]`` that is 235 um of wire where 38 um lie
between the ends, with 94 ps of wire delay on three long hops. Each OA211
takes the ``llr_ready`` term on one input and the store head and count on
the others, which have +86 ps of slack or more, so placement put it beside
those. No single gate lies off the line between its two path neighbours, so
the detour move, which looks at one gate at a time, kept them all. Cause
and fix: run 058.

Records
-------

``057/eco_timing_rounds.txt`` (the three rounds' timing lines),
``057/worst_path_ss.txt`` (the worst paths and the OA211s' other inputs),
``057/slack_unit.tcl`` and ``057/slack_unit.txt`` (the unit of
``find_timing_paths -slack_max``: ps, the SDC's unit, on the floorplan of
``544c88e``), ``057/probe_mutants.txt`` (the probe bench on the three
mutant survivors of this RTL's draw: each fails its probe).
