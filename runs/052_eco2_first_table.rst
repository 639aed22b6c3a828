Run 052: ECO 2 trial with the first spare table
===============================================

The first spare table of ECO 2 built the ``STATUS`` address decode from
spares. It tapped the ``QN`` output of each of the eight ``core_addr_q``
flops, decoded address 0x04 in clusters 14, 28 and 29, and put the flag into
bit 13 of the read word with an ``AO22`` in cluster 28 after the output of
the old bit 13 mux (``u_regs.read_data[13]``). It used 18 spares and changed
56 pins on 43 nets. The connect, scratch route and splice stages of
``flow/eco2.mk`` (then run by hand on release 3.1's final database of run
050) routed the 43 nets with no violation in three iterations (845 um of
wire, M2 to M5), and the final stage wrote the layout.

Release 3.1 and the trial were then timed at SS in ``func`` mode with the
final stage's own SPEF of each database. Release 3.1's read hold paths read
the same with this SPEF as with the sign-off command's (+76.1 ps on bit 13).

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Release 3.1 (ps)
     - Trial (ps)
   * - ``u_regs.read_hold_q[9]/D``
     - +25.6
     - -5.5
   * - ``u_regs.read_hold_q[19]/D``
     - +30.1
     - -0.1
   * - ``u_regs.read_hold_q[13]/D``
     - +76.1
     - +1.8
   * - ``u_regs.u_read_gate.u_icg/ENA``
     - +79.5
     - +64.2

Two causes were found in the paths. Each ``core_addr_q`` output is the
``QN`` of an ``SDFHx1`` that drives one buffer of the read mux's decode, so
the spare input and about 15 um of wire on it slowed every read hold path by
about 30 ps. On bit 13 the ``AO22`` after the old mux output added 57.6 ps of
cell delay at the end of the path. The ``core_done`` tap cost the read gate's
enable 15 ps, which it can spare.

The second table (run 053) therefore takes no address bit. The read mux
already decodes the ``STATUS`` address for bits 0 to 12: net ``_07909_``,
the output of ``NAND2`` ``_19848_``, is the complement of
``core_addr_q == 0x04`` (the ``AND4`` of the four upper address outputs and
the ``AND4`` of the buffered lower ones, with an inverter on bit 2, traced
through the netlist). The flag's read term moves in front of the
non-critical input ``A`` of ``_19846_``, the last ``NAND2`` of bit 13,
whose path had about 150 ps to spare. Equivalence on run 053 proves both
changes against the patched RTL.

Not run on the trial: the sign-off command and the own checks.
