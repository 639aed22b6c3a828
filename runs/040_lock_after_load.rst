Run 040: a LOCK bit set after the shadow load
==============================================

RTL of commit ``74e87a7`` (unchanged by this run) with the probe bench and
four-state bench of commit ``b69290d``. No layout. Cell models from the
Liberty of ``build/kit/asap7``.

Cause
-----

The scheduler admits the first beat of a slice only when the slice's set is
not locked (``!next_locked`` in ``next_may_start``). A draw of the mutant
check left that term replaced by 1 alive, because no test locks a set after
the shadow load of its slice has ended. A lock set before the load is held
by ``load_start``, which takes the same bit, so only a later lock needs the
admission term.

The interface document says what the ports must show (Raker-ICE interface,
Parameter sets and Where requests meet). While the bit is set, no slice
naming the set starts, so ``sense_ready`` stays low for its first beat. The
slice uses the values that its set had when its shadow load started, so a
set rewritten under the lock after that load reaches the next slice that
names it, not this one. The documents give no bound on how soon the slice
starts once the bit is cleared, and the interface's Requests section lists
the conditions for the queue head to start without the lock.

Late lock probe
---------------

The probe bench queues a flag-clear slice of set 1, waits until
``u_params`` shows the shadow full and idle with set 1 as its source, writes
``LOCK`` = 0x2, rewrites the 13 words of set 1 with their complements, and
clears the bit. ``sense_valid`` is high from the first edge at which the
slice could start until the clear's ``reg_req`` is seen, and every such edge
must have ``sense_ready`` low. The slice must then start within 16 edges of
``reg_ack`` for the clear (a limit of the bench), its active copies must
equal set 1 as loaded, and all its LLR beats must return. This runs twice:
with the engine idle, and behind a streaming slice of set 0, where the load
of set 1 ends while that slice streams and judging starts after its last
beat.

.. list-table::
   :header-rows: 1

   * - Probe bench
     - ``rtl/``
     - ``tests/cases/next_locked_ignored.patch``
   * - ``74e87a7``, without the probe, 937 ps
     - PASS
     - PASS
   * - ``b69290d``, late lock probe, 833 ps
     - PASS: 1,006 edges judged, ``sense_ready`` high at none
     - FAIL: ``sense_ready`` high at 377 and 378 of them

On ``rtl/`` the first beat came 12 edges after the first ``clk`` edge that
saw the clear's ``reg_req`` and 9 edges before ``reg_ack`` rose, in both
cases:

::

    late lock: engine idle: first beat at edge 22059, LOCK clear with reg_req at edge 22047 and reg_ack at edge 22068
    late lock: behind a streaming slice: first beat at edge 28076, LOCK clear with reg_req at edge 28064 and reg_ack at edge 28085
    late lock: 2 of 2 cases judged, 1006 edges with LOCK[1] set and sense_valid high
    probes: late lock PASS
    probes: PASS
    probe sim: PASS

On the patched copy the slice starts under the lock as soon as the gearbox
allows, at edges 21545 and 27047:

::

    late lock: FAIL engine idle: 377 edges with sense_ready high and LOCK[1] set, first at edge 21545, specification no slice naming a locked set starts (interface, Parameter sets)
    late lock: FAIL behind a streaming slice: 378 edges with sense_ready high and LOCK[1] set, first at edge 27047, specification no slice naming a locked set starts (interface, Parameter sets)
    probes: late lock FAIL (4 failures)
    probe sim: FAIL

The other four probes pass on both. Full lines in
``runs/040/late_lock_probe.txt``.

Core clock at 833 ps
--------------------

The probe and four-state benches now run ``clk`` at 833 ps and ``reg_clk``
at 4 ns. ``reg_clk`` still lies half a picosecond off the ``clk`` grid, and
the four-state bench's reset release at 24.1 ns falls 57 ps before a ``clk``
falling edge. Both benches pass. No final database was in the build folder,
so the gate run of ``scripts/xstate_sim.sh`` read the synthesized netlist of
``make synth`` instead, which has no scan chains.

Not checked
-----------

* The probe bench has no LLR reference, so the LLR values of the locked
  slice were not checked. The active copies were compared by hierarchy
  instead, and the LLR beats were counted.
* Both locked slices have the flag clear, so a late lock while word 0 of a
  flag slice is read was not tried.
* A ``CONTROL`` write under the lock was not tried. The interface allows
  the old or the new shift for it, because the window of a locked slice
  stays open until nine edges before its first beat.
* The locked bench, the constraints and the documents still give 937 ps.
