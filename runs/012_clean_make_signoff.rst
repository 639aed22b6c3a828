Run 012: make signoff from a clean checkout
===========================================

``make signoff`` ran in a fresh clone of commit ``cd9f329``, with
``NUM_CORES=6``. It rebuilt every stage from nothing (kit, synthesis,
floorplan, placement, scan, clock tree, global route, detailed route, ECO,
final with GDS), wrote the hand-off views (``views: PASS``) and ran the own
checks, in 2 hours 25 minutes. No stage database or stamp was touched by
hand.

Its sign-off step stopped with ``SIGNOFF ERROR: build/signoff/raker_ice holds
files that signoff did not write``. An earlier clean run, stopped at 01:17 to
take the ECO fix, had left its driver running; it ran ``signoff`` in the new
clone's folder within a minute and left two traceback files there. The
sign-off command was then run outside the make recipe on the rebuilt database with its own
``--out``:

.. code-block:: text

    SIGNOFF FAIL raker_ice (not signed off): 21 passed; failed: structure,
    routing, drc, lvs, slack, clocks, electrical, record

Every figure equals run 011 (setup -281.65 ps func SS, hold -126.8 ps func FF,
clock slew 311.4 ps, IR drop 2.52%, 86.32 mW, 35,313 router-checker and
25,540 deck markers, 79,835 placed cells), and so do the own checks:

.. code-block:: text

    scan: 8 of 8 chains pass, 8854 flops on passing chains, 8854 scan flops in the netlist
    xstate sim: PASS
    rule clock_layers: 172 violations
    rule padding: 0 violations
    rule reserved_tracks: 0 violations
    clock_skew: slow clk: ... skew 185.0 ps over the 80 ps limit
    clock_skew: fast clk: ... skew 167.1 ps over the 80 ps limit
    physical_targets: slvt_share: 1.58% (1258 of 79847 instances), limit 25%

So the stage databases that run 011 took outside the recipe match what the committed
flow builds. At ``cd9f329`` the floorplan-target check still stopped its chain
trace after 8 buffers on one hop and the review script read a SPEF name that
sign-off does not write; both failed there and are fixed in later commits
(run 011 shows them passing). The structure check failed as in run 011,
before the ``[[allow]]`` entries were added.
