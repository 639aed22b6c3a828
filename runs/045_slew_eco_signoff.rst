Run 045: the ECO stage again on run 044's routed database
=========================================================

Run 044's only miss was the slew at the input of an ECO slew buffer on the
``scan_mode`` net (416 ps at SS against 320 ps). The ECO stage of commit
``707af16`` sizes a buffer that drives an ECO slew buffer up to ``BUFx6f``
when it is smaller. This run took run 044's build folder (the clean build of
``2fd3f24``) and ran that ECO stage on its routed database, then the final
stage, the views and ``scripts/signoff.sh --reuse --record``, 8 threads,
11:21 to 12:20. The earlier stages were kept as run 044 built them; their
inputs are the same at ``707af16``, except the placement report script,
which writes a report and changes no database.

The ECO stage repeated run 044's repairs (1,270 flavor swaps, the same four
slew buffers) and added one line::

    eco: driver port_buffer_scan_mode of port_scan_mode_inner upsized from BUFx2_ASAP7_75t_R to BUFx6f_ASAP7_75t_R

Verdict
-------

::

    PASS  electrical   13 of 13 items passed, 153 s
    PASS  slack        36 of 36 items passed, 156 s
    signoff: sign-off command, raker_ice: SIGNOFF PASS raker_ice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: own checks passed: raker_ice.scan_flush raker_ice.xstate raker_ice.rule_counts raker_ice.clock_skew raker_ice.physical_targets raker_ice.floorplan_targets raker_ice.review_routed raker_ice.abstract
    signoff: own checks failed: none
    signoff: signed off

Every figure of run 044's table is unchanged to the digits given there
(setup +4.3 ps at SS, hold +10.0 ps at FF, ``clock_skew_ns`` 76.5 ps, power
51.45 mW, IR drop 1.53%, SLVT 12.18%), because the resized buffer sits on a
net that both modes hold constant. ``runs/signoff.csv`` was written by this
run. All lines are in ``runs/045/signoff_lines.txt``.

Not done
--------

This is not the clean ``make signoff`` that a release needs: the stages up
to routing come from run 044, and only the ECO stage and those after it ran
again. A clean run of the head is the next step.
