Run 026: the head's ECO stage on run 022's routed database
==========================================================

The flow of commit ``c5bc41f`` differs from run 022's checkout
(``9316481``) only in its ECO files, so its stages up to routing build run
022's databases. Its ECO stage was run with ``make -f flow/Makefile eco`` on
8 threads in run 022's build, which took the stage as changed and kept every
earlier one. This is the stage that a clean ``make signoff`` of the head
runs, from the same routed database.

The func and shift passes repeated run 022's figures. The first round of
one-corner sessions found the 14 slow clock pins at TT and the shift hold
endpoint at FF, and the stage took both modes round again::

    eco_timing: func TT setup 172.3 hold 15.4 output_hold 88.0 below_floor 0 slew_over 14 ...
    eco_timing: shift FF setup 4846.3 hold -1.9 output_hold 48.3 below_floor 1 slew_over 0 ...
    eco_timing: modes to repair again: func, shift
    eco: 1 clock leaf buffers one size up for slew
    eco: 1 hold delay buffers for 1 endpoints under the floor

The second round found nothing to repair (``modes to repair again: none``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
     - Output hold (ps)
     - Clock pins over 59 ps
   * - func SS
     - 10.2
     - 21.6
     - 134.9
     - 0
   * - func TT
     - 172.8
     - 15.4
     - 88.0
     - 0
   * - func FF
     - 240.0
     - 9.0
     - 61.5
     - 0
   * - shift SS
     - 4750.4
     - 21.6
     - 113.4
     - -
   * - shift TT
     - 4812.7
     - 15.4
     - 72.5
     - -
   * - shift FF
     - 4846.3
     - 9.0
     - 47.8
     - -

These are run 025's one-corner figures, which sign-off confirmed on that
database. The final stage, the views and the sign-off command were not run
on this ECO's database for lack of time, and the run is no clean rebuild.
