Run 049: the ECO fixes on run 048's routed database
===================================================

The ECO stage of commit ``f248f0c`` (the detour move and the trunk passes
that take every trunk net) on run 048's routed database, then the final
stage, the views and ``scripts/signoff.sh --reuse``, six threads, 19:08 to
20:50, beside run 050. The place, preroute and route stages were stamped as
up to date (``STAMP_ONLY=1``): their inputs changed between the two commits
only in the ECO procedures and in the ECO branch of the trunk passes, which
those stages do not run. The run judges the fixes before the clean build
(run 050) reaches its ECO stage, and it is not the release run.

The ECO's first func pass moved the ``OA211`` of the failing ``llr_ready``
path, and the trunk pass after it routed the stray trunk net again::

    moved _26530_ (OA211x2_ASAP7_75t_SL) on the path to u_egress.llr_data[40]$_DFFE_PP_/D: detour 94.7 um, from (284.63, 64.26) to (243.65, 75.60) um
    clock_preroute: pass 1: 1 of 691 candidate trunk nets beyond their pins' reach, 1 of them routed again now
    eco_timing: func SS setup -3.5 hold 15.1 output_hold 111.5 below_floor 0 slew_over 0 ...

The next egress bit then failed behind the same kind of detour, and the
second round moved its ``OA211`` as well::

    moved _26481_ (OA211x2_ASAP7_75t_SL) on the path to u_egress.llr_data[46]$_DFFE_PP_/D: detour 85.8 um, from (283.50, 66.96) to (243.97, 75.60) um
    eco_timing: func SS setup 7.5 hold 15.1 output_hold 111.5 below_floor 0 slew_over 0 ...
    eco_timing: modes to repair again: none

The sign-off command and every own check then passed (``049/signoff_lines.txt``)::

    SIGNOFF PASS raker_ice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: own checks passed: raker_ice.scan_flush raker_ice.xstate raker_ice.rule_counts raker_ice.clock_skew raker_ice.physical_targets raker_ice.floorplan_targets raker_ice.review_routed raker_ice.abstract
    signoff: own checks failed: none

Setup at SS came to +7.5 ps, hold +10.0 ps, ``clock_skew_ns`` 51.0 ps,
``port_skew_ns`` 32.7 ps, power 51.42 mW and IR drop 1.20%. Rule counts
were 0, 0 and 0 on the final database. The ECO lines of every round are in
``049/eco_lines.txt``.
