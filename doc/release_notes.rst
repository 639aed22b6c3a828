Raker-ICE release notes
=======================

Raker-ICE is delivered as one flat hard block, ``raker_ice``, in ASAP7, with
six estimation lanes and twelve 256x64 SRAM macros. Release 2.0 and the
releases before it run the core clock ``clk`` at 937 ps (1.067 GHz), and
releases 3.0 to 3.4 run it at 833 ps (1.2 GHz). Each section below gives
what a release changed and the figures of the run that built it, with the
newest release first. What changes for chip integration is listed in the
integration notes, and the records of the runs are listed in the run table.

Release 3.4 (run 060, commit d582491)
-------------------------------------

Release 3.4 is a new build from RTL. It mends two cases in which release
3.3 still gave a torn parameter set after a core reset alone (design
review, rows V3-4 and V3-5): another task's read-modify-write of ``LOCK``
after the reset, or a read of ``LOCK`` before the first word, ended the hold
that release 3.3 kept beside ``LOCK``. ``LOCK`` itself now keeps its bits
through a reset of either domain alone and is cleared only by both
together (interface, Parameter sets and Resets), and the holds beside it
are gone. The locked testbench's ``core_reset`` test now expects ``LOCK``
kept through a core reset alone. The project's bench has a case for each
(``lock_rmw_core_reset``, ``lock_read_core_reset``); both fail on release
3.3's RTL and pass on this one, and all seven cases fail on release 3.2's.

The ECO stage now gives its 3 ps hold floor to the timer in ps, and
straightens a stretch of a failing path that runs out and back (run 058):
the first clean run of this RTL (run 057) left four ``llr_ready`` paths at
-24.1 ps after three ECO rounds, through egress ``OA211`` gates placed
beside the LLR store, and one round with the straightening took setup at
SS to +4.7 ps.

Run 060, ``make signoff`` from a clean checkout of ``d582491``, gave
``SIGNOFF PASS raker_ice`` with every own check passing, the seven cases on
the RTL, on release 3.2's RTL and the two new ones on release 3.3's RTL
among them. Run 059 of ``2efc289`` had failed only on signal slew at SS, on
nets of gates that the straightening moved; ``d582491`` buffers those
inputs beside their drivers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.4
     - Release 3.3
   * - Setup func SS / TT / FF
     - +3.4 / +98.0 / +147.0 ps
     - +8.0 / +106.6 / +156.2 ps
   * - Hold func SS / TT / FF
     - +10.1 / +12.5 / +9.9 ps
     - +11.1 / +13.4 / +10.0 ps
   * - Hold shift at FF
     - +8.9 ps
     - +0.4 ps
   * - ``clock_skew_ns``, ``port_skew_ns``
     - 49.1, 30.7 ps
     - 54.6, 33.7 ps
   * - Clock-pin slew at TT
     - 55.6 ps
     - 56.4 ps
   * - Static IR drop
     - 1.41%
     - 1.61%
   * - Power, workload at TT
     - 51.66 mW
     - 51.38 mW
   * - Scan chains
     - two of 1,110 and six of 1,109 flops (8,874)
     - six of 1,111 and two of 1,110 (8,886)
   * - Latency, slice time
     - 8, 2,731 cycles
     - 8, 2,731 cycles

Release 3.3 (run 056, commit ac7c8d6)
-------------------------------------

Release 3.3 is a new build from RTL. It carries release 3.2's
``STATUS[13]`` ``STORE_FULL`` in its RTL, and mends three cases in which
release 3.2 gave wrong LLRs for legal input (design review, rows V3-1 to
V3-6):

* A request accepted after ``reg_ack`` of ``INVALIDATE`` could use a plane
  that the decoder sent from a read before the erase, into an entry
  allocated for the tag between the command and ``reg_ack``. The command now
  stays in force for fills until the third ``clk`` edge after ``reg_ack``
  rises, and the transfers that it blocks are dropped, counted and asked for
  again (interface, Invalidation).
* A slice could take planes from before and after an erase when the
  invalidation came between its planes. A marked entry whose planes are
  incomplete now drops them and asks for all three again.
* A core reset alone in the middle of a locked parameter rewrite cleared
  ``LOCK``, so the next slice could load a torn set. The set now stays held
  through the reset while ``LOCK`` reads 0 (interface, Parameter sets).

The locked testbench now checks ``STATUS[13]`` against the store, and passes
on the flag. The project's bench ``tb/raker_ice_cases_tb.sv`` has a case for
each mend, one for an invalidation in the middle of a plane's transfer and
one for a core reset before the first word of a locked rewrite; all five
fail on release 3.2's RTL. Release 3.2's ECO files stay in the tree outside the
build and run at commit ``827d9ec``.

Run 056, ``make signoff`` from a clean checkout of ``ac7c8d6``, gave
``SIGNOFF PASS raker_ice`` with every own check passing, the four cases of
that commit on the RTL and on release 3.2's RTL among them. The fifth case
came with ``cf40045``, whose function checks passed on run 056's databases.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.3
     - Release 3.1
   * - Setup func SS / TT / FF
     - +8.0 / +106.6 / +156.2 ps
     - +7.5 / +105.3 / +154.6 ps
   * - Hold func SS / TT / FF
     - +11.1 / +13.4 / +10.0 ps
     - +15.1 / +14.5 / +10.0 ps
   * - Hold shift at FF
     - +0.4 ps
     - +10.0 ps
   * - ``clock_skew_ns``, ``port_skew_ns``
     - 54.6, 33.7 ps
     - 51.0, 32.7 ps
   * - Clock-pin slew at TT
     - 56.4 ps
     - 45.3 ps
   * - Static IR drop
     - 1.61%
     - 1.20%
   * - Power, workload at TT
     - 51.38 mW
     - 51.42 mW
   * - Scan chains
     - six of 1,111 and two of 1,110 flops (8,886)
     - three of 1,109 and five of 1,108 (8,867)
   * - Latency, slice time
     - 8, 2,731 cycles
     - 8, 2,731 cycles

Release 3.2 (ECO 2, run 054, commit 4e2741d), not signed off
-------------------------------------------------------------

Release 3.2 adds ``STATUS[13]`` ``STORE_FULL``, a sticky flag set whenever
every place of the LLR store is claimed and cleared by any write to
``STATUS``, as a metal-only fix on release 3.1's routed database. Nine spare
cells of clusters 15, 17, 19, 29 and 38 are rewired on 25 nets, the flag's
flop joins chain 6, and only M1 to M5 and V1 to V4 change. The RTL, model and
bench changes are a patch in ``eco/`` that the build applies to a copy, and
``make signoff`` builds release 3.1 and then applies the fix. The reasoning is
in the specification, section ECO 2, and the review rows E2-1 to E2-8.

Run 054, ``make signoff`` from a clean checkout, gave ``SIGNOFF PASS
raker_ice`` for release 3.1 and ``SIGNOFF OPEN raker_ice_eco2`` for release
3.2, with every own check passing on both. The sign-off command passes every
check of the ECO level but four, which stand in ``signoff/pending``: the locked testbench fails any ``STATUS`` read
whose bits 31:13 are not 0, and in one of its twelve runs the store fills
before such a read, so the required flag reads 1. The gate-level, coverage
and mutant checks need that run. Release 3.1 stays the signed-off block.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.2
     - Release 3.1
   * - Setup func SS / TT / FF
     - +7.9 / +105.1 / +154.9 ps
     - +7.5 / +105.3 / +154.6 ps
   * - Hold func and shift at FF
     - +10.0 ps
     - +10.0 ps
   * - ``clock_skew_ns``
     - 50.9 ps
     - 51.0 ps
   * - Power, workload at TT
     - 51.43 mW
     - 51.42 mW
   * - Cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 25
     - -
   * - Chain 6
     - 1,109 flops, inverting
     - 1,108 flops

Release 3.1 (run 050, commit f248f0c)
-------------------------------------

Release 3.1 is release 3.0 rebuilt with spare cells for metal-only fixes.
The function, RTL, ports, pins, pin order, LEF abstract, outline, power grid,
clocks, constraints and limits are release 3.0's, and the locked testbench
passes 16 of 16 at 833 ps. Forty-two clusters of 15 tied RVT cells, 630
spares in all, lie over the south band, the two end regions and the six
macro channels, so that every logic cell is within 26 um of a cluster. They
are inserted after global placement, fixed, kept off the scan chains and
clock nets, and listed in the views (``raker_ice_spares.csv``). The reasoning
is in the specification, section Spare cells, and the review rows SP-1 to
SP-7.

The rebuild also cleans the hand-off. The scan stitch removes the buffers
that it leaves without a load (30 in release 3.0), and the physical targets
check fails on any such cell. The scan lockup latch takes its clock from
above its leaf, because it opens on the falling edge, which had set the
sign-off command's ``clock_skew_ns`` at 76.5 ps. The functional SDC states
each period once. The ECO stage moves a gate that lies far off a path that
still fails after the flavor swaps back between its path neighbours, and its
trunk passes take up every trunk net that the signal route moved below M6.
The first clean build (run 048) failed on both of those, run 049 judged the
fixes on its routed database, and run 050 is the release run. The trunk net
that the signal route moves still leaves one clock-layer violation on the
route stage's database, which the ECO stage clears.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 3.0 (run 046)
     - Release 3.1 (run 050)
   * - Setup, func SS, TT, FF
     - +4.3, +101.4, +157.0 ps
     - +7.5, +105.3, +154.6 ps
   * - Hold, func SS, TT, FF
     - +11.4, +12.1, +10.0 ps
     - +15.1, +14.5, +10.0 ps
   * - Hold, shift SS, TT, FF
     - +10.5, +12.8, +8.2 ps
     - +13.8, +13.9, +10.0 ps
   * - ``clock_skew_ns`` of the sign-off command
     - 76.5 ps
     - 51.0 ps
   * - Port registers from the mean arrival
     - 35.7 ps
     - 32.7 ps
   * - Clock-pin slew at TT
     - 55.0 ps
     - 45.3 ps
   * - Power, workload at TT
     - 51.45 mW
     - 51.42 mW
   * - Static IR drop, worst rail
     - 1.53% (10.7 mV)
     - 1.20% (8.4 mV)
   * - Wire length
     - 405,469 um
     - 406,689 um
   * - Placed logic instances
     - 69,479
     - 69,540 and 630 spares
   * - SLVT share
     - 12.18%
     - 11.93%
   * - Scan chains
     - 3 of 1,109 and 5 of 1,108 flops
     - the same lengths, 84 spare flops outside them

Release 3.0 (run 046, commit a70e5ef)
-------------------------------------

Release 3.0 is the 1.2 GHz grade. ``clk`` runs at 833 ps, and the ports,
latency, slice time, credit rule, register map, outline, pins, pin order and
LEF abstract are release 2.0's, so the block is cycle-identical to release
2.0 at its ports. The same block serves the 1.067 GHz grade at 937 ps.

The lane arithmetic is rebalanced over the same six registers. A one-hot
signal selects the cell, the mean select is registered before the subtract,
and the squares are read from a table by the signed difference. The scale is
recoded into a shift and one extra term. The pairwise minima, and the sign
and magnitude of each raw LLR, are formed one stage earlier. The read
pointer of the queue is one-hot, and the beat counter and its last-beat flags
are registers, so that ``sense_valid`` only selects between held values.
Each lane is mapped as a module of its own. Placement gives every gate on a
path within 50 ps of zero slack its SLVT flavor, and the ECO stage sizes up a
weak buffer that drives one of its own slew buffers. The constraints put
``clk`` and every one-period bound at 833 ps, with no exception inside
``clk``. The netlist, GDS, DEF, SPEF, timing models and scan order are new.
The reasoning is in the specification, section 1.2 GHz grade. The records
of release 3.0 are runs 040 to 046, the trials behind it are runs 041 to
045, and the release run is run 046.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0 (run 039, 937 ps)
     - Release 3.0 (run 046, 833 ps)
   * - Setup, func SS
     - +10.1 ps
     - +4.3 ps
   * - Hold, FF, func
     - +7.2 ps
     - +10.0 ps
   * - Hold, FF, shift
     - +7.2 ps
     - +8.2 ps
   * - Power, workload at TT
     - 48.16 mW
     - 51.45 mW
   * - SLVT share
     - 6.70%
     - 12.18%
   * - ``clock_skew_ns`` of the sign-off command
     - 51.2 ps
     - 76.5 ps

Run 046 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
``a70e5ef`` (2 h 15 min on 8 threads). It built the block from synthesis to
its views and gave ``SIGNOFF PASS raker_ice: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record``. ``record`` is not
applicable because ``--record`` wrote ``runs/signoff.csv``. The five goals
pass, among them ``period_clk_ns`` at 0.833 (at most 0.833) and
``power_mw`` at 51.45 (at most 58.0). Every own check passed: the scan flush
against the planned chain lengths (three of 1,109 flops and five of 1,108),
the four-state reset simulation, the rule counts (0, 0 and 0), the clock
skew, the physical targets, the floorplan targets, the routed review and the
abstract against release 1.3 (444 pins, 0 differences). The views were
written and checked (``views: PASS``), and ``signoff/pending`` is empty.

The final database of run 046 is byte for byte the one of run 045, which ran
the ECO stage of commit ``707af16`` again on the routed database of run 044,
so runs 044 to 046 agree in every figure. The record of run 046 gives the
tool's lines, the failing classes at 833 ps before (run 041) and after, the
worst path of each class, hold at FF, the macro inputs, power by group
against release 2.0, the rule counts at every stage and the timing models
against release 2.0's.

Release 2.0 (run 039, commit 6488b21)
-------------------------------------

Each ``raker_sram`` now clocks its macro through ``raker_clock_gate``,
enabled by the registered chip enable and with ``scan_en`` as the test
enable, so that a macro sees a clock edge only in a cycle in which it reads
or writes (specification, section Macro clock gates). The gate is placed in
the macro's channel, one level below a tap, and drives the macro's own leaf
buffer, and the tree balances it like every other gate. The slice shift of
ECO 1 is ordinary RTL now, and the block is built from RTL in one ``make
signoff``. The outline, pins, pin order and LEF abstract equal release
1.3's, and the scan chains keep 1,107 and 1,106 flops.

The power respin follows from run 036, which found that 34.42 mW of release
1.3's 82.25 mW was the clock-edge charge of the macros, spent at every edge
whether a macro was accessed or not. With the gates, the twelve macros draw 0.74 mW of
internal power in the workload, and the fixed 2 mW a macro (24 mW) that
the power figures assume stays. Three recoveries for the logic and the clock tree were
judged at placement and after the tree, and none was taken (run 038).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3 (run 035)
     - Release 2.0 (run 039)
   * - Power, workload at TT
     - 82.25 mW
     - 48.16 mW
   * - Macro, combinational, sequential, clock network
     - 59.97, 11.34, 5.54, 5.39 mW
     - 26.29, 11.05, 5.55, 5.27 mW
   * - Setup, func SS
     - +8.1 ps
     - +10.1 ps
   * - Hold, FF, func and shift
     - +8.7 ps
     - +7.2 ps
   * - Port registers from the mean, SS
     - 32.6 ps
     - 24.9 ps
   * - ``clk`` skew, SS (``clock_skew.tcl``)
     - 59.0 ps
     - 60.2 ps
   * - SRAM clock pins, SS
     - 413.0 to 437.3 ps
     - 421.3 to 440.5 ps
   * - IR drop
     - 1.10%
     - 1.34%
   * - Wire length
     - 420,586 um
     - 419,886 um

Run 039 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
``6488b21`` (2 h 17 min on 8 threads). It gave ``SIGNOFF PASS raker_ice: 28
passed``, with ``record`` not applicable because ``--record`` wrote
``runs/signoff.csv``. The four goals pass, ``power_mw`` at 48.161 against at
most 58. Every own check passed: the scan flush against the planned chain
lengths, the four-state reset simulation, the rule counts (0, 0 and 0), the
clock skew, the physical targets, the floorplan targets, the routed review
and the abstract against release 1.3. The views were written and checked
(``views: PASS``). The commits after ``6488b21`` change records, documents,
a test case, a make target and the messages of the abstract check, which
passes at the head on the views of run 039 (record of run 039).

Release 1.3 (run 035, commit 3f6cff5)
-------------------------------------

ECO 1 changes when ``CONTROL.LLR_SHIFT`` takes effect. A slice takes the
shift when its shadow parameter load starts, the moment that fixes its
parameter set, and keeps it for every LLR, while a read returns the written
value at once. Sixteen flops in ``raker_params`` carry the shift
(specification, section Slice shift). The change is ``eco/eco1.patch``,
applied to a copy of the frozen RTL, bench and model. ``flow/eco1.mk``
resynthesizes the copy with the release settings and adds the new registers
and the 37 gates in front of them to the routed database of release 1.2,
with every start cell fixed. The outline, pins, pin order and LEF abstract
are unchanged, and the scan chains grow to 1,107 and 1,106 flops.

Release 1.3 builds from commit ``d3996c3`` with ``make signoff``. The ECO 1
files named above are in that commit and are no longer in the head.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 (run 032)
     - Release 1.3 (run 035)
   * - Setup, func SS
     - +10.7 ps
     - +8.1 ps
   * - Hold, FF, func and shift
     - +8.7 ps
     - +8.7 ps
   * - Port registers from the mean, SS
     - 32.6 ps
     - 32.6 ps
   * - ``clk`` skew, SS (``clock_skew.tcl``)
     - 59.0 ps
     - 59.0 ps
   * - IR drop, power
     - 1.10%, 82.22 mW
     - 1.10%, 82.25 mW
   * - Cells added, removed, resized, moved
     - \-
     - 53, 0, 0, 0
   * - Nets rerouted
     - \-
     - 112
   * - Wire length
     - 419,700 um
     - 420,586 um

Release 1.2 (run 032, commit ec1b0ba)
-------------------------------------

The clock trunks now route in passes before the signals, each pass in a tool
session of its own. Pass 0 routes every trunk with M2 to M5 open only in a
0.33 um window at each trunk pin. Every shape that it left beyond 1.0 um of
its own pins ran through the window of another trunk in the clock-gate
columns (57 of 57, run 030). Each later pass routes a group of those nets
again, with windows at least 0.1 um apart and M2 to M5 blocked in a 0.5 um
ring around each window, while the other nets keep their wires. The passes
left 49, 23, 11, 3 and 0 nets. After each ECO pass, any trunk net that the
ECO routed again and that left the reach of its pins is routed the same way.
How the flow closes the block is described in the integration notes,
section How the block is built.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1 (run 027)
     - Release 1.2 (run 032)
   * - Own checks
     - Rule counts fail
     - All pass
   * - Clock-layer rule, nets and shapes
     - 85, 103
     - 0, 0 (also 0 after the preroute, route and ECO stages)
   * - Setup, func SS
     - +10.2 ps
     - +10.7 ps
   * - Hold, FF, func and shift
     - +9.0 ps
     - +8.7 ps
   * - Port registers from the mean, SS
     - 32.5 ps
     - 32.6 ps
   * - ``clk`` skew, SS and FF (``clock_skew.tcl``)
     - 59.5 ps, 34.8 ps
     - 59.0 ps, 34.6 ps
   * - ``clock_skew_ns`` of the sign-off command
     - 73.3 ps
     - 70.7 ps
   * - Clock-pin slew, TT
     - 58.6 ps
     - 58.4 ps
   * - IR drop, power
     - 1.10%, 82.25 mW
     - 1.10%, 82.22 mW
   * - Wire length
     - 420,531 um
     - 419,700 um
   * - Flow time, routing
     - Route stage 21 min, on a machine of its own
     - Preroute stage 34 min and route stage 32 min, on a machine shared
       with run 031

Release 1.1 (run 027, commit 81f27a0)
-------------------------------------

Release 1.1 gave ``SIGNOFF PASS`` with 28 checks passed, and the own
clock-layer rule count failed at 85 nets. Its records are in commit
``df4e25f`` and in the record of run 027.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0 (run 018)
     - Release 1.1 (run 027)
   * - Shift hold, FF
     - -0.3 ps
     - +9.0 ps
   * - Port registers from the mean, SS
     - 49.1 ps
     - 32.5 ps
   * - ``clk`` skew, SS
     - 78.8 ps
     - 59.5 ps
   * - IR drop
     - 1.37%
     - 1.10%
   * - Clock-layer rule
     - 138 nets
     - 85 nets

Release 1.0 (run 018, commit 8b53f7a)
-------------------------------------

Release 1.0 gave ``SIGNOFF FAIL`` with 26 checks passed. Shift hold at FF
was missed by 0.3 ps on one endpoint, the port registers at SS were 49.1 ps
from the mean against a limit of 46.85 ps, and the clock-layer rule counted
138 nets.
