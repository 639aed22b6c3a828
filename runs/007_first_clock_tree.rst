Run 007: first clock tree
=========================

The first pass through the scan and clock tree stages, on the run 006
placement. The stitching stage made eight chains of 1,106 and 1,107 flops with
one lockup latch. The tree builder then made two trees under ``clk``: a macro
tree to the 152 clock gates, and ``clk_regs`` to the 402 free-running
registers, each gate with a tree of its own below it.

.. code-block:: text

    [INFO CTS-0011]  Clock net "clk" for macros has 152 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 402 sinks.
    [INFO CTS-0036]  inserted 39 delay buffers
    repair_timing  0* ... WNS -263.524 ... u_params.gen_set[0].gen_word[7].u_gate.u_icg/ENA
    repair_timing final ... WNS -10.671 ... u_scheduler.u_beat_gate.u_icg/ENA
    [INFO RSZ-0046] Found 4259 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6013 hold buffers.

A session of its own on the same tree, at the slow corner with placement
parasitics, read the register and SRAM clock-pin arrivals:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Earliest (ps)
     - Latest (ps)
     - Spread (ps)
   * - Registers
     - 363.9 (``u_egress.gen_entry[7]``)
     - 452.7 (``g_lane[0]`` stage 3)
     - 88.8
   * - Registers and SRAMs
     - 363.9
     - 494.2 (``g_plane[2].g_entry[2]``)
     - 130.3

The SRAMs had been hung on the nearest leaf net, and the two east macros
landed on a leaf net that spans 117 x 35 um with the egress port registers.
Most of the 6,013 hold buffers sit on scan hops between flops of branches
that arrive up to 90 ps apart, now that ``scan_en`` is free after the tree.
``scan_en`` itself was still one net of 9,009 pins, because it had been a
constant until then and no repair had buffered it.

Fixes that followed, in the clock tree hook: each SRAM gets a clock buffer
beside the nearest register leaf buffer, long leaf nets lose their late ends
to new buffers beside them, and the highest branches whose sinks all arrive
early are delayed by one buffer a round. ``scan_en`` is buffered by
``repair_design`` once freed. A trial of these steps on the run 006 tree read
a spread of 63.7 ps with 32 balancing buffers.

The global route of this tree was stopped after three rounds of 30 overflow
iterations, see run 008.
