Runs 043 and 044: the retimed block at 833 ps, routed and signed
===================================================================

Run 043 built commit ``995a4a2`` (the flow inputs of ``2fd3f24``) in a clean
clone to its final database on 8 threads, wrote and checked its views, and
ran ``scripts/signoff.sh --reuse`` on it. The sign-off command was killed by
the kernel's out-of-memory handler after its first 13 checks, because run
044's sign-off had started beside it; every one of those 13 passed
(``slack`` 36 of 36 among them), and run 043 gave nothing more.

Run 044 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
``2fd3f24``, 8 threads, 08:41 to 11:18 (2 h 37 min). The flow ran from
synthesis to the views, then the command and every own check.

Verdict
-------

::

    FAIL  electrical   9 of 13 items passed, 182 s
            fail slew/func/SS: 1 pins over; worst eco_func_slew_126668/A 0.4161 ns (at most 0.32)
            fail slew/func/TT: 1 pins over; worst eco_func_slew_126668/A 0.3478 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst eco_func_slew_126668/A 0.4161 ns (at most 0.32)
            fail slew/shift/TT: 1 pins over; worst eco_func_slew_126668/A 0.3478 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 197 s
    SIGNOFF FAIL raker_ice (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: own checks passed: raker_ice.scan_flush raker_ice.xstate raker_ice.rule_counts raker_ice.clock_skew raker_ice.physical_targets raker_ice.floorplan_targets raker_ice.review_routed raker_ice.abstract
    signoff: own checks failed: none

Every check but one passed, among them ``slack`` in both modes at SS, TT
and FF, the goals ``period_clk_ns`` (0.833) and ``power_mw`` (51.45 against
at most 58), bench 16 of 16 at 833 ps, coverage, mutants, equivalence,
gate simulation, DRC, LVS and IR drop. All command lines are in
``runs/044/signoff_lines.txt``.

The failing pin is the input of a slew buffer that the ECO stage added. The
net ``port_scan_mode_inner`` runs from the port buffer of ``scan_mode``, a
``BUFx2`` at the west edge (2.3, 5.7 um), to three gates beside it and to
loads near the middle of the die. The ECO's slew repair placed a
``BUFx6f`` at the centre of the far loads (160.6, 49.1 um) to drive them
alone, which left its own input at the end of a 158 um wire from the
``BUFx2``: 416 ps at SS against the 320 ps limit. ``scan_mode`` is held at 0
in both modes' constraints, so no path is timed through it, but the slew
limit holds for every pin. The item stands in ``signoff/pending``.

Figures
-------

Sign-off's figures unless named, against release 2.0 (run 039).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 044, 833 ps
     - Release 2.0, 937 ps
   * - Setup, func, SS / TT / FF
     - +4.3 / +101.4 / +157.0 ps
     - +10.1 / +166.7 / +236.7 ps
   * - Hold, func, SS / TT / FF
     - +11.4 / +12.1 / +10.0 ps
     - +16.0 / +14.4 / +7.2 ps
   * - Hold, shift, FF
     - +8.2 ps
     - +7.2 ps
   * - Setup, shift, SS
     - +4.75 ns
     - +4.81 ns
   * - Clock skew (``clock_skew_ns``)
     - 76.5 ps
     - 51.2 ps
   * - ``clk`` skew, registers and SRAMs (``clock_skew.tcl``), SS / FF
     - 63.8 / 35.4 ps
     - 60.2 / 30.8 ps
   * - Port registers from the mean (``port_skew_ns``)
     - 35.7 ps
     - 31.4 ps
   * - Clock-pin slew at TT
     - 55.0 ps
     - 56.7 ps
   * - SLVT share (``physical_targets``)
     - 12.18% (8,463 of 69,479)
     - 6.70%
   * - Static IR drop
     - 1.53% (10.7 mV)
     - 1.34% (9.36 mV)
   * - Power, workload at TT
     - 51.45 mW
     - 48.16 mW
   * - Macro / combinational / sequential / clock
     - 26.37 / 13.12 / 5.77 / 6.19 mW
     - 26.29 / 11.05 / 5.55 / 5.27 mW
   * - Internal / switching / leakage
     - 15.57 / 10.23 / 1.66 mW
     - 13.19 / 9.35 / 1.62 mW
   * - Synthesized cells / registers
     - 60,263 / 8,873
     - 59,342 / 8,860
   * - Utilization / wire length
     - 58.2% / 405,469 um
     - 57.1% / 419,886 um
   * - Scan chains (own check)
     - 1,109 x 3 and 1,108 x 5, 8,867 flops, all flush
     - 1,107 x 6 and 1,106 x 2
   * - Rule counts at preroute, ECO and final
     - 0 trunk nets beyond their pins' reach at each, rule counts PASS
     - 0, 0, 0
   * - Abstract against release 1.3
     - 444 pins, 12,059 lines, 0 differences
     - the same

Failing classes before and after
--------------------------------

``scripts/failing_classes.tcl`` on run 043's databases, SS, which run 044
reproduces stage for stage (same flow inputs and thread count). Tables are
in ``runs/043``.

.. list-table::
   :header-rows: 1

   * - Class
     - Run 041, release 2.0 RTL, placement
     - Run 043, global route
     - Run 043, routed, before the ECO
     - Run 043, final (own extraction)
   * - Lane stage 2
     - 84, -25.9 ps
     - 21, -23.2 ps
     - 66, -50.3 ps
     - 0 (worst +10.4 ps)
   * - Lane stage 3
     - 0
     - 20, -44.1 ps
     - 7, -13.1 ps
     - 0 (+15.6 ps)
   * - Lane stage 4
     - 29, -21.9 ps
     - 417, -28.8 ps
     - 13, -8.0 ps
     - 0 (+10.5 ps)
   * - Lane stage 5
     - 187, -24.9 ps
     - 96, -26.6 ps
     - 5, -3.4 ps
     - 0 (+10.3 ps)
   * - Lane stage 6
     - 37, -24.6 ps
     - 10, -32.9 ps
     - 1, -4.1 ps
     - 0 (+22.3 ps)
   * - Shadow load
     - 0
     - 168, -53.3 ps
     - 58, -28.9 ps
     - 0
   * - Register read (core side)
     - 0
     - 8, -29.1 ps
     - 2, -46.3 ps
     - 0
   * - Queue head
     - 58, -17.3 ps
     - 0
     - 0
     - 0
   * - ``sense_valid`` admission
     - 3, -8.5 ps
     - 0
     - 0
     - 0 (+7.5 ps)
   * - ``llr_ready``
     - 0
     - 1, -2.6 ps
     - 0
     - 1, -0.5 ps
   * - Other inputs, cache, egress
     - 9, -11.0 ps
     - 14, -10.8 ps
     - 1, -5.9 ps
     - 0
   * - Cache read into the windows
     - 0 (+90.5 ps)
     - 0 (+48.5 ps)
     - 0 (+43.0 ps)
     - 0 (+43.0 ps)

Global-route figures come from global-route parasitics, which spread the
clock arrivals (the flow repairs nothing there). The ECO stage found the
routed database at -50.3 ps and -1.78 ns, 158 endpoints failing after it
balanced the clock leaves, and took them to zero with 1,220 SLVT swaps. The
final column is the script's own extraction at SS only; sign-off, with its
own extraction and both corners, puts the worst ``func`` setup at +4.3 ps,
so the -0.5 ps it shows on one ``llr_ready`` path is within the difference
of the two. The copy-to-select class had no endpoint under zero at any stage,
so each lane half keeps one active copy, and the cache read closed in place
with the macro clocks where the tree puts them.

Not checked
-----------

The script's extraction mode read its parasitics without writing and reading
a SPEF at first, which left the wires out of the delays: on run 043's routed
database it found no failing endpoint where the ECO found 158. It now writes
and reads the SPEF, and the routed table above comes from the corrected
script. Run 043's own checks did not run. The clean release run was not
repeated after the slew miss.
