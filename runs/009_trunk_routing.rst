Run 009: routing the clock trunks
=================================

The second tree (branch balancing, ``scan_en`` buffered) routed globally with
no overflow once the trunks' double-spacing rule was dropped (run 008,
trial C repeated on the new tree). The clock arrivals estimated from those
global routes, read in sessions of their own at each corner, were far from
the placement estimate:

.. list-table::
   :header-rows: 1

   * - Parasitics of the trunks
     - Slow corner spread (ps)
     - Fast corner spread (ps)
     - Median arrival, slow (ps)
   * - Placement estimate, trunks as M6 and M7 wire
     - 49.8
     - -
     - 540
   * - Global routes, trunks held to M6 and M7
     - 181.9
     - 234.5
     - -
   * - Global routes, trunks on the signal layers
     - 379.2
     - -
     - 620

With the trunks held to M6 and M7, the router still put parts of them on
other layers and detoured them, for example:

.. code-block:: text

    clknet_0_u_cache.in_clk pins 3 bbox 78.786 x 0.0
        Layer M2   : 28.50um
        Layer M4   : 47.88um
        Layer M5   : 52.44um
        Layer M6   : 20.52um
        Layer M7   : 45.03um

That is 197 um of wire for a net 79 um wide, and 129 um of it off the trunk
layers. Held to M6 and M7 the global router breaks the rule it was given, and
free it routes the trunks on M2 to M5, so neither meets the kit's rule.

Fix that followed: the global router routes the trunks with the signal
layers, and a hook before detailed routing moves each trunk's guides onto M6
and M7 along the same path, with a stack of every layer in the gcells of its
pins. 531 trunk nets are moved. Timing repair at global route is skipped,
because its clock estimate is not credible, and timing is repaired on the
routed database with extracted parasitics.
