Raker-ICE specification
=======================

Raker-ICE is the wordline interference canceller of a TLC SSD controller. It
streams soft-sense bins of a 16,384-cell slice and returns LLRs for the
slice's three pages, correcting every cell for the charge that a
later-programmed neighbor wordline added. The controller carries two engines,
each serving four flash channels. Each engine is one flat hardened block in
ASAP7 with twelve 256x64 SRAM macros, closed at 1.2 GHz (833 ps) from release
3.0 and at 1.067 GHz (937 ps) before it (see 1.2 GHz grade). What is visible
at the ports and registers is given in the interface document. This document
gives the structure, pipeline, clocking and floorplan that produce it.

The block is built at full size with six lanes (``LANES`` = 6, accepted from
6 to 8), four cache entries of three planes each, and four parameter sets.
The first synthesis of the complete eight-lane RTL at the slow corner gave
70,259 cells, against the estimate of about 47,000, and one lane was about
6,000 cells. Six is the lane count in the accepted range nearest the
estimate. Throughput scales with the lanes, so a slice of 16,384 cells takes
2,731 cycles (16,384 / 6, rounded up) with both streams unstalled.

The ports keep their widths and beat formats. A sense beat carries eight bins
and an LLR beat eight cells, so the six lanes sit between an ingress gearbox
and an egress gearbox.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - Request queue
     - ``raker_queue``
     - 8-entry in-order FIFO of accepted requests (entry, flag, set)
   * - Scheduler
     - ``raker_scheduler``
     - Request and sense port registers, tag lookup and allocation at
       acceptance, head dispatch, beat counter, sense admission, shadow load
       requests
   * - Ingress gearbox
     - ``raker_ingress``
     - Remainder register, lane cycle phase and cell offset, lane valids,
       cache read schedule
   * - Neighbor cache
     - ``raker_cache``
     - Tags, plane state, reference counts, LRU, invalidation, fill port and
       write path, fill request stream, 12 ``raker_sram``, 4:1 read mux per
       plane
   * - Parameter sets
     - ``raker_params``
     - 4 sets x 408 bits of flops, two active copies (west and east lane
       halves) and their shadows, slice shift registers, register write and
       read port
   * - Estimation lane
     - ``raker_lane`` x 6
     - Bin select, beat register, plane window, level select, metrics,
       minima, LLRs, quantizer
   * - Egress buffer
     - ``raker_egress``
     - Egress gearbox (hold register and pack), 9-beat LLR store whose head
       is the ``llr_`` port register, credit count for sense admission
   * - Register port
     - ``raker_regs``
     - ``reg_clk`` port side, four-phase crossing, core-side registers and
       counters
   * - Wrappers
     - ``raker_sram``, ``raker_clock_gate``, ``raker_sync``,
       ``raker_reset_sync``
     - The only modules that name kit cells or macros

``raker_egress`` is a refinement of the plan, which placed the egress buffer
without naming it. It keeps the egress pack, the port register, the beat store
and the credit count in one module, because they share one occupancy count.
``raker_ingress`` keeps the gearbox state next to the sense port register in
the scheduler.

Lane cycles
-----------

In lane cycle t of a slice (t = 0 to 2,730), lane i works on cell 6t + i.
That cell always has the parity of i, so lanes 0, 2 and 4 take only even bins
and lanes 1, 3 and 5 only odd ones. Lane cycle 2,730 holds cells 16,380 to
16,383 in lanes 0 to 3, and lanes 4 and 5 are idle in it. The next slice
starts again at lane cycle 0.

Four consecutive lane cycles cover three beats, so the gearboxes repeat with
the lane cycle phase t mod 4 and the beat phase k mod 3. In each lane cycle the
lanes split into an old part, whose cells belong to a beat that an earlier
lane cycle has started, and a new part, whose cells start the next beat.

.. list-table:: Lane cycle phases (beat 3m + j is written j, bin b of it j.b)
   :header-rows: 1

   * - t mod 4
     - Old part
     - New part
     - Bins of lanes 0 to 5
   * - 0
     - none
     - lanes 0 to 5
     - 0.0 0.1 0.2 0.3 0.4 0.5
   * - 1
     - lanes 0, 1
     - lanes 2 to 5
     - 0.6 0.7 1.0 1.1 1.2 1.3
   * - 2
     - lanes 0 to 3
     - lanes 4, 5
     - 1.4 1.5 1.6 1.7 2.0 2.1
   * - 3
     - lanes 0 to 5
     - none
     - 2.2 2.3 2.4 2.5 2.6 2.7

Lane i therefore takes bin i, i + 6, i + 4 and i + 2 (mod 8) in phases 0 to
3, a 4:1 select among the four bins of its parity. The last lane cycle of a
slice is phase 2 with its old part only (bins 4 to 7 of beat 2,047).

Ingress gearbox
~~~~~~~~~~~~~~~

The sense port register P holds the newest beat. Its bins load at every edge
at which ``sense_ready`` is high, which the gearbox test below makes safe, and
only its valid bit depends on ``sense_valid``. The remainder register R holds
bins 4 to 7 of the beat before it (24 bits), loaded from P when a new part of
phase 0 or 1 issues. The old part of phases 1 and 2 comes from R, and
the old part of phase 3 from P, whose bins 2 to 7 stay there after phase 2.
The new part always comes from P.

A beat is accepted at the edge before the lane cycle that first needs it. The
gearbox issues at every edge whatever it can:

* The old part issues as soon as its bins are present, even when the next beat
  is absent. The lanes of the old part then start at once on their own valid
  bits.
* The new part issues when its beat is in P, together with the old part or
  at a later edge.
* The phase advances when the new part has issued (phases 0 to 2) or the old
  part has (phase 3). After the last lane cycle of a slice the phase returns
  to 0.

``sense_ready`` may be high for the next cycle only when the lane cycle issued
at the next edge frees P and the lane cycle after it has a new part. It is
therefore low when P holds an unused beat at phase 2, or holds beat 2,047 at
phase 1, and the admission rules below decide the rest. In steady state it is
high on three cycles in four, and the beats of one slice arrive in 682 groups
of accept, accept, accept, idle and a last group of accept, accept, idle
(beats 2,046 and 2,047), 2,731 cycles in all. With E the edge that accepts
beat 2,047, lane cycle 2,729 issues at E + 1 with no beat accepted, and the
four-cell lane cycle issues at E + 2, where beat 0 of the next slice can be
accepted.

Every bin enters the lanes one or two edges after its beat is accepted, for
any pattern of ``sense_valid``, because the beat is accepted only when the
next lane cycle needs it and its remaining bins form the next old part.

Egress gearbox
~~~~~~~~~~~~~~

The issue of each part travels down a delay line as long as the lanes (phase,
old part, new part, last), so the egress knows which lanes
finish at each edge. A hold register H keeps up to six cells of the beat in
progress.

* An old part completes an LLR beat. Its positions 0 to 7 - 2p come from H and
  positions 8 - 2p to 7 from lanes 0 to 2p - 1, for phase p of 1 to 3.
* A new part starts one. H positions 0 to 5 - 2p take lanes 2p to 5, for phase
  p of 0 to 2.

H position j therefore selects among lanes j, j + 2 and j + 4, and LLR
position j among H position j and lanes j - 2, j - 4 and j - 6. The completed
beat goes straight into the LLR port register, or into the store when the port
is busy, so it leaves the lanes in the edge after its last cell's LLRs are
registered.

Pipeline
--------

Edges are counted from the one at which a sense beat is accepted (edge 0).
Nothing in the pipeline stalls: a lane cycle part moves one stage at every
edge, with a valid bit of each lane, and each stage's registers sit behind a
clock gate enabled by that valid bit.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Work in the cycle before it
   * - 0
     - Sense port register: bins, valid, first, last, flag
     - Port
   * - 1 or 2
     - Beat register in each lane: bin, flag, word parity and one-hot cell
       of the cell offset; remainder register at the new part of phases 0
       and 1; a slice's first lane cycle loads each active parameter copy
       from its shadow at this edge
     - Bin select (4:1 of the lane's parity, across the lane row)
   * - +1
     - Eight selected means, the bin, eight scales
     - Plane bit select by the one-hot cell (one AND-OR level), eight 8:1
       mean selects by the neighbor's raw page code (the means are ordered by
       the Gray map when the design is built, so no decode sits on the path)
   * - +2
     - Eight squares d^2 of 12 bits, eight recoded weights
     - Subtract, square read from a table by the signed difference, weight
       recode
   * - +3
     - Eight pairwise minima of the metrics, shared by the pages
     - Metrics (s + 1) d^2 as one add of shifted d^2, pairwise compares
   * - +4
     - Sign and 15-bit magnitude of each page's raw LLR
     - Six minima over the levels of each page bit value, subtract
   * - +5
     - Three LLRs of 4 bits
     - Rounding shift, saturation, sign
   * - +6
     - Egress hold register, LLR port register or egress store
     - Egress pack (selects across the lane row)

A beat's last cell enters the lanes at edge 2 at the latest, so its LLR beat
reaches the port register at edge 8. The latency is 8 edges of the 9 allowed,
with registered ports at both ends, for any pattern of ``sense_valid`` and
with ``llr_ready`` high. The last cells of every beat form an old part, which
issues exactly two edges after the beat is accepted, so every LLR beat
reaches the port at edge 8 and the output stream is as even as the input.

Everything a lane cycle needs after level select travels with it, except the
quantizer shift. The shift of a slice reaches the quantizers four edges after
its active copies load, at the edge at which the slice's first lane cycle
reaches them (see Slice shift). The last lane cycle of one slice and the
first of the next can therefore use different parameter sets and shifts in
adjacent cycles.

Flow control
~~~~~~~~~~~~

Because the pipeline never stalls, every accepted sense beat must find room in
the egress store. ``raker_egress`` keeps a credit count C of free places that
no beat has claimed. C falls by one at each accepted sense beat and rises by
one at each LLR transfer, and the scheduler sets ``sense_ready`` for the next
cycle only when C, less a beat accepted at this edge, is at least 1. The beat
that may arrive in the next cycle then always has a place, whatever
``llr_ready`` does, so no beat is lost. The credit test leaves out a transfer
at the same edge, which keeps ``llr_ready`` off the admission path.

For full rate the store must cover the credit loop. A beat accepted at edge t
reaches the port at edge t + 8, transfers at edge t + 9 at the earliest, and
is seen by the credit test from edge t + 10. When the scheduler decides at
edge X, beats accepted at edges X - 9 to X are still counted. No four
consecutive edges accept more than three beats, so those ten edges hold at
most eight, and one more place is needed for the beat of the next cycle: 9
places, the port register and 8 behind it.

``llr_ready`` enables the port register and the store's read side directly,
since a valid/ready port at one beat a cycle must know in the current cycle
whether its beat transfers. It arrives 375 ps after the clock at a pin at the
north centre, which leaves about 430 ps at 833 ps (530 ps at 937 ps) to reach
about 100 flops spread over the lane row. ``fill_req_ready`` drives the fill request port register the
same way. ``sense_valid`` also feeds shallow admission logic (the credit test,
the gearbox test, the beat counter and the queue pop), because whether a beat
transfers is known only in its own cycle. Every other input drives only its
port register.

The credit rule also bounds the store: a completed beat never arrives while 9
beats are held, so the store needs no full test on its write side.

Cache reads
~~~~~~~~~~~

Each SRAM word holds 64 consecutive cells of one plane (bit j is cell 64w +
j). A 64-cell word does not divide among six lanes, so each lane keeps a plane
window: the 32 bits of its parity from the current and the next word of each
plane, 192 flops, in two halves by word parity. The lane's cell offset (cell
number mod 128) selects the half and one of the 32 bits. The three planes of
the slice's entry are read together, once every 64 cells (every 10 or 11 lane
cycles), through a 4:1 mux per plane.

* The read of word w + 1 is issued (SRAM address and enable registered) at the
  edge at which the lane cycle part holding cell 64w enters the lane beat
  registers. Every cell before it has entered by then, so the half of word
  w - 1 is free once those lanes have made their select in the next cycle. The
  SRAM samples the read at the next edge, and each lane captures its 96 bits
  into the half of word w + 1 at the edge after that, on its own read strobe.
  The macro drives its output only in the cycle after a read, so the strobe
  must not depend on any other event.
* For word 255 the same rule reads word 0 of the next slice's entry, when that
  slice is known and its entry is complete. Otherwise the scheduler reads it as
  soon as it is, and admits the next slice's first beat only after that read
  has been issued.
* A slice's reference is dropped one edge after its last beat is accepted,
  which is after its last read. The extra edge keeps ``sense_valid`` off the
  reference counters.

Word 0 is read once for its slice, by either rule, and is not read again
while the slice waits to start. A slice with the flag set therefore reads
every word of its entry's three macros exactly once, 256 reads of each
macro. Flag-clear slices read nothing. Their beats carry flag 0, and the
lanes use n = 0.

Parameter sets
~~~~~~~~~~~~~~

``raker_params`` holds the four sets written by the register port, and for
each lane half (lanes 0 to 2 west, 3 to 5 east) a 408-bit active copy and a
408-bit shadow. The shadows are loaded from a set over a 64-bit bus, 7 cycles
a set, and both shadows load together. At the edge at which a slice's first
lane cycle enters the beat registers, both active copies load their shadows,
and the shadows are free from then on. The enable of that load comes from the
sense port register and the gearbox state, never from a pin. The shadow load
also takes ``CONTROL.LLR_SHIFT`` for the slice, and the swap passes it on
towards the quantizers (see Slice shift).

The scheduler starts a shadow load when the shadow is free, for the next slice
to start, once that request is in the queue and its set is not locked. A
shadow is free from the load that consumes it. A register write to a set waits
while a shadow load runs, and a load waits while a register write is in
progress, so the two never interleave.

Scheduler and admission
~~~~~~~~~~~~~~~~~~~~~~~

``req_ready`` is a port register. It is high only when the request port
register is empty and no request is accepted at this edge. The request in the
port register is looked up in the next cycle, and at the following edge it
enters the queue with its entry number, or stays in the register while no
entry can be allocated or while its tag is held by an entry marked for
invalidation.

``sense_ready`` is a port register. It is set for the next cycle when the
core is out of reset, the credit test and the gearbox test above pass, and
the slice that the next beat belongs to may stream: its request is in the
queue, its entry holds all three planes (flag set), its own set is in the
shadow, its word 0 read has been issued, and its set is not locked. Every
slice loads its own shadow copy, even when the previous slice used the same
set, because a copy kept from an earlier slice could miss a locked rewrite
that ended in between. The beat counter runs 0 to 2,047 and moves to the next
slice after beat 2,047, and the next slice's first beat can follow with no
idle lane cycle when that slice is ready.

Cache state
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - State of each entry
     - Width
   * - Tag valid, tag
     - 1, 28
   * - Marked for invalidation
     - 1
   * - References (queued requests that use the entry, up to 9, since the
       drop of a finished slice comes one edge after its last beat)
     - 4
   * - Plane valid, fill request pending (a plane is missing when the tag
       is valid and the plane is not)
     - 3, 3
   * - Transfer in progress
     - 1
   * - Blocked by an invalidation in force
     - 1
   * - LRU rank
     - 2

The LRU rank is updated at allocation and at every hit. After reset entry 0
is used first, and invalidation leaves the rank unchanged.

Invalidation
~~~~~~~~~~~~

``raker_regs`` pulses ``inval_valid`` at the edge after the core side performs
a write to ``INVALIDATE``, and raises ``inval_window`` (``inval_open_q``) at
the same edge. The window falls at the first edge at which the synchronized
request is low, two to three ``clk`` edges after ``reg_ack`` rises, and it has
no reset, like the acknowledge, so a core reset inside it leaves it in force.
``inval_tag`` and ``inval_all`` come from ``core_wdata_q``, which holds until
the next access starts, after the window.

.. list-table::
   :header-rows: 1

   * - State in ``raker_cache``
     - Rule
   * - ``marked_q[e]``
     - Set at the command's edge (``inval_valid`` high) for each entry that
       holds a matching tag. An entry allocated at that edge is not marked.
   * - ``blocked_q[e]``
     - Set at the command's edge for each matching entry, and at an
       allocation inside the window when the request's tag matches (any tag
       with ``ALL``). Cleared when the window falls.
   * - Restart
     - At the command's edge, a matching entry whose planes are not all
       valid and that still has a reference after that edge clears its plane
       valid bits and sets all three pending bits.
   * - ``xfer_stale_q``
     - Set at the command's edge when the write transfer in progress goes to
       a matching entry; such a transfer ends without making its plane valid.
       Cleared at the next first beat.

At a first beat, an entry that holds the beat's tag and misses its plane
takes the transfer only if it is not blocked (``blocked_q``, or a match at
the command's edge itself). A blocked transfer is dropped and counted, and its
plane is set pending again, like a malformed one. The decoder answers each
request after its transfer, so a plane dropped inside the window is asked for
again, and the window ends; every slice therefore completes. An entry holds
only planes from transfers decided before the command's edge, or, once
restarted or allocated, from transfers decided after the window, which the
decoder started after ``reg_ack`` rose.

The fill port register accepts a beat at every edge outside reset. A transfer
state machine takes the write or drop decision at the first beat, from the
table as it stands, holds it, writes beat w to word w while w is at most 255,
and at ``fill_last`` either marks the plane valid or treats the transfer as
malformed. Writes go through registered SRAM controls, one cycle after the
port register. A plane is written only while it is missing, and an entry is
read only once all planes are valid, so no macro is read and written in one
cycle.

Unit interfaces
~~~~~~~~~~~~~~~

All signals are in the ``clk`` domain unless stated, and all are registered
at their source unless marked combinational.

.. list-table:: Scheduler and ingress gearbox to lanes, parameters and egress
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``beat_valid``, ``beat_first``, ``beat_last``, ``beat_flag``
     - 1 each
     - Sense port register P: holds an accepted beat, beat 0, beat 2,047,
       request flag
   * - ``beat_bins``, ``rest_bins``
     - 48, 24
     - Bins of P, and bins 4 to 7 of the remainder register R
   * - ``lane_phase``, ``lane_issue``, ``lane_offset``
     - 2, 6, 7
     - Phase of the lane cycle that issues at this edge, one valid bit a
       lane, and cell offset 6t mod 128 of lane 0 (combinational, from
       registers)
   * - ``plane_strobe``, ``plane_half``
     - 1, 1
     - The plane words are valid in this cycle; capture into this half
   * - ``plane_word``
     - 192
     - ``{plane 2, plane 1, plane 0}`` after the 4:1 muxes, combinational
       from the macros; a lane of parity q takes bits 64p + 2k + q for k = 0
       to 31
   * - ``load_start``, ``load_set``
     - 1, 2
     - Start a shadow load of this set (a one-cycle pulse)
   * - ``beat_accept``
     - 1
     - A sense beat transfers at this edge (combinational)
   * - ``param_swap``
     - 1
     - A slice's first lane cycle issues at this edge, so the active copies
       load their shadows (combinational, from registers)

.. list-table:: Other unit signals
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``shadow_full``, ``load_busy``
     - params, scheduler
     - Shadow holds a complete set; a load is running
   * - ``means_west``, ``scales_west``, ``means_east``, ``scales_east``
     - params, lanes
     - Active copies, 384 and 24 bits each; lanes 0 to 2 use west
   * - ``credit_ok``
     - egress, scheduler
     - C less ``beat_accept`` is at least 1 (combinational)
   * - ``gear_ok``
     - ingress, scheduler
     - The gearbox can take a beat at the next edge (combinational)
   * - ``lane_llr``
     - lanes, egress
     - Last pipeline register of each lane, 12 bits
   * - ``llr_shift``
     - regs, params
     - ``CONTROL.LLR_SHIFT``
   * - ``quantizer_shift``
     - params, lanes
     - Shift of the slice at the quantizers (``slice_shift``)
   * - ``lock``
     - regs, scheduler
     - ``LOCK``
   * - ``param_wr_valid``, ``param_wr_ready``, set, word, data
     - regs, params
     - Register write to a set word; done at an edge with both high
   * - ``param_rd_set``, ``param_rd_word``, ``param_rd_data``
     - regs, params
     - Register read, data combinational
   * - ``inval_valid``, ``inval_all``, ``inval_tag``
     - regs, cache
     - ``INVALIDATE`` command, one-cycle pulse
   * - ``fill_dropped``, ``fill_malformed``
     - cache, regs
     - One-cycle pulses that count a transfer
   * - ``entry_valid``, ``entry_marked``, ``queue_count``, ``streaming``
     - cache, queue, scheduler to regs
     - ``STATUS`` fields

Clocks and resets
-----------------

``clk`` clocks everything except the port side of ``raker_regs``, which runs
on ``reg_clk``. The register crossing is a four-phase handshake: the
``reg_clk`` side holds address, write flag and data in registers and raises a
request level; the core side synchronizes it in two flops, captures the held
fields, performs the access, holds the read data, and raises an acknowledge
level, which the ``reg_clk`` side synchronizes in two flops before it samples
the read data. The request level clears on the ``reg_clk`` side's port reset,
like the ready, valid and acknowledge port registers, and the core side's
acknowledge level has no reset: it falls only once the core side sees the
request low, so the read hold register never changes while the ``reg_clk``
side may sample it. Each side starts a new phase only when the other side's
synchronized level says so. The synchronizer flops have no reset, so after a
reset of one side they still show the other side's true level within two
edges.

Each domain has one ``raker_reset_sync``, and ``reg_rst_n`` has a second one
on ``clk`` (``u_lock_reset``) for ``LOCK``: three plain flops in a chain that
sample the reset pin, giving a port reset (low while stage 2 or stage 3 is
low) and a logic reset (stage 3). Port registers of ready, valid and
acknowledge outputs clear on the port reset, one edge before the logic behind
them is reset, and are released with the logic. This replaces the plan's
asynchronous gating of the port outputs after their flops, because that
gating moves a handshake output at an arbitrary time inside a neighbor's
setup window, which the neighbor cannot tolerate when only this block is
reset. All other registers use the logic reset synchronously, since the ASAP7
scan flops have no reset pin. The nine reset synchronizer flops are the only
design flops outside the scan chains. In ``scan_mode`` both
resets are taken from their pins.

The minimum reset lengths and their derivation are in the interface document.

In ``shift`` mode both clock pins carry the 100 MHz tester clock, and timing
treats them as one clock.

Clock gating and scan
---------------------

Clock gates are ICG cells behind ``raker_clock_gate``, with the test enable
on ``scan_en``: one on each lane stage and plane buffer half, on the fill
registers, on the tags, on each parameter word (storage words of 32 bits,
shadow words of 64 bits, and the active copies), on the egress store entries,
on the register port's held fields, read hold and read data, and from release
2.0 on each SRAM macro's clock. Full scan uses eight chains of equal length,
stitched by location after placement, from ``scan_in`` on the west edge to
``scan_out``. The chain that crosses from the ``reg_clk`` tree to the ``clk``
tree has a lockup latch, and no chain ends on a synchronizer's first stage.

The 8,874 scan flops of release 3.4 make two chains of 1,110 flops and six
of 1,109 (8,854 in the first six-lane build). Each chain takes one eighth of the flops by height, runs east through
the lower half of its band and back west through the upper half, and so
starts and ends beside its ports. The 119 ``reg_clk`` flops lead the chain of
the band that holds them (chain 6 in release 3.4), which passes into the ``clk`` flops
through a ``DLLx1`` latch clocked by ``reg_clk`` and open while it is low. Each synchronizer's second stage follows its first stage in the
chain. The scan flops have only an inverted output, so a chain inverts when
its length is odd.

Clock tree
----------

The trees are built by a script of the flow from the placed registers, not by
the stock tree builder, so that their shape follows the floorplan and every
branch has the same depth.

* A root buffer sits at each clock pin. ``clk`` then drives an H-tree of
  ``BUFx16f`` buffers over the core, split until each region is at most
  24 x 24 um, whose leaves are ``BUFx24`` taps. Each node is placed at the
  centre of its box, moved clear of the macros, and legalized. Branches over
  empty regions are removed.
* Every clock gate sits exactly one level below a tap. A gate whose sinks
  spread wide is copied, with the same enable and test enable, so that each
  copy drives a compact group of leaves. Free-running sinks get group
  buffers at the same level.
* Leaf buffers drive at most 14 sinks within 14 um, which keeps the clock-pin
  slew under 60 ps at the typical corner. Each SRAM clock pin is on a leaf
  buffer of its own, behind the macro's clock gate (see Macro clock gates).
* Branches are balanced by the size of their taps, gates, group buffers and
  leaves, never by delay chains.
* ``reg_clk`` gets as many stages as ``clk``, placed along the ``clk``
  trunk's path, so that in ``shift`` mode, where one tester clock drives both
  pins, the two trees have the same insertion delay.
* The scan lockup latch opens on the falling edge, which reaches it about
  38 ps after the rising edge at SS through the ``reg_clk`` tree, while the
  sizing above times every sink on its rising edge. From release 3.1 the
  latch is clocked from the input net of its leaf buffer when that brings its
  falling edge nearer the target. In release 3.0 it was the latest sink of
  the ``shift`` mode's one clock and set the sign-off command's
  ``clock_skew_ns`` at 76.5 ps, against 54.5 ps for the rising edges alone.
  No timing path joins it to the earliest sink, so the skew was neither
  useful nor harmful to a path.

Nets above the leaf buffers are routed on M6 and M7, a quarter of whose
tracks are reserved. The skew target of 80 ps covers every register and SRAM
clock pin of each clock, at the slow and fast corners, and the port registers
must stay within sign-off's spread of the mean arrival.

Macro clock gates
-----------------

From release 2.0 each macro's clock is gated. The macro view charges 1.345 pJ
at every clock edge whether ``ce_in`` is high or not, 2.87 mW a macro at
1.067 GHz, while the workload accesses a macro in about 2% of its cycles.

Function
~~~~~~~~

``raker_sram`` puts a ``raker_clock_gate`` in front of its macro's ``clk``.
The gate's enable is the macro's registered chip enable (``ce_q[4p + e]`` in
``raker_cache``), the same register that drives ``ce_in``, and its test
enable is ``scan_en``. The ICG latches the enable while ``clk`` is low, so
the macro gets an edge at exactly the edges at which it samples ``ce_in``
high, and no other. Reads and writes happen at the same edges as in release
1.3.

.. list-table::
   :header-rows: 1

   * - Case
     - Macro clock
   * - Function, ``ce_q`` high
     - One edge, the access edge
   * - Function, ``ce_q`` low
     - No edge, and ``rd_out`` keeps the word of the last access (after a
       write, the old word at the written address)
   * - Core logic reset
     - ``ce_q`` clears at the first edge with the logic reset low, so the
       macro gets no edge from the next one until the first access after
       release. An access whose ``ce_q`` was set before that edge completes,
       as in release 1.3.
   * - ``reg_clk`` reset alone
     - No effect; ``ce_q`` is on ``clk``
   * - Before the first core reset
     - ``ce_q`` is unknown in simulation, and so is the macro clock. The
       macro's contents are unknown then in any case, and are written by a
       fill before any read.
   * - Scan shift (``scan_en`` high)
     - Every edge, as in release 1.3. The shifted ``ce_q``, ``we_q`` and
       address can read or write any word, so a fill must follow a scan test.
   * - Scan capture (``scan_en`` low, ``scan_mode`` high)
     - Follows ``ce_q``, a scan flop, as in function

Note that ``rd_out`` now holds its word between accesses, where the release
1.3 view made it unknown after an edge without an access. A plane strobe one
edge late would therefore capture the right word whenever no other access to
that macro comes between, and the port-level testbench no longer sees an
unknown LLR from it. The probe testbench's check that each plane buffer half
loads exactly one edge after its macro read covers that case, and its macro
gate check counts every macro clock edge against the accesses.

Placement and tree
~~~~~~~~~~~~~~~~~~

The tree script treats the macro gates like every other clock gate, so each
one sits one level below a tap, in its macro's channel beside the macro's
clock pin, and drives the macro's own leaf buffer (``BUFx24`` at the start),
which drives the 25 fF pin. In release 1.3 that leaf hung on a group buffer
at the same level, which it shared with nearby cache registers. The gate
takes the group buffer's place, so the macro branch keeps its number of
stages, and branch balancing sizes the gate (``ICGx1`` to ``ICGx5``) and the
leaf (``BUFx8`` to ``BUFx24``) until the macro pin arrives at the ``clk``
target like every other leaf. No gate drives a macro pin directly, so no gate
size has to meet the pin's load, and the pin's slew is set by its leaf as
before.

Timing
~~~~~~

* The gate checks the setup and hold of ``ce_q`` at its own enable pin.
  ``ce_q`` is launched from a leaf under the cache's own branch, and the
  gate's clock pin is one leaf stage ahead of the leaves, so the enable has a
  cycle less one leaf delay, the uncertainty and the gate's setup. That makes
  the enable the tighter end of the ``ce_q`` net, and a hold buffer on that
  net must sit on the ``ce_in`` branch after the split, never ahead of it.
  Hold at the enable is safe, because the launch comes one stage after the
  gate's clock.
* ``ce_in`` keeps its own checks against the gated pin.
* A macro input path (``ce_q``, ``we_q``, ``addr_q`` or ``write_data_q`` to
  ``ce_in``, ``we_in``, ``addr_in`` or ``wd_in``) shared its group buffer with
  the macro in release 1.3 and now shares only the tap, so it loses common-path
  credit at FF. Release 1.3's worst such path had +8.7 ps with 30.9 ps of
  credit, most of it from the stages above the tap, which stay shared. The
  gate cell in place of a buffer also changes the branch's delay differently
  at SS and FF. Hold is therefore judged on the balanced tree and repaired on
  those data paths, which have setup room, after the tree is built and again
  in the ECO stage after any change to it. The macro clock is never delayed
  for hold, because a later macro clock costs the read path (clock to
  ``rd_out`` to the lanes' level select) the same time at SS and raises the
  skew.
* The macro pins must arrive within the skew target of every other sink, at SS
  and FF, as in release 1.3.

Power
~~~~~

Every figure here is an estimate, since the macro has a typical view only.
Release 1.3 draws 82.25 mW (run 035), 34.42 mW of it in the macros'
clock-edge charge. In the workload the chip enables are high in 2.1% of the
cycles on average, so the gated macros draw about 0.7 mW of it. The twelve
gates add about 10 uW. The block should then draw about 49 mW, and the goal
is 58.0 mW at most, 29.5% under release 1.3.

Release 2.0's sign-off run (run 039) gives 48.16 mW: the macros' clocked
power is 0.74 mW, the twelve gates draw 5.2 uW and their leaf buffers
6.2 uW, and the logic, registers and tree draw within 0.4 mW of release
1.3's. Each gate came out as ``ICGx1`` driving a ``BUFx24`` leaf.

Floorplan
---------

The die is a 4:1 strip with its long axis east to west, between the channel
sequencers on the south edge and the decoder array on the north edge.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - North band, 42 um high, centred
     - 12 macros upright in six facing pairs, plane-major from west to east,
       pins facing 8 um channels that hold the fill registers and read muxes
   * - North band, west end
     - Parameter storage, ``raker_regs``, reset synchronizers
   * - North band, east end
     - Fill request logic, room for repair
   * - South band
     - Lanes 0 to 5 from west to east; scheduler, queue, ingress gearbox and
       egress control at the centre

Request, sense, ``clk`` and ``rst_n`` pins are on the south edge. The eight
bin groups of ``sense_data`` are spread evenly along the lane row, bin 0 at
the west end, and each lane's 4:1 bin select sits at the lane's input. LLR
pins are on the north edge, the eight cell groups of ``llr_data`` spread the
same way over the lane row, with the egress pack at their port registers and
``llr_valid``, ``llr_ready`` and ``llr_last`` at the centre. A bin or an LLR
then crosses up to about 300 um of the row sideways, with a whole cycle for
it (the sense port register to the lane beat registers, and the lanes' last
register to the LLR port register). Fill and fill
request pins are on the north edge over the macro band. The register port,
``reg_clk``, ``reg_rst_n`` and the scan pins are on the west edge.

Signals use M1 to M7 and power uses M8 and M9 straps over the M1 and M2
rails. One M6 and M7 track in four belongs to the chip's routing over the
block. The outline is fixed at RTL freeze from 52% utilization of the
synthesized cell area plus the macro area.

Slice shift
-----------

The slice shift came into release 1.3 as ECO 1 on release 1.2's database and
is ordinary RTL from release 2.0. In release 1.2 ``CONTROL.LLR_SHIFT``
(``u_regs.control_q``, driven out as ``llr_shift``) went straight to the
quantizer of every lane. A write during a slice changed the LLRs of the beats
in flight, so firmware had to change the shift only while the engine was idle.
Under a sustained workload the engine is never idle. From release 1.3 every
LLR of a slice is quantized with the value that ``CONTROL.LLR_SHIFT`` held
when the slice's shadow load started, the same edge that fixes its parameter
set. Slices still follow each other with no idle lane cycle, and a read of
``CONTROL`` returns the written value at once. The outcomes at the ports are
given in Raker-ICE interface, Parameter sets and Where requests meet.

Registers
~~~~~~~~~

``LOCK``
^^^^^^^^

``lock_q`` is ``LOCK`` as written and read, and the scheduler takes it as
``lock``. It belongs to the firmware, like the parameter sets, so it is
cleared only at an edge at which the core logic reset (``u_core_reset``) and
the register port reset taken into ``clk`` (``u_lock_reset``, a third
``raker_reset_sync``) are both active. A reset of either domain alone keeps
its bits, so a rewrite cut by either stays locked until the firmware clears
its bit, and a read-modify-write of ``LOCK`` by another task after the reset
keeps the bit.

Shift registers
^^^^^^^^^^^^^^^

Four 4-bit registers in ``raker_params`` carry the shift from the register
port to the quantizers, 16 flops in all.

.. list-table::
   :header-rows: 1

   * - Register
     - Loads at an edge with
     - Takes
     - Drives
   * - ``shadow_shift[3:0]``
     - ``load_start``
     - ``llr_shift`` (``CONTROL.LLR_SHIFT``)
     - ``active_shift``
   * - ``active_shift[3:0]``
     - ``param_swap``
     - ``shadow_shift``
     - ``slice_shift``
   * - ``swap_delay[4:1]``
     - Every edge, cleared by the core reset
     - ``param_swap`` into stage 1, each stage into the next
     - Load enable of ``slice_shift`` (stage 4)
   * - ``slice_shift[3:0]``
     - ``swap_delay[4]``
     - ``active_shift``
     - ``llr_shift`` input of every lane (``quantizer_shift``)

``shadow_shift`` thus loads with the shadow copies and ``active_shift`` with
the active copies. ``param_swap`` is high in the cycle in which a slice's
first lane cycle issues, at phase 0 with all six lanes taking new parts.
``u_regs.control_q`` keeps its other load, the read mux, so a read still
returns the written value.

Alignment with the quantizer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing in the lane pipeline stalls. A part issued in cycle c is in stage 1
(``bin_1``, where the mean select reads the active copies) in cycle c + 1,
and at the quantizer (the stage-5 registers ``magnitude_5`` and
``negative_5``, which write ``lane_llr``) in cycle c + 5. Let cycle c be the one in which ``param_swap`` is
high for slice N. The active copies change at edge c + 1 and ``slice_shift``
at edge c + 5. The last part of slice N - 1 issues in cycle c - 1 at the
latest, so it is quantized in cycle c + 4 with the old shift, and the first
part of slice N is quantized in cycle c + 5 with the new one.

.. list-table:: Shift at a slice boundary (cycle c ends at edge c + 1)
   :header-rows: 1

   * - Cycle
     - Last part of slice N - 1
     - First part of slice N
     - Shift registers
   * - c
     - Stage 1, old active copies
     - Issues, ``param_swap`` high
     - ``active_shift`` loads at the end of the cycle
   * - c + 1
     - Stage 2
     - Stage 1, new active copies
     - ``swap_delay[1]`` high
   * - c + 2
     - Stage 3
     - Stage 2
     - ``swap_delay[2]`` high
   * - c + 3
     - Stage 4
     - Stage 3
     - ``swap_delay[3]`` high
   * - c + 4
     - Quantizer, old ``slice_shift``
     - Stage 4
     - ``swap_delay[4]`` high, ``slice_shift`` loads at the end of the cycle
   * - c + 5
     - ``lane_llr``
     - Quantizer, new ``slice_shift``
     -

Two swaps are always a slice apart, at least 2,731 cycles, so
``active_shift`` is still unchanged when ``slice_shift`` takes it. The next
shadow load can start at edge c + 2 at the earliest, after ``active_shift``
has taken the shadow.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - Core reset (``rst_n``)
     - ``swap_delay`` clears, so a pending update of ``slice_shift`` is
       dropped together with the lane valid bits and the beats in flight.
       ``CONTROL`` returns to 0 and the shadow state (load running, shadow
       full, shadow loaded) clears. The first slice after the reset therefore
       starts with a new shadow load, which takes ``CONTROL`` again.
   * - Register port reset (``reg_rst_n``)
     - No effect on the four registers or on ``CONTROL``, whose flops are on
       the ``clk`` side and use the core logic reset. A write that had
       already crossed to the core may still take effect, and the next shadow
       load takes it like any other write.

``shadow_shift``, ``active_shift`` and ``slice_shift`` have no reset, like
the parameter copies, because each is written before any LLR uses it. After
power-up they are unknown until the first slice's load, swap and delayed
load have passed a value through.

Clock and scan
~~~~~~~~~~~~~~

The 16 flops are clocked by ``clk`` with no clock gate, and a hold gate in
front of each D pin keeps the value between loads. They are scan flops like
every other register and are stitched with the rest, so the 8,854 scan flops
make six chains of 1,107 and two of 1,106.

Release 1.3
~~~~~~~~~~~

Release 1.3 added the change to release 1.2's routed database as a
functional ECO (16 flops, 37 gates, 112 nets rerouted, every other cell left
in place), with its own sign-off configuration. How it was built, and which
of its scripts stay for the next functional ECO, is in the integration notes,
Changes in release 1.3.

Timing budgets
--------------

At the slow corner with 5% OCV, the 937 ps period of releases 1.0 to 2.0
less 28 ps of setup uncertainty leaves 909 ps. The budgets at 833 ps are in
1.2 GHz grade. The SRAM has a typical view only and takes a 10%
derate, so its 218 ps clock to output becomes 240 ps. Ports leave 489 ps
(request, sense) and 534 ps (fill, egress) inside the block. SLVT is held to
25% of instances, so synthesis maps with RVT and LVT, and SLVT comes only from
repair. Figures that rest on the SRAM's typical-only view are estimates.

The installed fast RVT library of the simple cells is a later release than
the slow one. On XOR2, XNOR2 and HAxp5 it adds an unconditional non-unate arc
beside the conditional arcs that both libraries share, and OpenSTA, which
keys its corners on the slow library, drops that arc with STA-1111. Each
dropped arc has the same tables as one of the conditional arcs of the fast
library (XOR2xp5 A to Y: 8.32 ps rise and 6.41 ps fall at the first index in
both), and the conditional arcs are kept, so fast-corner hold through these
cells is timed with the fast library's own delays.

The cache read path runs from the macro through its 4:1 mux and up to about
270 um of buffered wire to a lane's plane buffer, about 770 ps. It sets the
floorplan: the macro band is centred, and each plane buffer sits at its lane's
north edge.

1.2 GHz grade
-------------

Release 3.0 runs ``clk`` at 833 ps (1.2 GHz), the rate that keeps pace with a
3,600 MT/s channel. Everything that the interface specifies stays as in
release 2.0: the latency of 8 edges, 2,731 cycles a slice, the credit rule,
fill requests, the register map, the outline, the pins and their order. The
port delays are absolute and hold does not depend on the period, so the same
block also serves the 1.067 GHz grade at 937 ps.

Budgets
~~~~~~~

At the slow corner with 5% OCV, the 833 ps period less 28 ps of setup
uncertainty leaves 805 ps, 104 ps less than at 937 ps. Every path loses the
same 104 ps.

.. list-table::
   :header-rows: 1

   * - Path, before setup
     - 937 ps
     - 833 ps
   * - Register to register
     - 909 ps
     - 805 ps
   * - Request and sense inputs (420 ps outside) to their registers
     - 489 ps
     - 385 ps
   * - Fill inputs, ``llr_ready`` and ``fill_req_ready`` (375 ps outside)
     - 534 ps
     - 430 ps
   * - Registers to every output (375 ps outside)
     - 534 ps
     - 430 ps
   * - Lane stage, data path after placement at SS (target)
     - about 800 ps
     - about 700 ps

The lane target leaves about 100 ps for the setup time of the capturing
flop, the clock tree's OCV and skew, and routing. The register-port
crossings keep their bound of one core period, now 833 ps. No path inside
``clk`` has a multicycle or false-path exception.

Lane stages
~~~~~~~~~~~

A trial of release 2.0's RTL at 833 ps (run 041) failed 407 endpoints after
placement, 337 of them in four lane stages whose data paths were 766 to
800 ps long. Synthesis had built the sums in those stages as ripple carries,
and the plane bit select decoded the binary cell offset in front of a 32:1
mux. The lane arithmetic is therefore rebalanced across the same six
registers. Nothing is added in the pipeline and no register moves across a
port, so the latency stays 8 edges.

.. list-table:: Lane registers and the work in the cycle before each
   :header-rows: 1

   * - Edge
     - Release 2.0
     - Release 3.0
   * - 1 or 2
     - Bin, flag, cell offset (6 bits)
     - Bin, flag, word parity, cell one-hot (32 bits)
   * - +1
     - Plane bit select (32:1 by the offset), mean selects, absolute
       differences; scales taken from the active copy
     - Plane bit select (AND-OR with the one-hot cell), mean selects; the
       selected means, the bin and the scales taken from the active copy
   * - +2
     - Squares d^2, scales passed on
     - Subtract, squares d^2 read from a 128-entry table by the signed
       difference, scales recoded into weights s + 1
   * - +3
     - Metrics (s + 1) d^2
     - Metrics as one add of shifted d^2, then the eight pairwise minima
   * - +4
     - Eight pairwise minima, then six minima of each page bit value
     - Six minima of each page bit value, then the sign and magnitude of
       each raw LLR
   * - +5
     - Sign and magnitude of the difference, rounding shift of the
       magnitude, saturation, sign
     - Rounding shift of the magnitude, saturation, sign

The means and the scales of a lane cycle are both read from the active copy
in the cycle before edge +1, so the whole copy still loads at one edge.
Release 2.0 already formed the sign and magnitude of each raw LLR first and
rounded the magnitude, so moving that subtract ahead of edge +4 changes no
LLR value.

The square needs no absolute value, because (b - m)^2 is the same for either
sign. The table holds the 12-bit square of each 7-bit signed difference, and
synthesis reduces it to a function of seven inputs for each output bit, which
is shallower than the absolute value and the 6x6 multiplier that it
replaces.

The weight s + 1 (1 to 8) is recoded at edge +2 into a shift of d^2 (0 to 3
places) and one extra term of 0, d^2, 2d^2 or -d^2, so 3 = 2 + 1, 5 = 4 + 1,
6 = 4 + 2 and 7 = 8 - 1. The scale product is then a single 15-bit add with
a carry in for the negative term. The result equals (s + 1) d^2 for every
s and d, so the function and the reference model do not change.

Synthesis maps each lane as its own module (``keep_hierarchy`` on
``raker_lane``). Mapped with the rest of the block, the lane arithmetic came
out as ripple carries, because the mapper recovers area on every path shorter
than the deepest logic of the whole netlist. On its own a lane is mapped
against its deepest stage. Placement then repairs setup as before, and every
gate on a path less than 50 ps above zero takes its SLVT flavor, which keeps
its footprint, so that the clock tree's share of the period (about 35 ps in
run 042) is paid in advance.

The quantizer still works in the cycle before edge +5 and reads the shift of
the slice from ``slice_shift``, so the alignment of the shift with a slice's
first lane cycle is unchanged (see Alignment with the quantizer, with the
stage-5 registers now ``magnitude_5`` and ``negative_5``).

Cache read
~~~~~~~~~~

The cache read gets no register after its 4:1 mux. Every read must reach the
lanes' level select in the cycle after the SRAM access, and a register there
would also delay the first beat after a late fill, which ``sense_ready``
would show. The word 0 rule, the read strobe and ``sense_ready`` after a late
word 0 are therefore as in release 2.0.

The path is closed in place. It passed without any change of the macro
clocks or the macro placement: +62.8 ps at SS after the tree in trial c of
run 042, and +43.0 ps on the final database of run 043, whose worst path
starts at the read mux select. Had it failed, the macro clock pins could
arrive up to about 40 ps earlier than the lane flops, with the skew still
within 80 ps. The
macro input paths pay for it in setup and gain it in hold, and the read
paths from the macro outputs gain it in setup and pay for it in hold. Then
the read wire is buffered for speed, and the macros may be placed again
inside the band only if the measured path still fails. For any change of the
macro clocks, setup at SS and hold at FF are reported into every macro input
and from every macro output.

Port paths
~~~~~~~~~~

``sense_valid`` decides the queue pop, the beat count, the credit test and
the gearbox test in its own cycle, with 385 ps left inside the block. In
the first retimed trial (run 042) the pop reached the queue count through 12
gates and failed by 46.9 ps after placement, because synthesis had merged the
last-beat compare of the 11-bit beat count behind ``sense_valid``. In a later
trial it took the accept as the carry in of the count's increment, which
failed by 16.2 ps after the tree. The beat counter therefore holds the number
of the beat after the next one (``beat_next_q``, 1 after the core logic
reset), and two flags beside it say whether the next beat is beat 2,046
(``before_end_q``) or beat 2,047 (``at_end_q``). At each accepted beat the
counter takes its increment and each flag the one before it, all formed from
registers in the previous cycle. The queue count takes the pop as its last
select, and the credit test selects between two compares of the credit count.
The increments and compares behind these selects are kept wires, so that
synthesis cannot fold ``sense_valid`` into them, and each path from the pin
ends in a select between held values. No port takes a later register, since that would change the
latency or the valid/ready timing.

The queue's read pointer is one-hot and resets to slot 0, so the head and
second slots that feed admission, the shadow load and the cache read are
each one AND-OR level from their register. In run 041 the binary pointer's decode limited 58 endpoints.

Parameter copies
~~~~~~~~~~~~~~~~

The active copies are read in the cycle right after they load, by the last
lane cycle of one slice and the first of the next, so the copy-to-select
path stays a one-cycle path. It had no failing endpoint in run 041 or in the
retimed trials, so each lane half keeps its one copy.

Spare cells
-----------

Release 3.1 carries a set of spare gates and flops spread over the logic,
with every input tied, so that a fault found after the base layers are made
can be fixed in metal and vias only. The set has no function, so it is not in
the RTL. The flow inserts it after global placement and finds each spare
again by its name, ``spare_NN_KIND`` with ``NN`` the cluster index.

Clusters
~~~~~~~~

Each cluster holds the smallest drive of each cell in the RVT flavour, and
its own tie cells.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Inputs tied to
   * - ``inv``
     - ``INVx1_ASAP7_75t_R``
     - 2
     - ``tielo``
   * - ``buf``
     - ``BUFx2_ASAP7_75t_R``
     - 1
     - ``tielo``
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_R``
     - 2
     - ``tiehi``
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_R``
     - 2
     - ``tiehi``
   * - ``aoi22``
     - ``AOI22x1_ASAP7_75t_R``
     - 1
     - ``tiehi``
   * - ``oai22``
     - ``OAI22x1_ASAP7_75t_R``
     - 1
     - ``tiehi``
   * - ``xor2``
     - ``XOR2x1_ASAP7_75t_R``
     - 1
     - ``tielo``
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_R``, a 2:1 mux with one spare inverter on the select
     - 1
     - ``tiehi``
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_R``, the scan flop of the scan swap
     - 2
     - ``tielo`` (``CLK``, ``D``, ``SE`` and ``SI``)
   * - ``tielo``, ``tiehi``
     - ``TIELOx1_ASAP7_75t_R``, ``TIEHIx1_ASAP7_75t_R``
     - 1 each
     - none

A cluster is 15 cells in three rows, 1.92 um2 of cells and 2.07 um2 with the
padding rule's site on each side of the flops, ``AOI22``, ``OAI22`` and
``AO22``. The tie-low cell drives 13 pins and the tie-high cell 20. Outputs
stay open. The block resets synchronously, so a used flop takes its reset
from a spare ``NAND2``, ``NOR2`` or ``AO22`` in front of ``D``.

Grid
~~~~

The logic lies in the south band, in the two end regions beside the macro
band and in the six channels between the macro pairs. No spare sits over a
macro or its 1 um halo. A region of height h gets two rows of clusters at h/4
and 3h/4 (one row at h/2 in a channel) and enough columns that half the
pitch plus the row distance stays within 24 um. The other 2 um of the 26 um
limit are kept for the cluster's own extent and for the legalizer, which
moved spares by up to 1.6 um in the first trial.

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Clusters
     - Farthest point from a cluster centre (um)
   * - South band
     - 358.6 x 44.4
     - 14 x 2 (pitch 25.6 um)
     - 23.9
   * - West end
     - 53.9 x 42.0
     - 2 x 2
     - 24.0
   * - East end
     - 54.0 x 42.0
     - 2 x 2
     - 24.0
   * - Channels
     - 6.0 x 42.0 each
     - 6 x 1
     - 24.0

The block thus holds 42 clusters and 630 spare cells, 80.8 um2 of cells
(87.0 um2 with padding). A 30 um pitch would leave 12 columns in the south
band and its corners 26.0 um from their cluster centre, at the limit before
any legalizer move.

A wire of 26 um, half on M3 and half on M4, is about 740 ohm and 4.5 fF by
the kit's layer values. Its own RC delay is under 2 ps, but its load
adds about 29 ps to an ``INVx1`` and about 15 ps to a ``BUFx2`` at SS (their
delay rises 6.4 and 3.3 ps per fF at 10 ps input slew). A fix that crosses
the full distance therefore drives the wire from the spare ``BUFx2`` and must
fit that delay into the slack that the timing report shows at the spot.

Placement and repair
~~~~~~~~~~~~~~~~~~~~

The clusters are set down at their grid points on free sites, clear of the
taps, with the padding rule, and fixed before detailed placement, which then
legalizes the logic around them. Spare gates and tie cells are marked
don't-touch, so that repair, hold fixing, the clock tree and the ECO stage
never size, buffer or move them. The spare flops are fixed but not
don't-touch, because the tree builder stops on a don't-touch flop
(ODB-0370). Their clock pins are tied, so no clock net reaches them, no
timing path starts or ends at them and repair never sees them. The timer
lists their 80 clock pins as unclocked, and the placed-database check of CI
accepts that finding only when it names spare flop clock pins alone. Global
connection skips don't-touch cells, so the spares' supplies are connected
before the flag is set. The scan stitch leaves the spare flops out, and the
eight chains keep release 3.0's lengths.

Using a spare
~~~~~~~~~~~~~

A metal-only fix lists each spare that it connects as ``used`` and each
design cell that it bypasses as ``retired`` in ``flow/spare_changes.txt``,
which is empty in release 3.1. The floorplan and physical targets checks read
that list: a used spare is no longer held to be tied, open and out of the
chains, and a retired cell may drive nothing.

A register bit added by a fix must stay in a chain. A used spare flop is
therefore joined to the nearest chain in metal: its ``SE`` to ``scan_en``,
its ``SI`` from the previous flop's ``QN``, and its ``QN`` to the next flop's
``SI``. That chain grows by one, and the scan flush and the chain check read
the new length. ``SDFHx1`` has only ``QN``, so the chain inverts at the new
flop as at every other.

The flop takes its clock from a leaf net of the register's own clock and
gate as the fix's synthesized netlist names it, and the spare is chosen by
its distance to that net, not to the nearest leaf. In a channel the nearest
leaves are the gated macro clocks, at the west end they may be ``reg_clk`` or
a parameter word's gate, and in the lanes they belong to other stages. The
new pin loads the leaf, so setup and hold are then timed at SS and FF for
every sink of that leaf net.

Cost
~~~~

The spares take 80.8 um2 of cells, which raises the placed density by 0.26%
of the core. They add only leakage to the power figure, as no spare input
toggles: 0.06 uW for the 630 RVT cells at TT in run 048.

ECO 2
-----

Release 3.3 has ``STATUS[13]`` ``STORE_FULL`` in its RTL (``u_regs.store_full_q``)
and layout. This section describes release 3.2, which added the flag as a
metal-only fix on release 3.1's routed database; its files stay in ``eco/``
and ``flow/eco2*`` and run at commit ``827d9ec``.

Release 3.2 adds ``STATUS[13]`` ``STORE_FULL`` (interface, Register map) as a
metal-only fix on release 3.1's routed database. Every cell, its place and
the fill stay as release 3.1 has them, and only spare cells are rewired. The
RTL, model and testbench changes are a patch, ``eco/eco2.patch``, that the
build applies to a copy. Release 3.1's own files stay as they are, so that
``make signoff`` builds release 3.1 first and then applies the fix.

Logic
~~~~~

The flag is one register on the plain ``clk`` with the core-side registers
of ``raker_regs``. Its next state, with ``set`` meaning that the egress credit
count is 0, is

.. code-block:: text

   store_full_next = rst_n & (set | (store_full & ~(core_write & status_selected)))

so a set wins over a clearing write at the same edge. The synthesized
reference names the register ``u_regs.store_full_q``. In the layout it is the
spare ``SDFHx1`` ``spare_29_flop_0``, whose only output is ``QN``, so every
gate below takes the inverted flag.

The read mux of release 3.1 already decodes the ``STATUS`` address for bits
0 to 12. Net ``_07909_``, the output of ``NAND2`` ``_19848_``, is the
complement of ``core_addr_q == 0x04``, and the fix takes its address decode
from there rather than from the eight ``core_addr_q`` outputs. The read term
enters bit 13 at input ``A`` of ``_19846_``, the last ``NAND2`` of that bit,
whose other input carries the critical path. A first trial (run 052) that
decoded the address from the ``core_addr_q`` outputs and put the term after
the old mux output lost 30 ps on every read hold path and 74 ps on bit 13,
and left ``read_hold_q[9]`` at -5.5 ps at SS.

Spare table
~~~~~~~~~~~

``eco/eco2_spares.csv`` lists each pin that changes net, the net it leaves
and the net it joins, and ``flow/eco2_connect.tcl`` checks each row against
the database before it changes anything. The fix uses 9 spares and changes 32
pins.

.. list-table::
   :header-rows: 1

   * - Spare
     - Cluster
     - Function
   * - ``spare_38_inv_0``
     - 38 (channel at x = 161 um)
     - ``set``, the complement of ``u_egress.credit_above_zero``
   * - ``spare_19_buf_0``, ``spare_17_buf_0``, ``spare_15_buf_0``
     - 19, 17, 15 (south band, y = 35 um)
     - Repeaters that carry ``set`` 180 um west
   * - ``spare_15_nor2_0``
     - 15
     - ``core_we_q & status_selected`` from ``_05141_`` (``core_we_q``
       inverted) and ``_07909_``
   * - ``spare_29_aoi22_0``
     - 29 (west end)
     - Flag kept: ``store_full & ~(core_done & write)``
   * - ``spare_29_ao22_0``
     - 29
     - Next state, ``rst_n & (set | kept)``, with ``rst_n`` from
       ``net21021``, the core reset leaf of the west registers
   * - ``spare_29_flop_0``
     - 29
     - The flag, clocked by ``clock_leaf_clk_17_net``
   * - ``spare_15_ao22_0``
     - 15
     - Read term: ``_07808_ & (~status_selected | ~store_full)`` into
       ``_19846_/A``

The flop's clock leaf drives eight bits of the core-side ``dropped_q`` and
``malformed_q`` counters, on the plain ``clk`` tree. Chain 6 passes from
``dropped_q[12]`` to ``dropped_q[13]`` on that leaf, and is cut at
``dropped_q[13]``'s ``SI``. The spare's ``SI`` takes ``dropped_q[12]``'s
output net and its ``QN`` drives ``dropped_q[13]``'s ``SI``, with ``SE`` on
``net24807``, the ``scan_en`` leaf of both. Chain 6 grows from 1,108 to 1,109
flops and turns inverting. The tie nets of clusters 15, 17, 19, 29 and 38 lose
the used inputs, and the unused spares of those clusters stay tied.

Every net that the fix joins lies wholly in M2 to M4 in release 3.1, so none
has a shape on a held layer. The table names 25 nets: 9 that release 3.1
routed and the fix joins, 9 new ones and 7 tie nets.

Routing
~~~~~~~

The stock incremental router moves neighbouring nets and the clock trunks.
``flow/eco2_route.tcl`` therefore works on a scratch database read from the
DEF of the connected design, in which every net outside the table becomes a
special net whose wires are fixed shapes, and routes the 25 nets with M5 as
their top layer. ``flow/eco2_splice.tcl`` writes their wires into the
connected database through the wire encoder and checks each shape against
the scratch database. The final stage of the release flow then writes the
layout. Only M1 to M5 and V1 to V4 change (integration notes, Changes in
3.2).

Timing
~~~~~~

The set path runs from the credit register in the channel at x = 160 um to
the flag in the west end through four spares and about 190 um of wire. The
read term and the clearing decode are local. The loads added to release
3.1's nets are a spare input on each of ``credit_above_zero``, ``_05141_``,
``_07909_``, ``core_done`` and ``_07808_``, two on ``net21021``, and one each
on the clock leaf, the ``scan_en`` leaf and ``dropped_q[12]``'s output. Hold
at FF on the new paths needs no buffer. In run 053, with the sign-off
command's parasitics, the flag's ``D`` had +93.8 ps of setup at SS, read hold
bit 13 +61.4 ps (+76.1 ps in release 3.1), and the two scan links around the
flag +36.9 and +40.7 ps of hold at FF. Each path at SS, TT and FF is in that
run's record.
