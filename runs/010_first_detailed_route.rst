Run 010: first detailed route
=============================

The tree of run 009, routed globally with the trunks on the signal layers
and then their guides moved to M6 and M7 (531 nets). Global routing ended
with no overflow on any layer (M6 14.9%, M7 0.8% usage). Detailed routing
took 31 minutes on 8 threads at a peak of 27 GB and ended clean:

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 21748.   (iteration 0)
    [INFO DRT-0199]   Number of violations = 2018.    (iteration 1)
    [INFO DRT-0199]   Number of violations = 8.       (iteration 3)
    [INFO DRT-0199]   Number of violations = 0.       (iteration 6)

Filler placement then stopped, because the filler list held only the RVT and
LVT cells and repair had used SLVT cells (``DPL-0050 No fillers found for
SLVTN``). With the SLVT fillers added to the list, 116,239 fillers were placed
on the routed database. The route and global-route stamps were written by
hand for that run, since only the filler list had changed.

Timing of the routed database with extracted parasitics, before any ECO,
worst over both corners:

.. code-block:: text

    worst slack max 59.2
    tns max 0.0
    worst slack min -64.0
    [INFO RSZ-0046] Found 1064 endpoints with hold violations.
    ... u_cache.g_plane[0].g_entry[1].u_sram.u_macro/addr_in[2]

Setup met with 59 ps to spare. Hold missed on 1,064 endpoints, the worst on
SRAM address pins. The first ECO inserted 203 hold buffers and routed the
1,140 touched nets incrementally, but the detailed router reported guides
that missed pins on many nets and then crashed:

.. code-block:: text

    Error: clknet_3_6__leaf_u_egress.gen_entry\[8\].entry_clk 9 pin not visited #guides = 99
    Error: checkConnectivity break, net fill_tag[11]
    Segmentation fault

The ECO stage now routes the whole block again from new global routes after
repair, with the trunk guides moved as in the route stage (run 011).
