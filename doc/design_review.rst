Raker-ICE design review
=======================

The plan was reviewed against the requirements before the specification was
written, and again when the specification changed it. Each row gives the
failing case, its severity, the fix now in the specification, and the
testbench run (``test=NAME``) or flow run that covers it. Testbench runs are
those of ``design.json``; flow runs are recorded in ``runs/``.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``llr_ready`` falls while the registered ``sense_ready`` is still
       high, so a beat enters a frozen ingress register and is lost, and on
       release a beat is sent twice
     - High
     - The lane pipeline never stalls. A credit count in the egress buffer
       admits a sense beat only when a place is free for it, and the store
       holds 10 beats, derived in the specification (Flow control)
     - ``test=stalls``, ``test=workload``
   * - R2
     - A fill that no port asked for is dropped, and the waiting head never
       gets its planes
     - High
     - Fill request stream raised at every allocation; the decoder answers
       only requests
     - ``test=cache``
   * - R3
     - An erased and reprogrammed neighbor hits an old entry
     - High
     - ``INVALIDATE`` command, with marked entries for referenced ones (see
       C2)
     - ``test=invalidate``
   * - R4
     - A partly dropped or malformed transfer marks a plane valid
     - High
     - Write or drop decided at the first beat and held; valid only after
       exactly 256 beats of one tag and plane; no reallocation during a
       transfer
     - ``test=fills``
   * - R5
     - A stall after an SRAM read loses the plane word, since the macro
       drives its output one cycle only
     - High
     - Plane buffers capture on their own read strobe, and the pipeline has
       no stall
     - ``test=stalls`` (``llr_ready`` low at each phase of the read
       period)
   * - R6
     - Ports transfer on the first edge of a reset
     - High
     - Superseded by C4: ports close on a clock edge before the logic is
       reset, so no transfer meets logic in reset
     - ``test=core_reset``, ``test=reg_reset`` (monitors)
   * - R7
     - The (s + 1) d^2 stage misses the period
     - High
     - Square at edge 3, scale at edge 4
     - Placed timing of the full block, ``runs/``
   * - R8
     - A parameter update is seen half old, half new
     - Medium
     - Write-lock bit per set; loads and register writes never interleave
     - ``test=registers``
   * - R9
     - The quantizer is biased toward bit 1
     - Medium
     - Magnitude rounded to nearest, sign restored, saturation at +-7
     - ``test=quantizer``, ``model/raker_model.py --self-test``
   * - R10
     - Two 408-bit buses share the west lane band
     - Medium
     - Active copy and shadow per lane half, loaded over a 64-bit bus
     - Global route overflow between x = 86 and 172 um: 0 markers in the
       window and 0 in the die (run 010, ``make review-grt``). Detailed
       routing of the same database ended with 0 router violations, and the
       final database has none in the window (run 011)
   * - R11
     - The SRAM read run is longer than budgeted
     - Medium
     - Centred macro band, plane buffers at the lanes' north edges; figures
       on the SRAM's typical view are estimates
     - Timing from the plane-2 ``rd_out`` pins to lane 0 at the slow
       corner: worst slack +181.7 ps on global-route parasitics (run 010,
       ``make review-grt``) and +156.2 ps on the final database with
       sign-off's extracted parasitics (run 011); estimates, since the SRAM
       has a typical view only
   * - R12
     - The active-set swap enable comes from an unregistered input
     - Medium
     - Swap at edge 1 from the sense port register
     - Input-budget timing from ``sense_valid``, ``runs/``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - With ``llr_ready`` only registered, the egress register cannot know in
       time whether its beat transferred, so a beat is lost or sent twice at
       full rate. ``fill_req_ready`` has the same fault
     - High
     - ``llr_ready`` and ``fill_req_ready`` enable their port registers
       directly, with ``llr_ready`` at the north centre inside its 534 ps
       budget
     - ``test=stalls``; input budget of ``llr_ready`` in placed timing
   * - C2
     - A request accepted after an invalidate command hits the old entry
       while that entry is still referenced, and each such request extends
       its life
     - High
     - A referenced entry is marked and never hit again; a request for its
       tag waits at the request port until it is invalidated, then misses
     - ``test=invalidate``
   * - C3
     - A malformed transfer leaves its plane missing with no new request, and
       the head waits forever
     - High
     - A malformed written transfer raises a new fill request for its plane
     - ``test=fills``
   * - C4
     - Output gating by an asynchronously asserted reset moves a handshake
       output inside the neighbor's setup window
     - High
     - Reset assertion is synchronized too; ready, valid and acknowledge
       registers clear on a clock edge one edge before the logic behind them
     - ``test=core_reset``, ``test=reg_reset``, ``test=both_resets``

Findings of the specification work
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An entry marked for invalidation before its planes arrive still holds
       the request that allocated it. If it refused fills, that request would
       wait forever
     - High
     - A marked entry still takes planes, and is invalidated once its
       references drop. One whose planes were incomplete at the command
       asks for all three again and takes them from transfers after the
       invalidation's window (row V3-2)
     - ``test=invalidate``, ``inval_mixed_planes``
   * - S2
     - At power-up both register sides start in an unknown state. If the core
       leaves reset before the register side's request level is low and
       synchronized, it performs a spurious register write
     - Medium
     - Both resets held together for at least 6 ``reg_clk`` periods
       (interface, Resets)
     - ``test=both_resets``
   * - S3
     - Two requests in consecutive cycles could both be admitted to the last
       free entry, because ``req_ready`` is registered
     - Medium
     - The request port register holds one request, and ``req_ready`` is
       high only while it is empty
     - ``test=cache``

Findings of the protocol models
-------------------------------

The Murphi models under ``model/murphi`` found two cases that the port rules
did not cover. Both are now rules for the decoder in the interface, and
``test=decoder_rules`` plays each case with a decoder that keeps the rule and
checks the block's outcome.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A fill request for tag T is taken by the decoder after an
       unrequested transfer already filled T. T is invalidated and requested
       again, and the decoder's late answer, read before the erase, is
       written into the new entry
     - High
     - After ``reg_ack`` for an invalidation, the decoder sends only data read
       after the erase for that tag
     - ``test=decoder_rules`` (late answer written into the new entry, slice
       checked against the data after the erase); ``raker_cache_msgs`` (holds
       the rule)
   * - M2
     - A core reset cuts a 257-beat transfer after its first beat, and the
       decoder resumes with 256 beats that look well formed, shifted by one
       word
     - High
     - The decoder abandons the transfer in progress while ``fill_ready`` is
       low
     - ``test=decoder_rules`` (257-beat transfer cut after beat 0, planes sent
       again from their first beat); ``raker_cache_msgs`` (holds the rule)

Six-lane review
---------------

The change from eight lanes to six was reviewed in two steps. Cases S6-1 to
S6-3 were found in the plan before the specification changed, and S6-4 to
S6-8 in the changed specification by a reviewer with no part in it, who
worked the gearbox rules edge by edge and in a cycle model of them. The
pipeline model found M3. Each fix is now in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S6-1
     - A beat's last cells share a lane cycle with the next beat, so with
       ``sense_valid`` low they wait for it and the latency has no bound
       (a pause of g cycles gives 9 + g)
     - High
     - A beat is accepted at the edge before the lane cycle that first needs
       it, the old part of a lane cycle issues at once on its own lane
       valids, and the egress packs straight into the port register. The
       latency is 8 for any ``sense_valid`` pattern (Pipeline)
     - ``test=decoder_rules+pauses`` (pauses of one and two cycles after
       beats of each phase, worst latency 8 over 26,624 beats);
       ``raker_sched_pipe`` (latency exactly 8)
   * - S6-2
     - Lane i takes bin (6t + i) mod 8, so a bin and an LLR position serve
       several lanes, and a position register at one end of the row is fed
       from a lane at the other end
     - Medium
     - Lanes keep one bin parity (a 4:1 select in, a 3:1 select out), the
       pin groups are spread over eighths of the lane row, and each sideways
       run has a whole cycle (Lane cycles, Floorplan)
     - Placed timing of the ingress select and egress pack paths
       (``flow/report_place.tcl``, run 014)
   * - S6-3
     - 70,259 cells less two lanes of 6,000 leaves out the wider plane
       windows and the gearboxes, so an outline from 58,000 cells would be
       small
     - Medium
     - Each window keeps only its lane's parity, and the size and outline
       come from a six-lane synthesis
     - Six-lane synthesis against the estimate (run 014)
   * - S6-4
     - The text gave twelve lane cycles for the gearbox period, which is
       four (24 cells, three beats)
     - Low
     - Corrected (Lane cycles)
     - Reading
   * - S6-5
     - The text put the idle edge of a slice boundary at the four-cell lane
       cycle and said the accept pattern runs on unbroken. The slice ends
       with accept, accept, idle, and beat 0 of the next slice is accepted
       with the four-cell lane cycle
     - Low
     - Corrected in the specification and the interface
     - ``test=cache+slices`` (beat 0 two edges after beat 2,047, 2,731
       cycles a slice); the bench's gearbox model checks ``sense_ready`` at
       every edge
   * - S6-6
     - The pipeline table put the remainder register at edge 0. Loaded at
       the accept edge it holds the next beat's bins when lanes 0 and 1 need
       bins 6 and 7 of the beat before
     - Low
     - The remainder register loads with the lane beat registers at the new
       part of phases 0 and 1 (Pipeline)
     - Every run compares each LLR with the scoreboard;
       ``test=fills+offsets`` checks all 16,384 cells of a slice
   * - S6-7
     - The load enable of the sense port register was not stated. Loading on
       an accepted beat puts ``sense_valid`` on the enables of 48 bin flops
       across the lane row
     - Low
     - The bins load at every edge at which the registered ``sense_ready``
       is high, which the gearbox test makes safe, and only the valid bit
       depends on ``sense_valid`` (Ingress gearbox)
     - ``test=decoder_rules+pauses`` (beats withdrawn while waiting, random
       pauses)
   * - S6-8
     - "Swap" and "take their shadows" disagreed. A swap leaves an old set in
       the shadow that reads as full
     - Low
     - The active copies load their shadows, which are then free (Parameter
       sets)
     - ``test=cache+slices`` (back-to-back slices with different sets)
   * - M3
     - The reference drop comes one edge after a slice's last beat, so a
       request hitting the entry in that edge makes the count the queue
       depth plus one
     - Low
     - The count's range, up to 9 in 4 bits, is stated (Cache state)
     - ``raker_sched_pipe`` (range assertion on the count)

Two risks were raised without a failing case. The plane bit select at the
stage after the beat register grew from 16:1 to 64:1 ahead of the mean
selects, and each of the 192 plane-word bits now runs the whole row to three
lanes. Placed timing at the slow corner and the global route of run 014 cover
them.

ECO 1 review
------------

The ECO 1 section of the specification and the interface rows it changes
were reviewed by a reviewer with no part in them, who got only the
requirements and that text. The reviewer worked back-to-back slices, writes
in a slice's last beats, during a load, while a load waits on a ``LOCK`` bit
and in the cycle a load starts, each reset alone in mid-slice, scan shift and
hold at FF through the plan. Every slice took exactly one shift, the one
``CONTROL`` held at its load start, in each of these cases. The findings
below are gaps in the interface text, the budget and the physical steps.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1-1
     - A ``CONTROL`` write that the core performs and acknowledges just
       before ``rst_n`` is asserted is cleared by the reset, but ``reg_ack``
       still rises on the ``reg_clk`` side, while a write caught one edge
       later is performed again after the reset. The ports look the same in
       both cases, and the window rule predicted the written value for both
     - Medium
     - A row of Where requests meet: a write whose ``reg_ack`` rises after
       ``rst_n`` is asserted leaves 0 or the written value, the order is
       free, and the first slice after the reset uses that value for every
       LLR (interface)
     - ``test=core_reset+gear_resets+shift_reset`` (ten placements of the
       reset in the write's handshake, early and late; the first slice uses
       0 or the written value for every LLR). It showed that a write
       performed again after the reset can land after the first slice's
       load, so that slice used 0 while ``CONTROL`` then read the written
       value, and the row was worded for that
   * - E1-2
     - The interface said that a write during slice N applies from slice
       N + 2, which a write landing one edge after beat 0 of N contradicts,
       named the internal load start in the ``CONTROL`` rows, and did not say
       which side waits when a load meets a parameter-set write
     - Low
     - The rows refer to the port-visible load window, a write applies from
       N + 2 at the earliest, and a parameter-set write waits for a running
       load while a load never waits (interface, Parameter sets)
     - ``test=registers+shift_stream`` checks every slice against the
       window
   * - E1-3
     - The shortest new paths run from a QN straight to an SI pin, 16 new
       SI pins and 8 chain flops behind them, on other clock leaves. The
       budget had hold buffers for the D pins only
     - Medium
     - The ECO times shift mode at FF on its database like func mode, and
       the budget counts hold buffers for SI pins too (specification, ECO 1)
     - Sign-off slack of ``raker_ice_eco1``, shift mode at FF
   * - E1-4
     - Wiring every lane's shift pins to an ``SDFHx1`` output would leave
       six lanes on an x1 driver, a one-cycle path at SS
     - Medium
     - Each bit's lane tree stays whole, and only its root buffer's input
       moves to ``slice_shift``, so no cell is removed
       (``flow/eco1.tcl``)
     - Sign-off electrical and slack of ``raker_ice_eco1``
   * - E1-5
     - Without the kit's padding in the ECO session a new flop could abut an
       existing one, and new wires could take reserved M6 and M7 tracks
     - Medium
     - The ECO session sources the kit's padding before it legalizes the
       new cells, and the reserved tracks are blockages of the database,
       which the router keeps clear. The rule script runs on the ECO
       database
     - Rule counts of ``raker_ice_eco1`` (own check)
   * - E1-6
     - New sinks on a leaf move the arrival of its other flops, and so the
       timing of paths that the ECO did not touch, port registers included.
       The leaves nearest the lanes are gated branches
     - Medium
     - New flops take only leaves that ``clk`` reaches through buffers
       alone, at most four new flops a leaf, and sign-off times every path.
       Goals hold the port skew and clock skew within 2% of release 1.2
     - Sign-off clocks, slack and goals of ``raker_ice_eco1``
   * - E1-7
     - The plan named no bench or model patch, no ECO sign-off configuration
       and no new chain lengths for the scan flush
     - Medium
     - ``eco/eco1.patch`` holds the RTL, bench and model changes,
       ``signoff/raker_ice_eco1.toml`` the frozen table and goals, and the
       scan flush takes planned chain lengths (specification, ECO 1)
     - CI step ``eco1-bench``; ``make signoff``
   * - E1-8
     - The cell budget left out the scan enable net and the gates that
       synthesis gives each held bit, and the net budget did not follow
       from the pins that change
     - Medium
     - The budget is recounted from the resynthesized cones and the ECO's
       own pin changes (specification, ECO 1)
     - Goals ``cells_added``, ``cells_removed``, ``cells_resized``,
       ``cells_moved`` and ``nets_rerouted`` of ``raker_ice_eco1``

The reviewer also asked for an assertion that the next shadow load never
starts before the edge that loads ``active_shift``. It holds by the
scheduler's rules (a load needs the shadow copies empty, which the swap
makes them), but no testbench assertion checks it, because the sign-off
testbench sees only the ports.

Release 2.0 review
------------------

The plan's section on the power respin named two faults of its own first
draft, which put the gate at the macro pin. The specification's section
Macro clock gates was then reviewed by a reviewer with no part in it, who
got only the requirements and that section. The reviewer worked a read and a
fill of one macro back to back, a three-plane read followed by a fill of
another entry, each reset alone in mid-slice with an access in flight, scan
shift, the switch to capture and capture, an unknown ``ce_q`` before the
first reset, hold at FF into every macro input and the gate's enable, skew
and the read path at SS, and the power figures. In every case the macro is
clocked at exactly the edges at which it samples ``ce_in`` high. The findings
are in the timing budget, the text and the power arithmetic.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P2-1
     - A gate at the macro pin makes the macro clock later by the gate's
       delay (about 9.9 ps at FF for ``ICGx5``), so hold from ``we_q[8]`` to
       ``we_in`` of plane 2 entry 0 (+8.7 ps in release 1.3, 30.9 ps of
       common-path credit) goes to about -1.2 ps at FF, and at SS skew rises
       from 59 to about 76 ps and the read path loses 26 ps
     - Medium
     - The gate stands one level below a tap, where the macro's group buffer
       stood, and drives the macro's own leaf buffer. Balancing sizes the
       gate and the leaf to the ``clk`` target. Hold into the macro inputs
       is repaired on the data paths (specification, Macro clock gates)
     - Sign-off FF hold in ``func`` and ``shift``, clock skew and clock-pin
       slew of the release run, and the macro pin arrival table against
       release 1.3
   * - P2-2
     - With the clock gated, ``rd_out`` holds its word, so a plane strobe one
       edge late captures the right word and the locked port-level bench
       passes
     - Low
     - The specification no longer says that ``rd_out`` behaves as before.
       The probe bench's check that each plane buffer half loads exactly one
       edge after its macro read is the test
     - ``make probes`` on the RTL with the strobe one edge late fails
       (``tests/cases/late_plane_strobe.patch``, run 037). The locked bench
       also fails on that form of the fault, 11 of its 12 runs, because the
       late capture comes after the select of a slice's first beat, so the
       claim that it passes did not hold for it
   * - R2-1
     - The gate's enable is clocked one leaf stage ahead of the ``ce_in``
       pin, so it has less than a cycle, and a hold buffer on ``ce_q`` ahead
       of the split would come out of its budget. A missed enable gives no
       macro edge and a wrong but defined word
     - Medium
     - The budget is stated, and a hold buffer on ``ce_q`` may sit only on
       the ``ce_in`` branch (specification, Macro clock gates)
     - Sign-off SS setup at the twelve gate enables against the ``ce_in``
       pins, in the release run's record
   * - R2-2
     - After a write the macro's output holds the old word at the written
       address, not the last word read, so the text on ``rd_out`` and on a
       late strobe was wrong for a read followed by a fill of the same macro
     - Low
     - The text says the word of the last access, and that a late strobe
       passes only when no other access comes between
     - The probe bench's plane buffer check, which judges every load
       whatever comes between (run 037)
   * - R2-3
     - 58.0 mW is 29.5% under 82.25 mW, not 30%, and the power figures rest
       on a typical-only macro view without being marked as estimates
     - Low
     - Both corrected in the specification and in the goal's comment
     - Text only
   * - R2-4
     - The hold figure of the plan (about -1.2 ps) assumed the whole credit
       is lost, but most of it comes from the shared stages above the tap.
       Repair sized before the tree settles, or undone by a later tree
       change, could leave misses
     - Medium
     - Hold is judged on the balanced tree, repaired after it is built and
       again in the ECO stage after any change to it
     - Sign-off FF hold per macro input of the release run
   * - R2-5
     - Before the first reset ``ce_q`` is unknown, so a probe that counts
       macro clock edges would see an unknown edge in every cycle
     - Low
     - The probe bench arms its clock gate checks only after the core
       logic reset has cleared the valid bits, and judges no edge in shift
     - Probe bench macro gate check (run 037)

The release run (run 039) gives the figures that these rows name. Hold at
FF into the macro inputs is at least +7.2 ps (``addr_in``), +9.0 ps
(``ce_in``), +12.1 ps (``wd_in``) and +19.1 ps (``we_in``), repaired on the
data paths, in both modes. The gate enables have at least +348.3 ps of
setup at SS. Clock skew is 60.2 ps at SS and 30.8 ps at FF, clock-pin slew
56.7 ps at TT, and the twelve macro pins arrive within 16.2 ps at SS and
7.1 ps at FF of release 1.3's figures, 4.1 and 1.3 ps later on average
(``runs/039_release_2_0.rst``).

The reviewer also claimed that a fill does not clear an unknown word,
because the ASAP7 view's model ORs the written data into the old word. The
kit's model on this machine writes the word (``mem[addr_in] <= wd_in``), as
does the probe bench's own macro model, so no fix was made.

Mutant survivors
----------------

Sign-off's mutant check leaves three survivors in its draw. Each one changes
a clock gate enable, a reset or an SRAM enable that the specification
states, but no port in any cycle. The sign-off testbench sees the block only
at its ports, because sign-off's design check rejects every hierarchical
reference into ``dut`` and every ``bind`` in the bench, so none of its runs
can fail on these changes. Both bars of the check are met with the three left
alive (29 of 30 and 18 of 20).

.. list-table::
   :header-rows: 1
   :widths: 8 30 37 25

   * - Mutant
     - Change
     - Why no port changes
     - Where it shows
   * - 21
     - ``g_lane[2].u_lane.valid[4]`` stuck at 1 (``raker_lane.v``). The
       clock gates of stages 5 and 6 of lane 2 stay enabled, so those
       registers load at every edge instead of only with a lane cycle part
     - A stage register loaded without a part takes the same minima again,
       since the stage ahead of it is still gated. The LLR register can only
       change with ``LLR_SHIFT``, and the egress reads it only in the cycle
       after the part's own stage 6 edge, when it holds the value it would
       have without the mutant
     - Gated clocks of lane 2, stages 5 and 6 (specification, Pipeline).
       The probe bench's clock gate probe fails on it (run 023)
   * - 93
     - ``u_reg_reset.stage3_rst`` stuck at 0 in the port reset
       (``raker_reset_sync.v``). The register port reset follows stage 2
       alone. It is asserted as before, but the request and ``reg_ack``
       registers leave reset at edge 3 after ``reg_rst_n`` rises instead of
       edge 4, one edge ahead of the logic
     - At the one extra edge the logic reset is still asserted, which holds
       the access start low, and the request level is already 0. The request
       and ``reg_ack`` registers therefore load 0, as they would in reset.
       In ``u_core_reset`` the same change raises ``req_ready`` and
       ``fill_ready`` an edge early, which the reset monitors catch
     - The port reset net of the register side (specification, Clocks and
       resets). The probe bench's reset probe fails on it (run 023)
   * - 102
     - ``word0_read`` stuck at 0 in the update of ``word0_done_q``
       (``raker_scheduler.v``). Word 0 of the next slice's entry is read
       again at every edge from its first read until that slice starts
     - The entry is complete and referenced, so no fill can write it, and
       every read returns the same word into the even half of the plane
       windows, which no cell uses before the slice starts. Admission is
       unchanged, because ``word0_read`` itself stands in for the done flag
     - SRAM enables of the entry's three macros (specification, Cache
       reads). The probe bench's SRAM read probe fails on it (run 023)

A separate probe bench checks these statements on the RTL with hierarchical
monitors. It is ``tb/raker_ice_probe_tb.sv``, run by ``scripts/probe_sim.sh``
as ``make probes`` and as a step of CI. Its clock gate probe watches the
gated clock of every lane stage and plane buffer half and of the cache's
fill, write, fill request and tag registers. Its reset probe compares the
reset inputs of the port registers and the logic with the edges that the
specification numbers, and its SRAM read probe counts the reads of every
macro by word and slice. Each probe passes on the RTL and fails on its
mutation applied with ``sed`` to a copy of the RTL (run 023). Mutant 93 was
applied at the register port's connection to its port reset, because
``raker_reset_sync`` serves both domains. Sign-off's mutant check runs only
the sign-off bench, so it still counts the three as survivors. The probes
run on the RTL only, not on a netlist.

1.2 GHz grade review
--------------------

The plan's section on the 1.2 GHz grade was read against the requirements
first, which gave T3-1 to T3-3. The specification's section 1.2 GHz grade was
then reviewed by a reviewer with no part in it, who got only the
requirements and that section. The reviewer worked a slice boundary with
different sets and shifts in adjacent lane cycles, word 0 of the next slice
after a late fill, ``llr_ready`` stalls, each reset alone in mid-slice, scan
shift and capture, the budgets at SS and hold at FF, the recoded weight for
all 512 pairs of s and d, the registered last-beat flag against the beat
count, the latency and the slice time. The budgets, the recoded weight
(largest metric 31,752 within 15 bits, the negative term exact modulo
2^15), the latency of 8 edges, 2,731 cycles a slice, the one-hot cell
select, the shared pairwise minima and the resets held. The findings are in
the text, in one claim of the timing argument and in what the flow reports.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T3-1
     - A register after the cache read mux brings every read to level
       select two cycles after the access, which the requirements rule out,
       and delays the first beat after a late fill, so ``sense_ready``
       moves. Without it the path is at least 32 ps over the 737.5 ps left
       at SS
     - High
     - No register. The macro clocks may arrive up to about 40 ps early
       with the skew within 80 ps, then the read wire is buffered, and the
       macros move inside the band only if the path still fails
       (specification, 1.2 GHz grade, Cache read)
     - The cache-to-window class of ``scripts/failing_classes.tcl`` at
       every stage (runs 041 to 043: +90.5 ps at placement, +43.0 ps on the
       final database, the macro clocks unchanged; +43.0 ps in run 046),
       and sign-off SS setup and FF hold of runs 044 to 046, all passing
       (release run 046: wd_in setup +101.4 ps at SS, addr_in hold +11.1 ps
       at FF, the worst macro inputs)
   * - T3-2
     - With slices back to back the first cells of slice N read the active
       copy in the cycle right after it loads, so a two-cycle load gives
       them the previous set's means and scales in the far lanes
     - Medium
     - The copy-to-select path stays one cycle. It had no failing endpoint
       in runs 041 and 042, so each lane half keeps its one copy
       (specification, 1.2 GHz grade, Parameter copies)
     - ``test=cache+slices`` and ``test=random`` (back-to-back slices with
       different sets) at 833 ps, and the copy-to-select class at placement
       and after the tree
   * - T3-3
     - The plan set the ``llr_ready`` budget after setup against the
       specification's figure before setup
     - Low
     - 430 ps against 534 ps, both before setup (specification, 1.2 GHz
       grade, Budgets)
     - The ``llr_ready`` class at placement and after the tree
   * - R3-1
     - The reviewer took release 2.0 to round the signed difference, so
       that rounding the magnitude and then applying the sign would change
       negative LLRs (shift 1, raw -3 gives -1 against -2)
     - Rejected
     - Release 2.0's quantizer already formed sign and magnitude and rounded
       the magnitude (its lane RTL at 6488b21). The subtract only moves
       ahead of its register. The section now says so
     - The locked bench's ``test=quantizer`` against the reference model at
       833 ps, 16 of 16 runs passing on the retimed RTL
   * - R3-2
     - Counting carry chains, the worst stage keeps two in series, and the
       section named no change to the adder structure although it blamed
       ripple carries, so nothing supported the 700 ps target
     - Medium
     - Confirmed in run 042: synthesis had built ripple carries in every
       lane stage. Each lane is now kept as its own module through
       synthesis, so that it is mapped against its own deepest stage, the
       squares come from a table, and the gates of every path under 50 ps
       take SLVT at placement (specification, 1.2 GHz grade, Lane stages)
     - Run 042, lane stage tables of trials c, e, h and i
   * - R3-3
     - The table showed the scales registered one edge after the means, so
       no single load edge of the active copy would serve both the last and
       the first lane cycle of two slices
     - Low
     - The table was wrong. Means and scales are both read in the cycle
       before edge +1, as in release 2.0, and the text says so
     - Text only; ``test=cache+slices`` covers the boundary
   * - R3-4
     - The section did not say when ``at_end_q`` clears. Cleared only by
       reset, the first beat of the next slice would pop the queue
     - Low
     - The section gives the next state of the counter and both flags
       (each loaded at an accepted beat from the register before it, cleared
       by the core logic reset), which is the RTL's. The probe bench checks
       both flags against the count at every edge
     - Every locked bench run at 833 ps (a wrong pop breaks the slice
       order) and the probe bench's retimed register probe, which fails on
       ``tests/cases/at_end_clear_missing.patch`` (run 042)
   * - R3-5
     - An all-zero one-hot read pointer after reset selects no head, and
       the queue would deadlock
     - Low
     - The pointer resets to slot 0, and the section says so
     - Every locked bench run, each of which starts from reset, and the
       probe bench's one-hot check, which fails on
       ``tests/cases/read_ptr_reset_zero.patch`` (run 042)
   * - R3-6
     - Earlier macro clocks cost hold on the read paths from the macro
       outputs, which the section did not list among the reported paths
     - Low
     - Setup at SS and hold at FF are reported from every macro output as
       well as into every macro input
     - Sign-off FF hold of the release run, and the read-path rows of its
       record (run 046: setup +63.6 ps at SS and hold +199.5 ps at FF out of
       the macros, worst of the twelve)
   * - R3-7
     - At the same activity a cycle, the power that follows the clock
       grows by 937/833, so the IR drop of release 2.0 must be checked
       again
     - Low
     - Sign-off's IR drop runs on the activity of the 833 ps workload
     - Sign-off ``ir`` of the release run (run 046: 1.53%, 10.7 mV on VSS,
       against 1.34% in release 2.0)

Spare cells review
------------------

The plan's section on the spare cells of release 3.1 was reviewed by a
reviewer with no part in it, who got only the requirements and that section
and worked the tree build, a used spare flop, the skew trace, the grid
against the floorplan and the choice of clock for a used flop through it.
The specification's section Spare cells carries each fix. SP-7 was found
when the insertion first ran.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP-1
     - Every spare marked don't-touch, spare flops included, stops the
       clock tree builder on the first such flop (ODB-0370), so the release
       would not pass the tree stage
     - High
     - Spare gates and tie cells are don't-touch. Spare flops are fixed
       only, with their clock pins tied, so no clock net reaches them. The
       check asks for don't-touch on gates and tie cells only
     - The tree stage of every 3.1 build (runs 047 and 048), and the physical
       targets check's ``spare_fixed`` and ``spare_dont_touch`` on the
       final database
   * - SP-2
     - A used spare flop of the plain type (``DFFHQN``) leaves a functional
       flop outside every chain, and a scan mux made of spare gates takes
       two of a cluster's three mux-capable cells and four gate levels
     - High
     - The spare flops are ``SDFHx1``, the scan swap's type, with ``CLK``,
       ``D``, ``SE`` and ``SI`` tied. A fix joins a used flop to the nearest
       chain in metal, and that chain grows by one
     - The floorplan check's ``spare_not_chained`` and ``scan_chains`` (the
       eight chains keep release 3.0's lengths) in CI and at sign-off. The
       metal-only fix that follows release 3.1 raises a length and runs the
       scan flush on it
   * - SP-3
     - Balancing the sink pair behind the rise of ``clock_skew_ns`` from
       51.2 to 76.5 ps could give back a skew that the flow made on
       purpose, at the cost of the cache read path (+43.0 ps in run 046)
       in a block with +4.3 ps at SS
     - High
     - The pair is traced before the tree changes. A pair skewed on purpose
       stays and is written down as useful skew. Only an unintended one is
       fixed, and the cache read's slack is reported against run 046. The
       trace found the scan lockup latch, timed on its falling edge in
       ``shift`` mode, against the earliest ``clk`` register, with no
       timing path between them. It was not skewed on purpose, so the latch
       now takes its clock from above its leaf (specification, Clock tree)
     - The pair in the record of run 048, with the sink latencies of
       both runs in every mode and corner, and the cache read's slack
       against run 046's
   * - SP-4
     - A 30 um pitch with one cluster per end region and one per channel
       gives about 32 clusters, not 40, and leaves the corners of the
       57 by 42 um end regions about 45 um from their cluster, where the
       register and parameter logic sits
     - Medium
     - Two by two clusters in each end region and one per channel, the
       south band's columns sized to the 26 um limit less 2 um for the
       cluster and the legalizer (14, not 12), no spare
       over a macro or its halo, and a check that no logic cell lies
       farther than 26 um from a cluster
     - The physical targets and floorplan checks' ``spare_distance``, and
       ``tests/cases/spare_cluster_removed.sh``, in which it fails with one
       cluster removed
   * - SP-5
     - A used spare flop tied to its nearest leaf takes a gated macro clock
       in a channel, ``reg_clk`` or a parameter word's gate at the west end,
       or another stage's gate in the lanes, which equivalence or the
       crossings check would fail
     - Medium
     - The flop takes a leaf net of its register's own clock and gate, as
       the fix's synthesized netlist names it, and the spare is chosen by
       distance to that net. Setup and hold are timed at SS and FF for
       every sink of the net
     - ECO 2: the flag flop takes ``clock_leaf_clk_17_net``, a plain
       ``clk`` leaf of the core-side counters, and every sink of that leaf
       is timed at SS, TT and FF in both modes (run 053)
   * - SP-6
     - The spare checks would fail by construction on the first metal-only
       fix, since a used spare is no longer tied and a bypassed gate drives
       nothing
     - Low
     - Each check reads the list of used spares and retired cells in
       ``flow/spare_changes.txt``, which is empty in release 3.1
     - ``tests/cases/spare_bad_list.sh``, in which a line that does not
       parse fails the checks
   * - SP-7
     - Global connection skips don't-touch cells (ODB-0383), so spares
       flagged before it would have no supply connection
     - Medium
     - The insertion connects the supplies first and sets the flag last
     - LVS and the power grid check of the release run

ECO 2 review
------------

The plan's section on ECO 2, the ``STORE_FULL`` flag made in metal on
release 3.1's routed database, was reviewed by a reviewer with no part in it,
who got only the requirements and that section. The flag's next state for a
set, a clearing write, a core reset and a store full for one edge, the set
path's timing, hold at FF on the new paths and the spares of the four west
clusters were worked through and held. E2-1 to E2-5 are that review's
findings. E2-6 to E2-8 were found when the fix was built.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E2-1
     - A full store does not show that the channel waited. When the decoder
       drops ``llr_ready`` two cycles before a burst's last sense beat, the
       last beats are still accepted, the last one takes the ninth place and
       the flag sets, although the sequencer never waits
     - High
     - The register map defines the bit as every place of the LLR store
       claimed, a condition needed before back-pressure can delay the
       channel, with no claim on the slice time. The set term stays off
       ``sense_valid``
     - The patched bench's ``burst_end`` test, which fills the store after a
       burst's last beat and expects the flag set, and fails on release 3.1
   * - E2-2
     - A new scan link from the previous flop's output would leave a shift
       hold buffer on that link without a load, which the loadless check
       fails and the no-cell-removed goal forbids mending
     - Medium
     - The chain is cut at the next flop's ``SI``. The spare's ``SI`` takes
       the net that drove it, and only the link from the spare is new
     - The loadless and chain checks of the ECO level, and shift hold at FF
       on both links: +36.9 ps into the flag's ``SI`` and +40.7 ps into
       ``dropped_q[13]``'s ``SI`` (run 053)
   * - E2-3
     - Routing a changed net again with M5 as its top layer drops its shapes
       on M6 and above, which changes held layers if the net is a root of
       the ``scan_en`` or reset tree
     - Medium
     - The fix joins only local branches that lie wholly in M1 to M5, and
       the spare table names each one. The connect stage stops on a joined
       net with a shape on a held layer
     - The frozen check's held layers and the per-layer GDS comparison
       (only M1 to M5 and V1 to V4 differ, run 053)
   * - E2-4
     - A register port reset can interrupt a clearing write after the core
       side performed it, so ``reg_ack`` never rises but the flag is 0
     - Low
     - The interface's table of requests that meet gives this case: cleared
       if the core side had performed the write
     - The patched bench's ``reg_reset_write`` test, a register port reset
       at each phase of a ``STATUS`` write
   * - E2-5
     - A used spare's inputs leave their cluster's tie nets, which are then
       routed again, so a rerouted-net goal that counts only joined nets
       fails
     - Low
     - The spare table gives for each pin the net it leaves and the net it
       joins, and ``nets_rerouted`` counts both: 25 nets, 7 of them tie nets
     - The frozen check's ``nets_rerouted`` against the goal (25 of at most
       25, run 053)
   * - E2-6
     - The locked testbench fails any ``STATUS`` read whose bits 31:13 are
       not 0. In its run ``core_reset+gear_resets+shift_reset`` the random
       ``llr_ready`` drops fill the store before such a read, so the
       required flag reads 1 and that run fails on the patch
     - High
     - The locked testbench now lets bit 13 read 1 only after an edge with
       nine beats outstanding since the last core reset or ``STATUS`` write
       before the read, and requires bits 31:14 to read 0
     - The locked bench's run ``core_reset+gear_resets+shift_reset`` on
       release 3.3's RTL, which carries the flag
   * - E2-7
     - The scratch router takes the held nets as special wires and does not
       check corner spacing against them, so nine new wire ends came within
       the corner spacing of held wires on M2 and M3, which the sign-off
       routing and DRC checks found
     - Medium
     - The route stage checks the spliced database with the router's own
       checker and routes again around each marker that names a changed
       net, up to four attempts
     - The route stage's check (0 markers on changed nets after three
       attempts) and the sign-off routing and DRC checks (run 053)
   * - E2-8
     - Tapping the eight ``core_addr_q`` outputs for the address decode
       loaded the weak ``QN`` of each flop, and the ``AO22`` after the old
       bit 13 mux lengthened that path, so read hold paths lost up to 30 ps
       and bit 13 lost 74 ps, with ``read_hold_q[9]`` at -5.5 ps at SS
     - High
     - The fix takes the read mux's own ``STATUS`` select (``_07909_``) and
       puts the read term in front of the non-critical input of the last
       gate of bit 13
     - Run 052 (trial) against run 053: read hold paths at release 3.1's
       figures

Release 3.3 review
------------------

Release 3.2 gave wrong LLRs for legal input in three cases, each found by
reasoning over the interface against the RTL and then reproduced in the
project's bench ``tb/raker_ice_cases_tb.sv``. V3-1 to V3-3 are those cases,
V3-4 to V3-6 were found while mending them. Release 3.4 mends V3-4 and V3-5
by the fix of V3-3 given here.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V3-1
     - An entry allocated for an invalidated tag between the command's edge
       and ``reg_ack`` took a plane that the decoder sent from a read before
       the erase, which the interface allows before ``reg_ack``, and requests
       accepted after ``reg_ack`` hit it. The same held with ``ALL``
     - High
     - The command stays in force for fills until the core side sees the
       request fall: a transfer into an entry that it marked or that was
       allocated for its tag is dropped and its plane asked for again
     - ``inval_after_ack``, which fails on release 3.2
   * - V3-2
     - A marked entry kept its valid planes and its fill request, so planes
       from before and after an erase met in one slice
     - High
     - A matching entry with incomplete planes and a reference after the
       command's edge drops its valid planes and asks for all three; a write
       transfer in progress into a matching entry ends without making its
       plane valid
     - ``inval_mixed_planes`` and ``inval_during_transfer``, which fail on
       release 3.2; ``inval_during_transfer`` also fails with the transfer's
       discard removed
   * - V3-3
     - A core reset alone cleared ``LOCK`` in the middle of a locked
       rewrite, and the next slice loaded a set whose first words were new
     - High
     - ``LOCK`` keeps its bits through a reset of either domain alone and is
       cleared only while the core logic reset and the register port reset,
       taken into ``clk`` (``u_lock_reset``), are both active
     - ``lock_core_reset`` and ``lock_reset_before_words``, which fail on
       release 3.2
   * - V3-4
     - With ``LOCK`` cleared by a core reset and the set held by state
       beside it, another task's read-modify-write of ``LOCK`` after the
       reset (it reads 0 and writes its own bit) ended the hold in the middle
       of the rewrite
     - High
     - As V3-3, with no hold beside ``LOCK``. The locked bench's
       ``core_reset`` test reads ``LOCK`` after a core reset alone and
       expects the bits written before it
     - ``lock_rmw_core_reset``, which fails on release 3.3; the locked bench
   * - V3-5
     - A read of ``LOCK`` after a core reset and before the first word of a
       locked rewrite ended the hold, so a slice could load the set in the
       middle of the rewrite
     - High
     - As V3-3
     - ``lock_read_core_reset``, which fails on release 3.3
   * - V3-6
     - Planes that the decoder reads after the erase and sends before the
       command's edge can meet planes read before it in one slice, since
       the engine cannot tell them apart
     - Low
     - None in the block; the interface's Invalidation section states it
     - Not covered by a test

