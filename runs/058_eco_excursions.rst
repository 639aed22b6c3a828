Run 058: straightened excursions, judged on run 057's routed database
====================================================================

``make eco`` in the main checkout at commit ``2efc289``, eight threads on
cores 0 to 6, from 19:23 to 19:53, with run 057's build folder copied in:
every stage up to the route stage was up to date by the content of its
inputs, so only the ECO stage ran, from run 057's ``route.odb``. Run 059,
the clean sign-off run of the same commit, ran beside it.

Change
------

``flow/eco_excursions.tcl`` runs in each func pass after the flavor swaps,
ahead of the detour move. For each endpoint still under zero it finds the
stretch of the worst path with the largest excursion (wire along the path
less the distance between the stretch's ends), narrows it while it keeps
all but 5 um or 5%, and, if it is over 40 um (``ECO_EXCURSION_UM``),
straightens it: a buffer inside it that drives other loads stays and the
path's next pin is taken from the buffer's input net, and each gate with
one load goes to an even step on the line between the stretch's ends.

Result
------

``058/excursions_func.rpt``: 9 paths straightened, 13 gates moved, among
them the OA211s of ``llr_data[38]`` (286.7 to 166.2 um in x) and
``llr_data[46]``, whose ``llr_ready`` inputs now come from ``place20998``
in place of ``rebuffer24692``, and those of ``llr_data[1]``, ``[2]``,
``[3]``, ``[6]``, ``[24]``, ``[25]`` and ``[31]``. The detour move then kept
every gate. The pass added, resized or moved 269 cells (260 in run 057) and
routed 547 nets again. One round sufficed (``058/eco_timing.txt``)::

    eco_timing: func SS setup 4.7 hold 11.9 ...
    eco_timing: func TT setup 103.8 hold 13.6 ...
    eco_timing: func FF setup 153.6 hold 9.8 ...
    eco_timing: shift SS setup 4793.8 hold 12.5 ...
    eco_timing: shift TT setup 4840.4 hold 13.6 ...
    eco_timing: shift FF setup 4865.4 hold 8.5 ...
    eco_timing: modes to repair again: none

Setup at SS went from -24.1 ps to +4.7 ps; hold stays at +8.5 ps or more in
both modes. The figures of record are run 059's, whose flow has the same
inputs.
