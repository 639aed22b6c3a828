Run 008: global route trials on the first tree
==============================================

The flow's global route of the run 007 tree (``-congestion_iterations 30``,
clock trunks held to M6 and M7 by ``set_routing_layers -clock M6-M7``) did not
converge. After each round of 30 overflow iterations the router dropped the
double-spacing rule from a few more trunk nets and began again. The run was
stopped in its third round.

.. code-block:: text

    [INFO GRT-0019] Found 1345 clock nets.
    [WARNING GRT-0281] Net scan_en has a large fanout of 9009 terminals.
    violation type: Horizontal congestion
        srcs: net:clknet_0_u_params.gen_set\[2\].gen_word\[11\].u_gate.gclk ...
        comment: capacity:18 usage:204 overflow:186
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_egress.gen_entry\[2\].entry_clk

Every reported edge had a usage of 202 or 204 against a capacity of 18 to 26,
and every one named a trunk net. 988 of them lay at x = 20 to 60 um, where
the 52 word gates of the parameter sets sit. A usage of 204 on one gcell edge
is far more wire than the region holds, so three trials outside the flow, on
a copy of the same database, separated the causes:

.. list-table::
   :header-rows: 1

   * - Trial
     - Clock nets held to M6, M7
     - Spacing rule on trunks
     - Result
   * - A
     - no (no timer loaded)
     - kept
     - 0 overflow after 10 iterations, 23% usage, 4 min
   * - B
     - yes
     - kept
     - did not converge in 5 rounds of 10 iterations, stopped
   * - C
     - yes
     - dropped before routing
     - overflow 841 on M6 and 349 on M7 (max 10 on one edge), 0 elsewhere
   * - D
     - no, with ``-use_cugr``
     - kept
     - 6,144 overflow, 10 s

The overflow that the router iterates on is reported in two dimensions, and
for a net held to M6 and M7 it compares the usage of all layers with the
capacity of those two. The layer-by-layer report of trial C is the real
demand: 1,190 edges over on the trunk layers, all on the paths of trunk
nets. The detailed router has to clear these.

Fixes that followed: the trunks' spacing rule is dropped before global
routing, global routing may end with overflow (``-allow_congestion``, 10
iterations), and the clock tree hook keeps the number of trunk nets down by
delaying whole branches rather than leaf nets.
