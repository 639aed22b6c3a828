Run 020: clock balancing trials on the run-018 database, cut off
================================================================

Three trials ran side by side on a copy of run 018's build, and a machine
stop ended all three before any reached sign-off. They are recorded for the
changes that they decided. None of their figures is a sign-off figure.

ECO with leaf balancing
-----------------------

The ECO of commit ``a634ba0`` with later fixes to its pin and net lookups ran
on run 018's ``route.odb``. Before balancing, its slow-corner timing of the
routed clock nets gave the same arrivals as sign-off: 8,722 ``clk`` sinks
between 356.2 and 425.6 ps, a mean of 405.3 ps, and the 376 port registers
within 49.1 ps of it.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Late leaves swapped to LVT
     - 11, about 3 ps earlier each
   * - Early leaves given a delay stage
     - 2 (``clock_leaf_clk_94``, 8 sinks at 364.4 ps, and
       ``clock_leaf_clk_93``, 4 sinks at 356.2 ps)
   * - Port registers from the mean, estimate after the delay stages
     - 34.1 ps, sinks 371.1 to 422.7 ps
   * - Setup endpoints failing after balancing, after flavor swaps
     - 286, then 1 (3,402 swaps)
   * - func pass, cells added, nets routed again
     - 215 (1 slew buffer), 430 nets, 4 of them clock nets
   * - shift pass, cells added, nets routed again
     - 92, 184 nets

In the first version the delay stages went in ahead of hold repair, and the
incremental route then left 63 of the hold buffers' nets unrouted. The
stages now go in after ``global_route -start_incremental``, beside the slew
buffers, which the router sees as made. The stop came during the shift
pass's detailed route, so the one-corner timing sessions that follow the
passes did not run.

Tree and power grid changes
---------------------------

The leaf buffers placed beside their clock gate (commit ``b9b37a3``) gave
leaf branch estimates of 377.9 to 430.6 ps after the tree, against 375.0 to
440.2 ps in run 018, and the global route had no overflow. The stop came in
detailed routing, so there is no rule count.

Alternate M9 straps for each rail (commit ``9316481``) made 3,920 VDD and
3,994 VSS rail stacks, against 7,360 and 7,667, and the floorplan stage
passed. The stop came during the tree step.

What followed
-------------

Both changes and the ECO went into two clean ``make signoff`` runs from
new checkouts, run 021 (tree change) and run 022 (tree and power grid
change), since the machine had lost run 018's build.
