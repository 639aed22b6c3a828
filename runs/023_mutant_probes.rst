Run 023: own probes on the three mutant survivors
=================================================

``make probes`` (``scripts/probe_sim.sh`` with ``tb/raker_ice_probe_tb.sv``)
on the RTL of commit ``9316481``, with Icarus 13.0. No kit was built in this
checkout, so ``scripts/sim_models.sh`` read the cell models from the stock
ASAP7 Liberty, which the restricted kit only links. Each mutant was made by
copying ``rtl/`` to ``/var/cache/raker_ice/probe_mutants/mNN/rtl`` and
changing one line with ``sed``, and the copy was run with
``PROBE_BUILD=/var/cache/raker_ice/probe_mutants/mNN/build bash
scripts/probe_sim.sh /var/cache/raker_ice/probe_mutants/mNN/rtl``. A run takes
about 20 s for 22,376 ``clk`` cycles.

The workload powers up with both resets low for 24 ns, writes ``CONTROL`` and
parameter sets 0 and 1, and queues seven slices. Four tags fill the four
entries, one slice has the flag clear, and two flag slices reuse entries, one
of them back to back. Each slice follows a pause of 20 to 56 cycles, which
keeps the next slice waiting after its word 0 read. The run then applies a
core reset during a slice, a two-cycle core reset while idle, a register port
reset during an access, and both resets together during a slice.

Probes
------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Probe
     - What it checks at every edge
   * - ``clock gates``
     - Each lane stage's gated clock rises at the edges at which a part
       issued on ``lane_issue`` enters the stage and at no other edge. Each
       plane buffer half rises one edge after each macro read of its word
       parity and at no other edge. The cache's fill port register rises at
       each fill beat, the write data register only after one, the fill
       request register whenever a request is loaded, and a tag register
       only when a flag request leaves the request port register
   * - ``resets``
     - A model of the three reset flops of each domain, fed from the pin,
       gives the port reset from edge 3 and the logic reset from edge 4 after
       a fall, and the release of both at edge 4 after a rise. The reset
       inputs of the port registers (``u_scheduler``, ``u_cache`` and
       ``u_egress`` ``port_rst_n``, ``u_regs.reg_port_rst_n``) and of the
       logic must follow it, and every ready, valid and acknowledge output
       must be low just after each edge of the port reset
   * - ``sram reads``
     - The reads of each of the 12 macros are counted by word. A flag slice
       must read every word of one entry's three macros once, words 1 to 255
       while it streams and word 0 before its first beat. A flag-clear slice
       reads nothing

A probe fails when it has nothing to judge. Every gate needs both an active
and an idle edge, each reset pin needs an assertion and a release alone and
with both resets, and at least one flag slice and one flag-clear slice must
be judged.

Mutations
---------

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Mutant
     - File
     - Line after ``sed``
   * - 16
     - ``raker_lane.v``
     - ``valid <= {valid[4:1], lane_issue} | (INDEX == 2 ? 5'b01000 :
       5'b00000);``
   * - 92
     - ``raker_ice.v``
     - ``.reg_port_rst_n  (u_reg_reset.stage2_rst_n),``
   * - 100
     - ``raker_scheduler.v``
     - ``word0_done_q <= word0_done_q | 1'b0;``

Mutant 16 holds ``valid[4]`` of lane 2 at 1 from the first edge after the
logic reset, but not during the reset. Mutant 92 is applied at the ``u_regs``
port connection, because ``raker_reset_sync`` serves both domains and a line
changed inside it would change ``u_core_reset`` too. With ``scan_mode`` at 0
the register port reset then follows stage 2 alone, as in the mutant check's
draw.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 8 10 14 68

   * - Mutant
     - Probe
     - On the RTL
     - On the mutant
   * - 16
     - ``clock gates``
     - ``probes: clock gates PASS``
     - ``clock gates: FAIL lane 2 stage 5: 2612 rising edges of the gated
       clock with the unit idle, first at cycle 30, specification: each
       stage's registers sit behind a clock gate enabled by its valid bit, so
       the gate opens only for a lane cycle part entering the stage
       (Pipeline)``
   * - 92
     - ``resets``
     - ``probes: resets PASS``
     - ``resets: FAIL reg_rst_n release 2 (alone): request and reg_ack
       registers (u_regs.reg_port_rst_n) leave reset at edge 3,
       specification edge 4 (Clocks and resets)``
   * - 100
     - ``sram reads``
     - ``probes: sram reads PASS``
     - ``sram reads: FAIL slice 1 (entry 1): word 0 read 36, 36 and 36 times
       (planes 0 to 2) before the slice started, 291, 291 and 291 reads of
       each macro, specification word 0 once and 256 reads of each macro a
       slice (Cache reads)``

On the RTL every probe passed and the script ended with ``probe sim: PASS``
(exit status 0). The clock gate probe judged 708,996 lane stage edges with a
part and 96,360 idle edges, 32,152 of them at stages 5 and 6, besides 9,216
plane buffer captures and 6,152 cache register loads. The reset probe judged
one assertion and two releases of ``rst_n`` alone and the same with both
resets, and one assertion and one release of ``reg_rst_n`` alone and one
assertion and two releases with both. The SRAM probe judged six flag slices
with 256 reads of each of their three macros (4,608 reads) and one flag-clear
slice with none.

Each mutant failed its own probe and passed the other two, and the script
exited with status 1. Mutant 16 gave 2,612 idle edges at stage 5 of lane 2
and 2,610 at stage 6. Mutant 92 released the request and ``reg_ack``
registers at edge 3 in all three ``reg_rst_n`` releases (power-up, alone, and
with both resets). Mutant 100 read word 0 36, 48, 55, 60 and 66 times before
slices 1, 3, 4, 5 and 6 started. Slice 0 took its first beat at the edge
after its word 0 read was issued, so one read came before it. The mutant
also reads word 0 once more at the edge of a slice's first beat, and the
probe counts that read in the next window, as a read outside the next
slice's entry.
