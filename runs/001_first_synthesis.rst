Run 001: first synthesis
========================

The complete RTL (8 lanes, 12 macros, four parameter sets) was synthesized at
the slow corner with RVT and LVT, an empty adder map and ``SYNTH_ARGS =
-noabc``, with ``DFFHQx4`` held back so that every flop has a scan twin.

.. code-block:: text

       70259  1.7E+04 cells
        8860 2.58E+03   DFFHQNx1_ASAP7_75t_R
         154   40.416   ICGx1_ASAP7_75t_R
          12 8.26E+03   fakeram_256x64
    Chip area for module '\raker_ice': 17029.8

The count is 49% over the estimate of about 47,000 instances and 25% under the
planned 94,000 of the limits. Stand-alone synthesis of one lane gave about
6,000 cells, so ``LANES`` = 6 would come nearer the estimate (about 58,000).
Six lanes would take 2,731 cycles a slice instead of 2,048, against the
locked limit of 2,048, so ``LANES`` stays 8. The excess comes from the
lanes' eight metric paths per cell (64 squarers and 64 scale products) and
from 8,860 flops, of which 3,264 hold parameter sets and their copies.
