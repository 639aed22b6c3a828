Run 059: release 3.4, clean sign-off run, failed on signal slew
===============================================================

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
``2efc289`` with an empty build folder, eight threads on cores 7 to 14,
from 19:23 to 21:31. Run 058 ran beside it until 19:53, then the final
stage of the same inputs in the main checkout, and the landing checks of
``acb40da`` from 20:00 to 20:18 on cores 0 to 6 (12 of 12 passed). The
verdict (``059/signoff_lines.txt``)::

    SIGNOFF FAIL raker_ice (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: own checks passed: raker_ice.scan_flush raker_ice.xstate raker_ice.rule_counts raker_ice.clock_skew raker_ice.physical_targets raker_ice.floorplan_targets raker_ice.review_routed raker_ice.abstract raker_ice.new_tests raker_ice.new_tests_on_3_2 raker_ice.new_tests_on_3_3
    signoff: own checks failed: none
    signoff: not signed off

Flow
----

The route stage's database is byte for byte run 057's, and the ECO stage's
byte for byte run 058's: one round, SS setup +4.7 ps (``059/flow.txt``).
Rule counts 0 at the route, ECO and final stages
(``059/rule_counts_stages.txt``); router checker and DRC deck 0.

The failure
-----------

``059/electrical.txt``: 13 pins over the 320 ps slew limit at SS in both
modes, every one on a net whose load the ECO's straightening had moved.
``_26803_``, the OA211 of ``llr_data[38]``, now sits 150 um from the AO21x1
that drives its ``A1`` (412 ps), and the INVx1 of ``u_egress.beat_out[1]``
now reaches 81 um to a moved OA211, which takes its eight store entries to
345 ps. The ECO pass buffers nets over the slew limit from the parasitics
of its input database, which do not have these nets yet, and the ECO
timing script judges clock-pin slew only, so no round followed. Fix:
commit ``d582491`` buffers beside its driver each other input of a moved
gate that lands over 40 um from it (run 060).

Figures
-------

Beside run 056 (release 3.3), from ``059/figures.txt`` and
``059/items.txt``: setup func SS/TT/FF +4.7/+103.8/+153.6 ps (+8.0/+106.6/
+156.2); hold func +11.9/+13.6/+9.8 ps; hold shift SS/TT/FF +12.5/+13.6/+8.5
ps (+12.1/+13.0/+0.4); ``clock_skew_ns`` 48.7 ps (54.6), ``port_skew_ns``
30.5 ps (33.7); clock-pin slew at TT 55.7 ps (56.4); IR drop 1.48% (1.61%);
power 51.65 mW (51.38); synthesis 60,557 cells by the command's count
(61,520), 70,279 placed; wire 409,287 um; coverage 100% lines and branches,
mutants 29 of 30 and 18 of 20. Every own check passed, the seven cases on
the RTL, on release 3.2's RTL (7 of 7 fail on their LLRs) and the two new
lock cases on release 3.3's (2 of 2 fail) among them.
