Run 017: clean-checkout sign-off of commit 92834a7
===================================================

Build: a clean clone of commit ``92834a7``, ``make signoff
SIGNOFF_ARGS=--record``, every stage from synthesis to the views in one
command, 8 threads, beside run 018 on the same machine.

New against run 016: the ECO's func pass with SLVT flavor swaps to a 10 ps
setup margin and a slew buffer, the ECO's shift pass, and the power grid's
M8 landings kept wholly on or clear of their own straps.

Verdict
-------

``SIGNOFF FAIL``, 26 checks passed; failed: ``slack`` (shift hold) and
``clocks`` (port skew, and a pending row whose name did not match the item).
``lock`` passed; ``record`` wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 016
     - Run 017
   * - Setup, func SS, TT, FF
     - -43.2 ps (294 endpoints), +134.7, +203.6 ps
     - +9.9, +149.4, +217.9 ps
   * - Hold, func SS, TT, FF
     - +12.9, +13.8, +7.6 ps
     - +9.3, +9.7, +2.5 ps
   * - Hold, shift SS, TT, FF
     - -58.2, -62.6, -61.5 ps
     - -59.1, -45.8, -39.5 ps, all ``scan_in`` into gated parameter words
       (7 endpoints at SS) and ``read_hold_q`` to ``reg_rdata`` (32 at FF)
   * - Port registers from the mean, SS (bar 46.85 ps)
     - 48.1 ps
     - 49.1 ps, 4 of 376 over, earliest ``u_egress.llr_data[89]``
   * - Signal slew over 320 ps
     - 21 pins at FF
     - none
   * - DRC deck
     - 6 (M8.L.1 4, M8.S.1 2)
     - 0
   * - clk skew SS, FF (``clock_skew.tcl``)
     - 75.7, 38.9 ps
     - 78.8, 40.6 ps; ``reg_clk`` 46.9, 16.9 ps
   * - SLVT share
     - 2.98%
     - 8.15% (5,344 of 65,596)
   * - Power at TT, IR drop
     - 82.04 mW, 1.37%
     - 82.25 mW, 1.37%
   * - Clock-layer rule
     - 153 nets
     - 138 nets, 261.7 um below M6 away from their pins
   * - ECO func pass
     - 225 hold cells
     - 3,390 flavor swaps, 1 slew buffer, 216 hold cells, 432 nets routed
       again, no clock net
   * - ECO shift pass
     - none
     - 32 hold cells, 64 nets

Diagnosis
---------

The shift pass repaired only 32 endpoints and left the two groups that
sign-off fails. It read the stock sequential Liberty, whose clock gates pass
no clock edge in OpenSTA once ``scan_en`` is held at 1 (their CLK to GCLK
arcs are conditioned on ``(ENA) + (!ENA * SE)``): every register behind a gate
was unclocked in its view. Sign-off reads the Liberty without the condition.
Commit ``406d73f`` gives the ECO run-time copies without it, and reads the
SDC once, after the parasitics; run 018 builds that commit.

The port-skew miss is the egress port registers' leaf branch, 49.1 ps before
the mean at SS, as in run 016. The pending row for it named
``port_skew/func/SS`` where the item is ``port_skew/func/SS/clk``.
