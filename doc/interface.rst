Raker-ICE interface
===================

Raker-ICE takes soft-sense bins of one TLC wordline slice from the channel
sequencer and returns three 4-bit LLRs per cell to the LDPC decoder. Where the
neighbor wordline was programmed later, each cell's level metrics are shifted
by the neighbor's decoded level, which the decoder supplies as three page
planes through the fill port. This page gives everything that is visible at
the ports and registers. Internal structure is in the specification.

Ports
-----

Every port of the ``clk`` domain is registered inside the block, and every
output changes only just after a rising edge of its clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.2 GHz (833 ps), also rated at 1.067 GHz (937 ps)
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1, 1
     - ``clk``
     - Request handshake
   * - ``req_data``
     - in
     - 64
     - ``clk``
     - Request word
   * - ``sense_valid``, ``sense_ready``
     - in, out
     - 1, 1
     - ``clk``
     - Sense beat handshake
   * - ``sense_data``
     - in
     - 48
     - ``clk``
     - Eight 6-bit bins, bin of cell i in bits 6i+5:6i
   * - ``llr_valid``, ``llr_ready``
     - out, in
     - 1, 1
     - ``clk``
     - LLR beat handshake
   * - ``llr_last``
     - out
     - 1
     - ``clk``
     - Marks beat 2,047 of a slice
   * - ``llr_data``
     - out
     - 96
     - ``clk``
     - Eight cells, cell i in bits 12i+11:12i
   * - ``fill_valid``, ``fill_ready``
     - in, out
     - 1, 1
     - ``clk``
     - Plane fill handshake
   * - ``fill_last``
     - in
     - 1
     - ``clk``
     - Marks the last beat of a transfer
   * - ``fill_plane``, ``fill_tag``
     - in
     - 2, 28
     - ``clk``
     - Plane (0 lower, 1 middle, 2 upper) and cache tag of the beat
   * - ``fill_data``
     - in
     - 64
     - ``clk``
     - One plane word, bit j is cell 64w + j of word w
   * - ``fill_req_valid``, ``fill_req_ready``
     - out, in
     - 1, 1
     - ``clk``
     - Fill request handshake
   * - ``fill_req_tag``, ``fill_req_planes``
     - out
     - 28, 3
     - ``clk``
     - Tag and plane mask (bit p asks for plane p)
   * - ``reg_clk``
     - in
     - 1
     -
     - Register clock, 250 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register port reset, active low
   * - ``reg_req``, ``reg_we``
     - in
     - 1, 1
     - ``reg_clk``
     - Access request and write enable
   * - ``reg_addr``, ``reg_wdata``
     - in
     - 8, 32
     - ``reg_clk``
     - Word address and write data
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - ``reg_clk``
     - Acknowledge and read data
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - test
     - Scan shift enable and test mode, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - test
     - Scan chain ends

A data interface transfers one beat at a rising edge of ``clk`` at which its
valid and ready are both high. Once the block drives a valid high, it keeps
the valid and its data unchanged until the beat transfers, unless the core
reset intervenes. The block does not require this of its neighbors, because
each input beat is taken only at a transfer.

While a valid output is low, its data outputs (``llr_data`` and ``llr_last``,
``fill_req_tag`` and ``fill_req_planes``) keep the values of the last beat.
They change only at an edge after which their valid is high, or while the core
is in reset, from the edge that samples ``rst_n`` low until the fourth edge
after it rises. After a core reset ``llr_last`` is 0 until the first
beat, and the other data outputs are unknown until their first beat.

Requests
--------

.. list-table:: Request word
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 23:0
     - Target wordline
     - Not used by the engine
   * - 47:24
     - Neighbor wordline
     - Upper 24 bits of the cache tag
   * - 51:48
     - Slice
     - Lower 4 bits of the cache tag
   * - 53:52
     - Parameter set
     - Set used for every cell of the slice
   * - 54
     - Program-order flag
     - 1 when the neighbor was programmed later
   * - 63:55
     - Reserved
     - Ignored

The cache tag is ``{neighbor, slice}``, 28 bits, the same value that
``fill_tag`` and ``fill_req_tag`` carry. The engine holds up to nine accepted
requests, eight in its queue and one in the request port register, and serves
them strictly in order of acceptance. ``req_ready`` is
high only while the block's request port register is empty, so it is low for
at least one cycle after each accepted request.

A request with the flag clear needs no neighbor data and never touches the
cache. A request with the flag set looks up its tag when it is accepted:

* On a hit it shares the entry that holds the tag.
* On a miss it takes the least recently used entry that has no reference, no
  transfer in progress and no pending invalidation. The entry's planes are
  marked missing, and a fill request for all three planes follows on the
  ``fill_req_`` stream.
* With no such entry, ``req_ready`` stays low until one frees.

After a core reset the entries rank as unused in the order 0, 1, 2, 3, and
invalidation leaves an entry's rank unchanged. A request held at the request
port looks its tag up again in every cycle.

The queue head starts its slice when its flag is clear or its entry holds all
three planes, and when its parameter set is loaded (see Parameter sets). Until
then ``sense_ready`` stays low.

Sense and LLR streams
---------------------

Each slice is exactly 2,048 sense beats, beat k holding cells 8k to 8k+7. The
engine counts the beats and starts the next request's slice after beat 2,047,
so the sequencer must send exactly 2,048 beats per request. The LLR stream
returns one beat for every sense beat, in the same order, with ``llr_last``
high on beat 2,047 of each slice.

.. list-table:: LLR field of cell i
   :header-rows: 1

   * - Bits
     - Page
   * - 12i+3:12i
     - Lower
   * - 12i+7:12i+4
     - Middle
   * - 12i+11:12i+8
     - Upper

Each LLR is a 4-bit two's complement number from -7 to +7; -8 never appears.

The engine computes six cells a cycle, so it takes three sense beats in four
cycles. With both streams unstalled, ``sense_ready`` is high on three cycles
in four (accept, accept, accept, idle). Each slice ends with accept, accept,
idle (beats 2,046 and 2,047), so one slice of 2,048 beats takes 2,731 cycles
(16,384 cells at six a cycle, rounded up), and the next slice's first beat
follows at once. The LLR beat of a sense beat accepted at edge 0 is first driven with
``llr_valid`` just after edge 8, whatever the pattern of ``sense_valid``, as
long as ``llr_ready`` is high. ``llr_ready`` may fall at any time. The engine
stores every beat it has accepted and lowers ``sense_ready`` before its
storage can overflow, so no beat is ever lost or sent twice.

LLR computation
---------------

For a cell with bin x (0 to 63) and neighbor level n, the metric of target
level l (0 to 7) is

.. math::

   m_l = (s_l + 1)\,(x - \mu_{l,n})^2

where :math:`\mu_{l,n}` (6 bits, 0 to 63) and :math:`s_l` (3 bits) come from
the slice's parameter set. n is 0, the erased column, when the request's flag
is clear. Otherwise n is the neighbor's level, decoded from bit 64w + j of
words w of the three planes by the Gray map below. m_l is at most 31,752.

.. list-table:: Gray map (1 is the erased state's value)
   :header-rows: 1

   * - Level
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Lower page (plane 0)
     - 1
     - 1
     - 1
     - 0
     - 0
     - 0
     - 0
     - 1
   * - Middle page (plane 1)
     - 1
     - 1
     - 0
     - 0
     - 1
     - 1
     - 0
     - 0
   * - Upper page (plane 2)
     - 1
     - 0
     - 0
     - 0
     - 0
     - 1
     - 1
     - 1

For page b, the raw LLR is L = min of m_l over levels whose code has b = 1,
minus min of m_l over levels whose code has b = 0 (a signed number of at most
16 bits). With the shift k that the slice took from ``CONTROL.LLR_SHIFT``
when its parameter set was loaded (see Parameter sets), the output is

.. math::

   q = \mathrm{sign}(L)\cdot\min\left(7,\ \left\lfloor (|L| + h) / 2^k \right\rfloor\right),
   \qquad h = 2^{k-1} \text{ for } k > 0,\ h = 0 \text{ for } k = 0

so the magnitude is rounded to nearest with halves away from zero and the
quantizer is symmetric about zero. Every LLR of a slice uses the same k.

Cache and fill port
-------------------

The cache has four entries. Each holds one tag and its three planes of 256
words. The decoder answers each fill request with one transfer per requested
plane, in any order and at any later time. A transfer is a run of beats of
one plane and one tag, ended by the beat with ``fill_last`` high. Beat w of a
transfer is word w of the plane.

``fill_ready`` is high whenever the core is out of reset, so the fill port
never waits. When ``fill_ready`` is low, which happens only in a core
reset, the decoder must abandon the transfer in progress and start any later
transfer from its first beat. A transfer resumed after a reset could
otherwise look well formed with its words shifted. At the first beat of a transfer the engine decides to write or to
drop the whole transfer, and holds that decision until ``fill_last``:

* It writes the transfer when an entry holds the beat's tag and the beat's
  plane is still missing in that entry.
* Otherwise it drops the transfer and counts it in ``FILL_DROPPED``. This
  covers duplicates, tags that no entry holds, planes already valid and
  ``fill_plane`` 3, and transfers that an invalidation in force blocks (see
  Invalidation).

A written transfer makes its plane valid only if it has exactly 256 beats,
with ``fill_last`` on beat 255 and the same tag and plane on every beat. Any
other written transfer is malformed. It is counted in ``FILL_MALFORMED``, its
plane stays missing, and a new fill request for that plane follows, so a
waiting slice still completes once a good transfer arrives. Beats past 255
are never written. A dropped transfer is not checked for its form.

A fill request is raised for every allocation (all three planes), for every
malformed written transfer (its plane), and as Invalidation describes. The
engine keeps one pending request per entry and merges further planes into it
until it is driven on the ``fill_req_`` port. A plane raised after that goes
into the entry's next request. After the request of entry e transfers, the
next goes to the first entry after e, in the order 0, 1, 2, 3, 0, that has a
request pending. After a core reset the first request goes to the
lowest-numbered entry that has one pending. A fill request is first driven
within two edges of its cause (the edge that allocates the entry, the edge of
a malformed transfer's last beat, or an edge that Invalidation names), once
the requests ahead of it in round-robin order have transferred. A decoder that
fills only on request therefore sees every plane it must send.

Invalidation
------------

A write to ``INVALIDATE`` removes one tag, or every tag with ``ALL`` set, for
use after the neighbor block is erased. The command acts at one ``clk`` edge,
the command's edge, after the first ``reg_clk`` edge that samples ``reg_req``
high and before ``reg_ack`` rises. Each entry that holds a matching tag then is
marked for invalidation: it is never hit again, and it is invalidated at the
edge after its last reference drops and its transfer ends, which for an entry
with no reference and no transfer in progress is the edge after the command's
edge. Requests already accepted keep using a marked entry. If all its planes
were valid at the command's edge, it keeps them. Otherwise, if a request
still uses it after the command's edge, it drops its valid planes and the
plane of any transfer in progress, and a fill request for all three planes
follows within two edges. A marked entry that no request uses asks for no
planes. A request for a tag held by a marked entry is held at the request
port (``req_ready`` low) until that entry is invalidated, and then misses,
so it fetches all three planes again.

The command stays in force for fills from the edge before its edge to the
third ``clk`` edge after ``reg_ack`` rises, by when the core side has seen
``reg_req`` low. A transfer whose first beat transfers in that time, into an
entry that the command marks or that is allocated for its tag in that time
(for any tag with ``ALL``), is dropped and counted in ``FILL_DROPPED``, and
its plane is requested again within two edges. A slice therefore takes all
three planes from transfers that started before the command was in force, or
all from transfers that started after ``reg_ack`` rose, and a request
accepted after ``reg_ack`` rose takes them only from the latter.

Fill transfers carry no request number, so the engine cannot tell an old
answer from a new one. Every transfer that the decoder starts for a tag after
``reg_ack`` has risen for an invalidation of that tag must therefore carry
data read after the erase: the decoder must read again, not replay, any
answer that it still holds for the tag. Before ``reg_ack`` it may still answer
from a read that it holds. A plane that it reads after the erase and sends
before the command's edge can meet planes read before the erase in one slice.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Fill beat for the entry being read by the streaming slice
     - Cannot happen. An entry is read only once all its planes are valid,
       and a valid plane drops every transfer.
   * - Transfer that starts while its tag is being allocated
     - A transfer whose first beat transfers after the fill request for its
       plane has transferred is written. One whose first beat transfers
       before that fill request is first driven is dropped when no entry
       held the tag. Between the two the order is free.
   * - Allocation while a transfer into the least recently used entry is in
       progress
     - That entry is skipped. An entry with a transfer in progress is never
       reallocated.
   * - Duplicate transfer, or a tag that no entry holds
     - Dropped and counted. No state changes.
   * - Two requests for one missing tag
     - The second hits the entry allocated for the first and waits for the
       same planes. One fill request is raised.
   * - Register write to the parameter set of a queued or streaming slice
     - A slice uses the values its set had when its shadow load started (see
       Parameter sets for when that is). A
       shadow load never starts while the set's lock bit is 1 and never
       overlaps a register write, so a set rewritten under its lock is seen
       whole, old or new, by every slice. Without the lock the outcome is
       free word by word.
   * - Register write to ``CONTROL.LLR_SHIFT`` acknowledged before a
       slice's shadow load window opens (see Parameter sets)
     - The slice uses the new value for every LLR.
   * - Register write to ``CONTROL.LLR_SHIFT`` whose ``reg_req`` rises after
       a slice's shadow load window closed
     - The slice uses the old value for every LLR. The write applies from
       the first slice whose window opens after ``reg_ack`` rises.
   * - Register write to ``CONTROL.LLR_SHIFT`` in flight inside a slice's
       shadow load window
     - The slice uses the old value or the new one for every LLR. The order
       is free.
   * - Register write to ``CONTROL.LLR_SHIFT`` whose ``reg_ack`` rises after
       ``rst_n`` is asserted
     - ``CONTROL`` holds 0 or the written value after the access ends. A
       write that the core side performs again after the reset counts as a
       write in flight until ``reg_ack`` rises, so the first slice after the
       reset uses 0 or the written value for every LLR, whatever a later
       read returns. The order is free.
   * - Invalidation of a referenced entry
     - See Invalidation. Requests accepted before ``reg_ack`` rises for the
       command may use the old entry; later ones never do.
   * - Transfer for an invalidated tag whose first beat transfers from the
       edge before the command's edge to the third ``clk`` edge after
       ``reg_ack`` rises
     - Dropped, counted and its plane requested again (see Invalidation).
   * - Register read of a counter in the cycle it counts
     - The read returns the value before or after the count; the order is
       free.
   * - Full LLR store at the edge at which the core side performs a write
       to ``STATUS``
     - ``STORE_FULL`` stays 1. A store full only at earlier edges is cleared
       by the write.
   * - Register read of ``STATUS`` at the edge at which ``STORE_FULL`` sets
     - Bit 13 returns 0 or 1; the order is free.
   * - Register port reset during a write to ``STATUS``
     - ``STORE_FULL`` is cleared if the core side had performed the write,
       even when ``reg_ack`` never rises. The core side performs it when the
       first ``reg_clk`` edge that samples ``reg_req`` high comes no later
       than the first edge that samples ``reg_rst_n`` low. Otherwise the flag
       keeps its value.
   * - Register write to ``STATUS`` whose ``reg_ack`` rises after ``rst_n``
       is asserted
     - ``STORE_FULL`` reads 0 once ``reg_ack`` has risen. A write that the
       core side performs again after the reset does so before nine beats
       can be accepted, so it never clears a later full store. The write is
       acknowledged once.

Registers
---------

The register port uses a four-phase handshake on ``reg_clk``. You drive
``reg_addr``, ``reg_we`` and ``reg_wdata`` and raise ``reg_req``, and hold
them until ``reg_ack`` is high. ``reg_rdata`` is valid while ``reg_ack`` is
high. You then lower ``reg_req``, and the engine lowers ``reg_ack`` after it
sees ``reg_req`` low. Raise ``reg_req`` again only after ``reg_ack`` is low.
Counted from the first ``reg_clk`` edge that samples ``reg_req`` high,
``reg_ack`` rises just after edge 5 to 7 in functional mode at the rated
clocks, because the access crosses to ``clk`` and back, and it falls just
after the second edge that samples ``reg_req`` low. In ``scan_mode`` the
access takes longer, and its length is not specified. Addresses are word addresses. Every access is acknowledged. A read
of an unmapped address returns 0, and a write to it is ignored.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x524B4943
     - Block identifier
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - [3:0] ``LLR_SHIFT``, the quantizer shift k. Each slice takes it when
       its shadow load starts, and a read returns the written value at once.
   * - 0x02
     - ``LOCK``
     - RW
     - 0
     - [3:0] write-lock bit of parameter sets 0 to 3
   * - 0x03
     - ``INVALIDATE``
     - WO, reads 0
     -
     - [27:0] ``TAG``, [31] ``ALL``
   * - 0x04
     - ``STATUS``
     - RO, a write clears [13]
     - 0
     - [3:0] entry holds a tag, [7:4] entry marked for invalidation,
       [11:8] requests in the queue, the streaming one included (0 to 8),
       [12] a slice is streaming, [13] ``STORE_FULL``, sticky, set at every
       ``clk`` edge at which the sense beats accepted so far exceed the LLR
       beats transferred so far by nine. A slice leaves [11:8] at the edge
       that accepts its beat 2,047 and drops its entry reference at the next
       edge, and a marked entry is invalidated at the edge after its last
       reference drops and its transfer ends.
   * - 0x05
     - ``FILL_DROPPED``
     - RO, a write clears
     - 0
     - [15:0] dropped transfers, saturating
   * - 0x06
     - ``FILL_MALFORMED``
     - RO, a write clears
     - 0
     - [15:0] malformed written transfers, saturating
   * - 0x10 + 16s + w
     - ``PARAM[s][w]``
     - RW
     - none
     - Word w (0 to 12) of parameter set s (0 to 3)

Bits outside the listed fields read 0, and writes to them are ignored.

The ``STORE_FULL`` flag is set when every place of the LLR store is claimed, that is
when nine sense beats have been accepted whose LLR beats have not yet
transferred. Beats are counted from the end of the last core reset. A full
store holds ``sense_ready`` low, so the flag is a condition that must hold
before back-pressure on ``llr_ready`` can delay the sequencer. It does not
show that a sense beat waited, because the store can also fill after the
last beat of a burst or in a gap of ``sense_valid``. For example, when
``llr_ready`` falls two cycles before the last beat of a burst, the last beats
are still accepted and the last one takes the ninth place. The flag therefore
makes no claim on the slice time. With ``llr_ready`` held high the flag stays
0, because the ten edges of the credit loop accept at most eight beats.

Any write to ``STATUS`` clears the flag, whatever its data, and a set at the
same edge wins. A core reset clears the flag, and a register port reset alone
leaves it as it is. Where requests meet gives the outcome of a reset during a
write to ``STATUS``.

Parameter sets
--------------

A parameter set is 408 bits: bits 6(8l + n) + 5 : 6(8l + n) hold
:math:`\mu_{l,n}`, and bits 384 + 3l + 2 : 384 + 3l hold :math:`s_l`. Word w
of the register map holds bits 32w + 31 : 32w, and bits 31:24 of word 12 read
0. The sets are not cleared by any reset, so you must write a set before a
request names it.

The engine copies a slice's set into a shadow copy, 64 bits a cycle, while the
previous slice streams, and swaps it in at the slice's first beat. To change a
set that queued requests name, set its bit in ``LOCK``, write its 13 words,
and clear the bit. While the bit is set, no slice naming the set starts, and
requests behind it wait. ``LOCK`` belongs to the firmware, like the sets: it
keeps its bits through a core reset alone and through a register port reset
alone, so a rewrite that either reset interrupts stays locked until the
firmware clears the bit, and a read of ``LOCK`` returns the bits written
before the reset. Only the two resets together clear ``LOCK`` (see Resets).

The shadow load starts at one ``clk`` edge, which fixes both the values of the
set and the shift k that the slice takes from ``CONTROL.LLR_SHIFT``. A write
to ``CONTROL`` therefore applies from the first slice whose load starts after
it, while a read returns the written value at once. When the request of slice
N + 1 is already queued and its set is not locked, its load starts two edges
after beat 0 of slice N is accepted. A write whose ``reg_req`` rises after
that edge applies from slice N + 2 at the earliest.

For slice N in request order, the load starts inside the following window of
``clk`` edges. It does not start while the slice's set is locked, which can
only move the start later inside the window. A register write to
a parameter set waits for a running load, and a load never waits for a
register write.

.. list-table:: Shadow load window of slice N
   :header-rows: 1

   * - Bound
     - Edge
   * - Opens
     - Two edges after the later of the edge that accepts slice N's request
       and the edge that accepts beat 0 of slice N - 1 (the request alone for
       the first slice after a core reset)
   * - Closes
     - Nine edges before the edge that accepts beat 0 of slice N

A register write reaches the core after the first ``reg_clk`` edge that
samples ``reg_req`` high and before ``reg_ack`` rises. Slice N uses the value
that ``CONTROL`` holds just before one edge of the window. For a single
write, slice N uses the new value when ``reg_ack`` rises before the edge at
which the window opens, and the old value when ``reg_req`` rises after the
edge at which it closes. A write in flight inside the window may give either.

Resets
------

Each reset is asynchronous at its pin and is synchronized to its own clock in
both directions, so every output changes only just after a clock edge. The
clock must run while its reset is asserted. Number the rising edges of a
domain's clock from the first one that samples its reset low (edge 1). An
edge inside the synchronizer's setup window may or may not count.

* Edges 1 to 3: the ports still work, and beats transferred at these edges are
  discarded by the reset.
* Just after edge 3: every ready, valid and acknowledge output of the domain
  is low.
* Edge 4: the logic behind the ports is reset.

After the reset pin rises, numbered from the first edge that samples it high,
the logic leaves reset at edge 4, and ready and valid outputs may rise just
after edge 4. So no port transfers while the logic behind it is in reset, and
no output changes inside a neighbor's setup window.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Case
     - Minimum low time
     - Reason
   * - ``rst_n`` alone
     - 2 ``clk`` periods (1.7 ns, 0.5 ``reg_clk`` period)
     - One clean sample at the synchronizer; the rest follows by itself
   * - ``reg_rst_n`` alone
     - 2 ``reg_clk`` periods (8 ns, 9.6 ``clk`` periods)
     - As for ``rst_n``
   * - Both together, and at power-up
     - 6 ``reg_clk`` periods each (24 ns, 29 ``clk`` periods)
     - The register side's request must be low and seen by the core side
       before the core leaves reset, about 3 ``reg_clk`` plus 3 ``clk``
       periods

A core reset (``rst_n``) empties the request queue, drops every cache entry
and every pending fill request, ends the fill transfer in progress, and
discards every sense and LLR beat in flight. ``llr_valid`` and
``fill_req_valid`` fall even if their beat has not transferred, so the
decoder must discard a partial slice and repeat any fill request it was
taking. The sequencer must treat every request and beat that was not answered
as lost. ``CONTROL``, the counters and ``STORE_FULL`` return to their reset
values, and ``LOCK`` and the parameter sets are kept. The first slice after
the reset takes ``CONTROL`` at its own shadow load, so it uses k = 0 unless
``CONTROL`` is written first. A register access that the core side had not finished
is performed again after the core reset ends and is then acknowledged, so a
write caught at the reset edge may take effect twice, which is harmless for
every register. An access that the core side had already acknowledged is not
repeated.

A register port reset (``reg_rst_n``) lowers ``reg_ack`` and abandons the
access in progress. A write that had already crossed to the core may still
take effect. If ``reg_req`` is still high at the third edge that samples
``reg_rst_n`` high, the access is performed from edge 4 and acknowledged, so
such a write can take effect twice. The core side keeps working, and
``LOCK`` and the parameter sets are kept.

``LOCK`` is cleared at each ``clk`` edge at which both logic resets are in
force: that of the core, from edge 4 of ``rst_n`` until the logic leaves
reset, and that of ``reg_rst_n`` taken into ``clk`` by a synchronizer of its
own, numbered in the same way in ``clk`` edges that sample ``reg_rst_n``.
Both pins held low together for the length in the table above always give
such an edge; a reset of either pin alone never does.

In ``scan_mode`` each reset pin acts as a synchronous reset of its domain.
Every edge that samples the pin low resets the ports and the logic, so every
ready, valid and acknowledge output of the domain is low just after the first
such edge. The logic runs again from the first edge that samples the pin high,
and ``fill_ready`` is high just after that edge. A register access still
requested then is performed and acknowledged. Change ``scan_mode`` only after
both reset pins have been high for at least four edges of their clocks.

Scan
----

``scan_mode`` and ``scan_en`` are 0 in functional use. With ``scan_mode`` at
1, both clock pins take the 100 MHz tester clock. Eight chains run from
``scan_in[i]`` to ``scan_out[i]``, shifted while ``scan_en`` is 1. The RTL
ties ``scan_out`` low and the chains are stitched in the layout.
