Raker-ICE integration
=====================

Raker-ICE is delivered to you as one flat hard block, ``raker_ice``, in ASAP7.
It holds the logic of the wordline interference canceller and twelve
fakeram_256x64 macros, runs on a 1.2 GHz core clock (833 ps, from release
3.0; 1.067 GHz before) and a 250 MHz register clock, and is powered through supply straps on M8 and M9. You route to its
signal pins on M4 and M5 at the die edge, and over it only on the reserved
M6 and M7 tracks. What the ports carry and how they behave is specified in
the interface document.

Release 3.4 is a new build from RTL at the same boundary and 833 ps. It
keeps ``LOCK`` through a reset of either domain alone (interface, Parameter
sets and Resets). Its changes for you are listed below. It is signed off by
run 060, ``make signoff`` on a clean checkout of commit ``d582491``, which
also wrote and checked the views; the sign-off command and every own check
pass.

Release 3.3 is a new build from RTL at the same boundary and 833 ps. It
carries ``STATUS[13]`` ``STORE_FULL`` (interface, Register map) in its RTL,
and it mends how an invalidation meets fills in flight and how a core reset
alone meets a locked parameter rewrite (interface, Invalidation and
Parameter sets). Its changes for you are listed below. It is signed off by
run 056, ``make signoff`` on a clean checkout of commit ``ac7c8d6``, which
also wrote and checked the views; the sign-off command and every own check
pass. The figures of the sections after that list are release 3.0's or 3.1's
where a row names them.

Release 3.2 added ``STORE_FULL`` in metal, by ECO 2 on release 3.1's routed
database with spare cells only, and was not signed off. Release 3.3
replaces it; its ECO files stay in ``eco/`` and ``flow/eco2*`` and run at
commit ``827d9ec``.

Release 3.1 is release 3.0 with 42 clusters of spare cells for metal-only
fixes and a cleaned hand-off, at the same function, boundary and 833 ps. It
is signed off by run 050, ``make signoff`` on a clean checkout of commit
``f248f0c``, which also wrote and checked the views; the sign-off command
and every own check pass. Its changes for you are listed below, and the
figures of the sections after them are release 3.0's, from run 046, unless a
row names another release.

Release 3.0 runs the same function and boundary at 833 ps. It is signed
off by run 046, ``make signoff`` on a clean checkout of commit ``a70e5ef``,
which also wrote and checked the views; the sign-off command and every own
check pass.

Release 2.0 is a new build from RTL with release 1.3's function. Each of
the twelve SRAM macros is now clocked through a clock gate enabled by its
registered chip enable, which takes the block from 82.25 mW to 48.16 mW in
the workload, and release 1.3's slice shift (ECO 1) is part of the RTL. The
outline, pins, pin order and LEF abstract are release 1.3's. Figures of
release 2.0 come from run 039, ``make signoff`` on a clean checkout of
commit ``6488b21``, which also wrote and checked the views; the sign-off
command and every own check pass. Release 1.3 builds from commit
``d3996c3``. The README lists what stays open.

Changes in release 3.4
----------------------

The ports, pin order, outline, LEF abstract, power grid and constraints are
release 3.3's. One behaviour changes, at the register map:

* ``LOCK`` keeps its bits through a core reset alone and through a register
  port reset alone; only both resets together clear it (interface,
  Parameter sets and Resets). A read of ``LOCK`` after a core reset returns
  the bits written before it, so a set whose rewrite a reset cut stays
  locked until the firmware clears its bit, and slices naming it wait until
  then. Firmware that abandons a rewrite after a core reset must still clear
  its bit. Release 3.3's holds beside ``LOCK`` are gone.

.. list-table::
   :header-rows: 1

   * - View or figure
     - Release 3.4 against release 3.3
   * - Outline, pins, pin order, LEF abstract
     - Unchanged: 444 pins and the pin table with 0 differences against
       release 1.3's reference
   * - Netlist, DEF, GDS, SPEF, spare cell list
     - New, a build from RTL. 42 spare clusters of 630 cells, none in use
   * - Timing models
     - New. Against release 3.3's at SS, port group by port group: setup
       arcs -146.2 to +142.1 ps (``reg_rst_n`` into ``clk``, ``rst_n``),
       hold arcs -7.2 to +41.6 ps (``reg_req``, ``fill_tag``), latest
       clock-to-output -29.5 to +59.8 ps (``fill_ready``,
       ``fill_req_planes``). The block meets every port budget at 833 ps
       (run 060)
   * - Scan chains
     - Two of 1,110 and six of 1,109 flops (8,874; 8,886 before); the
       ``reg_clk`` flops lead chain 6. Regenerate your test patterns
   * - Power, workload at TT
     - 51.66 mW (51.38 mW)
   * - Static IR drop, worst rail
     - 1.41% (1.61%)
   * - Skew and slew
     - ``clock_skew_ns`` 49.1 ps (54.6 ps), ``port_skew_ns`` 30.7 ps
       (33.7 ps), clock-pin slew at TT 55.6 ps (56.4 ps); ``clk`` skew at
       SS 58.3 ps, at FF 34.2 ps
   * - Timing at 833 ps
     - Setup func SS/TT/FF +3.4/+98.0/+147.0 ps; hold func +10.1/+12.5/+9.9
       ps; hold shift at FF +8.9 ps (+0.4 ps)

The figures are those of run 060 (``runs/060_release_3_4.rst``, model tables
in ``runs/060``).

Changes in release 3.3
----------------------

The ports, pin order, outline, LEF abstract, power grid and constraints are
release 3.1's. Behaviour changes at the register map and the fill port:

* ``STATUS[13]`` ``STORE_FULL`` (interface, Register map), and a write to
  ``STATUS`` clears it.
* An invalidation stays in force for fills until the third ``clk`` edge
  after its ``reg_ack`` rises; transfers that it blocks are dropped, counted
  in ``FILL_DROPPED`` and asked for again, and an entry that it marks with
  planes missing, while a request still uses it, asks for all three again
  (interface, Invalidation). A
  decoder that answers every fill request sees more requests and drops
  around an invalidation, and no other change.
* A core reset alone clears ``LOCK`` but keeps a set that was locked held
  until the firmware's next access to ``LOCK``, or until a write clears its
  bit when a word was written under it (interface, Parameter sets). Firmware
  that follows the set, write, clear sequence needs no change.

.. list-table::
   :header-rows: 1

   * - View or figure
     - Release 3.3 against release 3.1
   * - Outline, pins, pin order, LEF abstract
     - Unchanged: 444 pins and the pin table with 0 differences against
       release 1.3's reference
   * - Netlist, DEF, GDS, SPEF, spare cell list
     - New, a build from RTL. 42 spare clusters of 630 cells, none in use
   * - Timing models
     - New. Against release 3.1's at SS, port group by port group: setup
       arcs -79.2 to +35.5 ps (``rst_n``, ``fill_valid``), hold arcs -34.7
       to +35.6 ps (``llr_ready``, ``fill_req_ready``), latest
       clock-to-output -62.6 to +44.2 ps (``scan_out``, ``fill_req_valid``).
       ``reg_rst_n`` gains a setup arc to ``clk`` (-89.6 ps at SS), since a
       third reset synchronizer takes it into ``clk`` for the ``LOCK`` hold.
       The block meets every port budget at 833 ps (run 056)
   * - Scan chains
     - Six of 1,111 and two of 1,110 flops (8,886; 8,867 before). Regenerate
       your test patterns
   * - Power, workload at TT
     - 51.38 mW (51.42 mW)
   * - Static IR drop, worst rail
     - 1.61% (1.20%)
   * - Skew and slew
     - ``clock_skew_ns`` 54.6 ps (51.0 ps), ``port_skew_ns`` 33.7 ps
       (32.7 ps), clock-pin slew at TT 56.4 ps (45.3 ps); ``clk`` skew at
       SS 65.0 ps, at FF 37.3 ps
   * - Timing at 833 ps
     - Setup func SS/TT/FF +8.0/+106.6/+156.2 ps; hold func +11.1/+13.4/+10.0
       ps; hold shift at FF +0.4 ps (section Open items)

The figures are those of run 056 (``runs/056_release_3_3.rst``, model tables
in ``runs/056``).

Changes in release 3.2
----------------------

Nothing changes at the ports, pins, pin order, outline, LEF abstract, power
grid or constraints. The register map gains ``STATUS[13]``, and a write to
``STATUS`` now clears it. The masks that the fix changes are M1 to M5 and V1
to V4, from a per-layer comparison of the two GDS files
(``scripts/compare_gds_layers.py``, runs 053 and 054):

.. list-table::
   :header-rows: 1

   * - Layer
     - GDS layer
     - Polygons that differ
   * - M1
     - 19/0
     - 38
   * - V1
     - 21/0
     - 149
   * - M2
     - 20/0
     - 416
   * - V2
     - 25/0
     - 809
   * - M3
     - 30/0
     - 470
   * - V3
     - 35/0
     - 236
   * - M4
     - 40/0
     - 118
   * - V4
     - 45/0
     - 18
   * - M5
     - 50/0
     - 9

Every base layer, the text layers and V5 to M9 are identical.

.. list-table::
   :header-rows: 1

   * - View or figure
     - Release 3.2 against release 3.1
   * - Outline, pins, pin order, LEF abstract, SDC
     - Unchanged; the abstract check against release 1.3 passes
   * - Netlist, DEF, GDS, SPEF
     - New. 9 spare cells connected and 32 pins rewired on 25 nets (the
       specification's section ECO 2 lists them). No cell is added,
       removed, resized or moved
   * - Spare cell list
     - A ``used`` column marks the 9 spares in use
   * - Timing models
     - New, from the release 3.2 database. Port timing moves by under
       1 ps: setup at SS +7.9 ps (+7.5), hold at FF +10.0 ps in both modes
   * - Scan chains
     - Chain 6 has 1,109 flops (1,108) and now inverts, because the flag's
       ``SDFHx1`` joins it between ``dropped_q[12]`` and ``dropped_q[13]``.
       Regenerate your test patterns
   * - Power, workload at TT
     - 51.43 mW (51.42 mW)
   * - Skew
     - ``clock_skew_ns`` 50.9 ps (51.0 ps), ``port_skew_ns`` 32.6 ps
       (32.7 ps)

The figures are those of run 054, ``make signoff`` on a clean checkout of
commit ``4e2741d``, which built release 3.1 (its final database equal to run
050's), applied ECO 2 and wrote and checked both levels' views. Its ECO
database equals that of run 053, which judged the fix first.

Changes in release 3.1
----------------------

Nothing changes at the ports, and the constraints are release 3.0's with each
period stated once. Release 3.0 builds from commit ``a70e5ef``.

.. list-table::
   :header-rows: 1

   * - View or figure
     - Release 3.1 against release 3.0
   * - Outline, pins, pin order, LEF abstract
     - Unchanged: 444 pins and the pin table with 0 differences against
       release 1.3's reference
   * - SDC
     - The same constraints. ``clk_period`` and ``reg_clk_period`` are set
       once, and every one-period bound reads ``clk_period``
   * - Netlist, GDS, DEF, SPEF
     - New. 630 spare cells in 42 clusters (section Spare cells), the 30
       ``BUFx2`` that drove nothing are gone, and the scan lockup latch is
       clocked from above its leaf
   * - Spare cell list
     - New view, ``raker_ice_spares.csv``
   * - Timing models
     - New, at 833 ps. Take both from release 3.1. Against release 3.0's
       at SS, port group by port group: setup arcs -25.8 to +95.9 ps
       (``req_data`` +95.9, ``fill_valid`` -25.8), hold arcs -13.4 to
       +14.0 ps (``llr_ready`` -13.4, ``sense_valid`` +14.0), latest
       clock-to-output -71.7 to +39.2 ps (``fill_req_tag`` -71.7,
       ``llr_data`` +39.2 to 799.9 ps). The block meets every port budget
       below at 833 ps (run 050)
   * - Scan chains
     - Three of 1,109 and five of 1,108 flops as before, stitched anew over
       the new placement. Regenerate your test patterns. The 84 spare flops
       are on no chain
   * - Power, workload at TT
     - 51.42 mW (51.45 mW); the spares leak 0.06 uW
   * - Static IR drop, worst rail
     - 1.20% (1.53%)
   * - ``clk`` insertion at SS
     - 333 to 446 ps at the registers and SRAM clock pins, skew 59.1 ps
       (63.8 ps); the sign-off
       command's ``clock_skew_ns`` 51.0 ps (76.5 ps)

The figures are those of run 050. Its ECO and final databases equal those of
run 049, which judged the ECO fixes on the routed database of run 048.

Changes in release 3.0
----------------------

Release 3.0 is the 1.2 GHz grade: ``clk`` runs at 833 ps, and nothing else
changes at the ports. The latency, the slice time, the credit rule, fill
requests and the register map are release 2.0's, so the block is
cycle-identical to release 2.0 at its ports. The port delays of the
constraints are absolute (request and sense 420 ps, fill, egress and ready
375 ps after the clock), and hold does not depend on the period, so the same
block also serves the 1.067 GHz grade at 937 ps. Release 2.0 builds from
commit ``6488b21``.

.. list-table::
   :header-rows: 1

   * - View or figure
     - Release 3.0 against release 2.0
   * - Outline, pins, pin order, LEF abstract
     - Unchanged: 444 pins and the pin table with 0 differences against
       release 1.3's reference
   * - SDC
     - ``clk`` at 833 ps; the reset, register-crossing and scan bounds at
       one core period, 833 ps. Every port delay as before
   * - Netlist, GDS, DEF, SPEF
     - New. Each of the six lanes is a module of its own in the netlist
       (``raker_lane$raker_ice.g_lane[i].u_lane``), so instance names inside
       a lane read ``g_lane[i].u_lane/...``
   * - Timing models
     - New, at 833 ps. Take both from release 3.0. Against release 2.0's at
       SS, port group by port group: setup arcs -78.2 to +97.6 ps (the
       largest rises: ``scan_in`` on ``reg_clk`` +97.6, ``reg_wdata``
       +85.6, ``rst_n`` +79.8, ``fill_tag`` +61.1), hold arcs -49.3 to
       +75.4 ps (``llr_ready`` +75.4), latest clock-to-output -88.3 to
       +61.3 ps (``fill_req_tag`` +61.3, to 711.1 ps). The block meets every
       port budget below at 833 ps (run 046); at 937 ps each setup path has
       104 ps more, and hold does not depend on the period
   * - Scan chains
     - 8,867 flops, 1,109 in chains 0 to 2 and 1,108 in chains 3 to 7,
       stitched anew. Regenerate your test patterns
   * - Power, workload at TT, at 833 ps
     - 51.45 mW (48.16 mW at 937 ps), 26.37 mW of it counted to the twelve
       macros, 24 mW of that the assumed 2 mW a macro
   * - Static IR drop, worst rail
     - 1.53% (1.34%)
   * - ``clk`` insertion at SS
     - 329 to 443 ps at the registers and SRAM clock pins, skew 63.8 ps
       (60.2 ps)

The figures are those of run 046. Its final database is the one that run
045 built, and run 044 before it differed in one buffer, the port buffer of
``scan_mode``, now a ``BUFx6f``. The tables of the model changes are in the
run record (``runs/046_release_3_0.rst``).

Changes in release 2.0
----------------------

Nothing changes at the ports: the function is release 1.3's, and the gated
macro clocks are not visible outside the block.

.. list-table::
   :header-rows: 1

   * - View or figure
     - Release 2.0 against release 1.3
   * - Outline, pins, pin order, LEF abstract
     - Unchanged. An own check compares the outline, every pin's name,
       direction, use, layer and shape, and the pin table with a reference
       written from release 1.3's views: 444 pins, 0 differences. The view
       checks also find the blockages as before (M1 to M5 blocked, the
       reserved M6 and M7 tracks open and nothing else)
   * - Netlist, GDS, DEF, SPEF
     - New: the block was synthesized, placed and routed again
   * - Timing models
     - New. Take both from release 2.0. Release 1.3's models are not kept
       with the design, so the two were not compared arc by arc; the port
       budgets are met as before, with the port registers within 24.9 ps of
       the mean ``clk`` arrival at SS (32.6 ps in release 1.3), and the
       latest insertion delay (section Clocks) up to 8 ps later
   * - Scan chains
     - The same lengths, 1,107 flops in chains 0 to 5 and 1,106 in chains 6
       and 7, but stitched anew by location, so the order of flops in each
       chain is new. Regenerate your test patterns. In shift every macro
       sees every edge through its gate's test enable, as before, so a fill
       must still follow a scan test before any read
   * - Power, workload at TT
     - 48.16 mW (82.25 mW), of which the sign-off command counts 26.29 mW
       to the twelve macros, 24 mW of that the assumed 2 mW a macro
   * - Static IR drop, worst rail
     - 1.34% (1.10%), still with 2 mW a macro

Changes in release 1.3
-----------------------

ECO 1 changes when ``CONTROL.LLR_SHIFT`` takes effect. Each slice now takes
the shift when its shadow parameter load starts and keeps it for every LLR,
so firmware can write the register at any time, also under a sustained
workload (interface, Parameter sets). Release 1.2 applied a write at once to
the beats in flight. Nothing else at the ports changes.

.. list-table::
   :header-rows: 1

   * - View or figure
     - Release 1.3 against release 1.2
   * - Outline, pins, pin order, LEF abstract
     - Unchanged. The LEF written from the ECO database equals release
       1.2's byte for byte, and so do the pin table and the pin order
   * - Netlist, GDS, DEF, SPEF
     - New. 16 flops and 37 gates added in free sites, no cell of release
       1.2 moved, removed or resized
   * - Timing models
     - New. The largest change of any arc is 10.1 ps at SS (latest
       clock-to-output of ``req_ready``) and 7.6 ps at FF (hold of
       ``req_valid``), because new clock sinks joined leaves that clock
       port registers. Take both models from release 1.3
   * - Scan chains
     - Chains 0 to 5 have 1,107 flops and chains 6 and 7 have 1,106 (1,105
       and 1,104 in release 1.2). Regenerate your test patterns
   * - Power, workload at TT
     - 82.25 mW (82.22 mW)

Views
-----

``make views`` writes every view from the routed database and checks it. By
default it reads ``build/flow/final.odb`` and the flow's final layout and
writes to ``build/views``. ``VIEWS_ODB``, ``VIEWS_GDS``, ``VIEWS_OUT`` and
``VIEWS_KIT`` move the database, layout, output folder and run-time kit, and
``VIEWS_CHECK_ONLY=1`` checks an existing view folder without writing it
again.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``raker_ice.gds``
     - Layout with filler and decap cells, as streamed by the flow. The kit
       has no metal fill rules, so there is no metal fill. The SRAM cell is
       empty, because fakeram_256x64 has an abstract only.
   * - ``raker_ice.v``
     - Netlist without supply pins, taps, fillers or decaps, for simulation
       and timing
   * - ``raker_ice_pwr.v``
     - Netlist with ``VDD``, ``VSS`` and every physical cell, for LVS
   * - ``raker_ice.def``
     - Placed and routed design
   * - ``raker_ice.lef``
     - Abstract: signal pins with their layer and position, ``VDD`` and
       ``VSS`` pins on M8 and M9, M1 to M5 blocked over the die, M6 and M7
       blocked except on the reserved tracks
   * - ``raker_ice_ss.lib``, ``raker_ice_ff.lib``
     - Timing model of functional mode at the SS and FF corners, each
       written in an OpenROAD session of its own, with the port budgets it
       assumes stated at its head
   * - ``raker_ice_ss.spef``, ``raker_ice_ff.spef``
     - Extracted parasitics of the routed design for each corner
   * - ``raker_ice_func.sdc``, ``raker_ice_shift.sdc``
     - Stand-alone block constraints of functional and scan shift mode
   * - ``raker_ice_pin_order.cfg``, ``raker_ice_pins.rst``
     - Pin order as the flow placed it, and the pin table below
   * - ``raker_ice_rules.rpt``
     - Violation counts of the kit rules (clock layers, cell padding,
       reserved tracks) on the routed database
   * - ``raker_ice_model_ss.rpt``, ``raker_ice_model_ff.rpt``
     - Each timing model compared with the routed block at its ports
   * - ``raker_ice_spares.csv``
     - From release 3.1, every spare cell with its cell, cluster, lower-left
       corner in um and orientation (section Spare cells)
   * - ``manifest.txt``
     - Size and SHA-256 of every view, and the database it came from

The corners are those of sign-off: SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
for the cells, with the SRAM's typical view (0.7 V, 25 C) at both. The kit
has one set of extraction rules, so both SPEF files carry the same
parasitics.

``make views`` writes the manifest only once every check below has passed.

.. list-table:: Checks on the views
   :header-rows: 1
   :widths: 30 70

   * - View
     - Check
   * - Abstract and models
     - Read into OpenROAD beside the routed database: outline, class, every
       pin's layer, position and direction, supply pins on M8 and M9, M1 to
       M5 blocked, every reserved M6 and M7 track open and nothing else, and
       each model with every pin of the abstract
   * - Layout
     - Read in KLayout: one top cell, the outline of the die, the filler and
       decap count of the database, every cell drawn except the SRAM, metal
       on M1 to M9
   * - Constraints
     - Each mode read into OpenSTA with the netlist, the SS Liberty and the
       SPEF: no other file read, no sign-off procedure needed, no error or
       warning, every reference register found, no unconstrained endpoint
       or unclocked register
   * - Timing models
     - Compared with the routed block at every port, as described under
       Timing model
   * - Ports
     - The same signal ports in the netlist, abstract, both models and both
       SPEF files

Spare cells
-----------

From release 3.1 the block carries 42 clusters of spare cells for
metal-only fixes, 630 cells in all, spread so that every logic cell lies
within 26 um of a cluster centre: 28 over the south band, four in each end
region beside the macro band and one in each channel between macro pairs.
Each cluster holds two ``INVx1``, one ``BUFx2``, two ``NAND2x1``, two
``NOR2x1``, one ``AOI22x1``, one ``OAI22x1``, one ``XOR2x1``, one ``AO22x1``
and two ``SDFHx1`` scan flops, all RVT, with its own ``TIELOx1`` and
``TIEHIx1``. Every spare input is tied to its cluster's tie cells and every
output is open. The spares are named ``spare_NN_KIND`` (``spare_07_nand2_1``,
for example), are fixed, and the gates and tie cells are don't-touch. They
are in the netlists, DEF and GDS, on no scan chain and no clock net, and
``raker_ice_spares.csv`` lists them. The specification's section Spare cells
derives the set.

A metal-only fix uses the spares as follows.

1. Choose each gate from the list by cluster and distance to the logic it
   joins. A wire of 26 um costs about 15 ps at SS behind a ``BUFx2`` and
   about 29 ps behind an ``INVx1``, which must fit in the slack at the spot.
2. Clear the spare's don't-touch flag, move its inputs from the tie nets to
   the fix's nets, connect its output, and set the flag again. Leave the
   cell where it is, so that the base layers do not change.
3. For a spare flop, take the clock from a leaf net of the register's own
   clock and gate as the fix's netlist names it, not from the nearest leaf,
   and join it to the nearest scan chain in metal: ``SE`` to ``scan_en``,
   ``SI`` from the previous flop's ``QN`` and its ``QN`` to the next flop's
   ``SI``. That chain grows by one flop.
4. List each spare that the fix connects as ``used NAME`` and each design
   cell that it bypasses as ``retired NAME`` in the fix's own list, as
   ``eco/eco2_used_spares.txt`` does for ECO 2. The spare, skew, scan flush
   and loadless-cell checks of the fix's level read that list, and
   ``flow/spare_changes.txt`` stays release 3.1's empty list.
5. Route only the changed nets, and time setup and hold at SS and FF for
   every path through the changed nets and every sink of a leaf net that
   gained a flop. ``flow/eco2.mk`` holds every other net as fixed wiring on
   a scratch database, routes the changed nets up to M5, splices their wires
   back and checks them with the router's checker.

ECO 2 used 9 spares in clusters 15, 17, 19, 29 and 38.

Placing the block
-----------------

Place the block upright (R0) only. The reserved tracks are counted from the
die origin, and the die is not a whole number of track pitches high, so a
mirrored block would put them off your grid. The block's M6 and M7 tracks
start 0.016 um from its origin at a 0.064 um pitch. Place the origin so that
they fall on your own M6 and M7 tracks.

.. list-table::
   :header-rows: 1

   * - Item
     - Release run
   * - Die
     - 362.88 x 90.72 um (32,921 um2)
   * - Instances, of which logic cells
     - 182,183, of which 69,479 logic cells (12 macros) and 112,704 fill, decap, tap and end cells

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Reaches
   * - ``clk``
     - South edge, centre, M5
     - 833 ps (1.2 GHz) from release 3.0, which also serves 937 ps
       (1.067 GHz)
     - The core, the lanes, the cache and its twelve SRAMs
   * - ``reg_clk``
     - West edge, north half, M4
     - 4 ns (250 MHz), asynchronous to ``clk``
     - The register port side of ``raker_regs``
   * - ``scan_clk``
     - Both clock pins, in scan shift mode only
     - 10 ns (100 MHz)
     - Every scan flop

The two clocks are asynchronous and cross only through two-flop
synchronizers inside the block, so you need no timing relation between them.
Both trees are built inside the block from its clock pin, and the timing
models carry their insertion delay as clock tree path arcs. Balance your
clock to the block's pin against the insertion delay below, since every port
budget is measured from the clock at the register nearest the mean arrival.

.. list-table:: Insertion delay and skew
   :header-rows: 1

   * - Clock, corner
     - Arrival at the registers and SRAM clock pins
     - Skew
   * - ``clk``, SS
     - 329 to 443 ps (early 329 to 375, late 379 to 443)
     - 63.8 ps
   * - ``clk``, FF
     - 184 to 247 ps (early 184 to 212, late 212 to 247)
     - 35.4 ps
   * - ``reg_clk``, SS
     - 365 to 458 ps (early 365 to 403, late 417 to 458)
     - 41.5 ps
   * - ``reg_clk``, FF
     - 221 to 268 ps (early 221 to 235, late 253 to 268)
     - 15.3 ps

The skew target is 80 ps, measured by ``scripts/clock_skew.tcl`` on the
routed and extracted database over every register and SRAM clock pin of each
clock (run 046). Both trees are built by ``flow/clock_tree.tcl``: an H-tree
from the clock pin on M6 and M7, and the clock gates of the lanes, cache,
parameter words and the twelve SRAMs at one level. Each SRAM's gate stands
beside the macro's clock pin and drives the macro's own leaf buffer. In
shift mode the tester clock reaches both trees, which are balanced to each
other.

Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the register port side. Each is
asynchronous at its pin, active low and synchronized to its own clock, which
must run while the reset is low. From the first edge that samples the pin
low, every ready, valid and acknowledge output of that domain is low just
after the third edge, and the logic behind it is reset at the fourth. After
the pin rises, the logic leaves reset at the fourth edge. No port transfers
while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - What a reset of it alone does
     - Minimum low time
   * - ``rst_n``
     - Empties the request queue, drops every cache entry and pending fill
       request, ends the fill transfer and discards every sense and LLR beat
       in flight. ``llr_valid`` and ``fill_req_valid`` fall even in mid-beat,
       so the decoder must discard a partial slice and repeat a fill request.
       ``LOCK`` and the parameter sets are kept. An unfinished register
       access is performed again after the reset, then acknowledged.
     - 2 ``clk`` periods (1.7 ns at 833 ps)
   * - ``reg_rst_n``
     - Lowers ``reg_ack`` and abandons the access in progress. A write that
       had crossed to the core may still take effect. The core keeps working,
       and ``LOCK`` and the parameter sets are kept.
     - 2 ``reg_clk`` periods (8 ns)
   * - Both, and at power-up
     - Both domains start clean, and ``LOCK`` is cleared
     - 6 ``reg_clk`` periods each (24 ns)

In the constraints each reset pin is bounded to one core period
(``set_max_delay 833``) into its synchronizer, with no hold check. Drive it
from a flop of your own, or from any source that meets that bound.

Port budgets
------------

The block meets its own paths only if you keep these budgets. An input delay
is the time your logic and wires take before the block's pin, and an output
delay the time after it, both from the clock edge at the block's reference
register. All figures are in ps. Every input is assumed to be driven by a
``BUFx4_ASAP7_75t_R`` and every output to see 5 fF, as in sign-off. The
views' SDC leaves the driver to you.

.. list-table:: Functional mode (``scan_mode`` and ``scan_en`` at 0)
   :header-rows: 1

   * - Interface
     - Inputs, max / min
     - Outputs, max / min
     - Clock
   * - Request ingress (``req_valid``, ``req_data``; ``req_ready``)
     - 420 / 0
     - 375 / 0
     - ``clk``
   * - Sense ingress (``sense_valid``, ``sense_data``; ``sense_ready``)
     - 420 / 0
     - 375 / 0
     - ``clk``
   * - LLR egress (``llr_ready``; ``llr_valid``, ``llr_last``, ``llr_data``)
     - 375 / 0
     - 375 / 0
     - ``clk``
   * - Plane fill (``fill_valid``, ``fill_last``, ``fill_plane``,
       ``fill_tag``, ``fill_data``; ``fill_ready``)
     - 375 / 0
     - 375 / 0
     - ``clk``
   * - Fill request (``fill_req_ready``; ``fill_req_valid``,
       ``fill_req_planes``, ``fill_req_tag``)
     - 375 / 0
     - 375 / 0
     - ``clk``
   * - Register port (``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``;
       ``reg_ack``, ``reg_rdata``)
     - 2000 / 0
     - 2000 / 0
     - ``reg_clk``
   * - Resets (``rst_n``, ``reg_rst_n``)
     - Bounded to 833, no hold
     - 
     - Own clock
   * - Scan (``scan_in``, ``scan_out``)
     - Bounded to 833, no hold
     - Bounded to 833, no hold
     - ``clk``

In scan shift mode every input and output has 4000 / 0 against the 10 ns
``scan_clk``. Both modes use 28 ps of setup and 8 ps of hold uncertainty and
5% on-chip variation.

Scan
----

The block has full scan in eight chains, from ``scan_in[i]`` to
``scan_out[i]`` on the west edge. Only the nine flops of the three reset
synchronizers are outside the chains. The scan flops have an inverted output
only, so a chain inverts when its length is odd: in release 3.4 chains 2 to
7 (1,109 flops) invert.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - Functional
     - 0
     - 0
     - ``clk`` and ``reg_clk``
   * - Scan shift
     - 1
     - 1
     - Tester clock on both clock pins
   * - Capture
     - 1
     - 0
     - Tester clock on both clock pins

Constraints are delivered for functional and scan shift mode. Capture runs
at the tester clock's 10 ns period and is not timed separately.

In ``scan_mode`` both reset pins act as synchronous resets of their domains,
and every clock gate is open while ``scan_en`` is 1. Change ``scan_mode`` only
after both reset pins have been high for four edges of their clocks. The
``reg_clk`` flops lead the chain of the band that holds them (chain 6 in
release 3.4), which passes into the ``clk`` flops through the lockup latch
``scan_lockup_6`` (a ``DLLx1`` clocked by ``reg_clk``, open while it is
low).

.. list-table::
   :header-rows: 1

   * - Item
     - Release run
   * - Scan flops, chain length
     - 8,874 in two chains of 1,110 and six of 1,109, each flushed end to
       end on the final netlist by ``scripts/scan_flush.sh`` (run 057)

Power
-----

``VDD`` and ``VSS`` are pins on M8 and M9. The M9 straps run north to south
over the whole die, 0.8 um wide at a 5.4 um pitch for each net, and reach
the die edge. These are the pins you connect to. The M8 straps run east to
west, 0.24 um wide at a 5.4 um pitch for each net, each over an M2 rail of
its own net, and the abstract also lists their via landings as pin shapes.
The M1 and M2 rails follow the 0.27 um cell rows. Your M8 and M9 grid must
run over the block's straps of the same net and nowhere else over the block.

The static IR-drop limit is 3% per rail for the block and the chip together,
so the block's own drop counts against your share. The block's figure was
computed with every strap fed at the M9 pins and 2 mW for each SRAM macro,
which is an assumed figure for the fake macro, not a characterized one.

.. list-table::
   :header-rows: 1

   * - Item
     - Release run
   * - Static IR drop, worst rail, 2 mW per macro
     - 1.53% (10.7 mV, VSS; 1.22% on VDD)
   * - Power (sign-off's figure at TT, workload at 833 ps)
     - 51.45 mW for the workload, of which sign-off counts 26.37 mW to the
       twelve macros, 24 mW of it assumed

Routing over the block
----------------------

Signals use M1 to M7 inside the block. One M6 and one M7 track in four is
yours: the tracks whose index counts 3 mod 4 from the die origin, on the
kit's 0.064 um grids that start at 0.016 um. The abstract leaves a band of
0.096 um open on each (the 0.032 um wire and its spacing on both sides) and
blocks the rest of M6 and M7. Route across the block only on these tracks, at
minimum width, with no via down to M5. M8 and M9 carry only the block's
supply pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Reserved tracks
   * - M6
     - East to west
     - 354 of 1,418
   * - M7
     - North to south
     - 1,417 of 5,670

``raker_ice_rules.rpt`` gives the count of block shapes on these tracks,
which must be zero: it is 0 in the release run.

Timing model
------------

Each model is written by ``write_timing_model`` from the routed database, its
SPEF and ``raker_ice_func.sdc``, with one corner loaded. It contains:

* a setup and a hold arc from each input to its clock, measured at the clock
  pin, so they include the insertion delay
* a clock-to-output table against output load for each output
* the insertion delay of ``clk`` and ``reg_clk`` as clock tree path arcs
* the load that each pin presents

It leaves out on-chip variation, clock uncertainty and the 10% SRAM derate,
which you must apply at the top level. It describes functional mode only.
Its clock-to-output table holds the latest arrival, so a hold check at your
receiving flops sees the block's outputs later than they can be. Use the
earliest clock-to-output from ``raker_ice_model_ff.rpt`` for hold. The set
and hold arcs are scalar, taken with an ideal input edge. The reset and scan
arcs stand for the one-period bounds of the constraints, not for real setup
checks.

Both models were compared with the routed block at every port. Each port was
timed in both with the clock propagated from its pin, every port budget at
zero, no derate, an ideal input edge and 5 fF on each output, keeping the
constraints' hold exceptions on the reset and scan ports. Setup, hold and the
latest clock-to-output must agree within 2 ps, except that the latest
clock-to-output may run up to 20 ps late, which is pessimistic for you. The
earliest clock-to-output is listed only. Every difference beyond 2 ps is
listed in ``raker_ice_model_ss.rpt`` and ``raker_ice_model_ff.rpt``.

.. list-table:: Model minus block, release run
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Setup and hold arcs
     - Within 0.1 ps at every input
     - Within 0.1 ps at every input
   * - Latest clock-to-output
     - +2.3 to +16.0 ps, ``scan_out`` +15.1 to +18.2 ps
     - +5.2 to +7.4 ps at the ports listed beyond 2 ps (12 more within
       2 ps), ``scan_out`` +7.2 to +7.6 ps
   * - Earliest clock-to-output (not modelled)
     - +27.2 to +46.3 ps
     - +14.3 to +23.0 ps

Every latest clock-to-output lies within the 20 ps allowance, so ``make
views`` passes at both corners. The model's output tables treat the block's
output net as a lumped load, so they add more delay for your load than the
block's resistive nets do.

Inside the block, hold at FF is +10.0 ps in functional mode and +8.2 ps in
scan shift (run 046). Timed flat inside a top level, with the top's clock
and parasitics, hold inside a block can read a few ps worse than the block
alone, so run a flat hold check at FF on the top as well as the model-based
one.

How the block is built
----------------------

This section says how the flow closes the block, for anyone who rebuilds it
or changes the flow. ``make signoff`` runs every stage below from a clean
checkout.

* Size and outline: six estimation lanes, since the eight-lane RTL
  synthesized to 70,259 cells against an estimate of about 47,000 (the
  specification's opening section gives the reasoning). The RTL is frozen at
  commit ``9b10ba6``, and the outline is fixed from 52% starting
  utilization at a 4:1 aspect (``flow/outline.mk``; the specification's
  Floorplan section).
* Clock trees (``flow/clock_tree.tcl``): an H-tree from each clock pin on M6
  and M7, with the clock gates of the lanes, cache and parameter words at one
  level and the twelve SRAM clock pins as sinks from the start. The trunk
  nets get a non-default rule and the first pick of M6 and M7 in global
  routing (runs 015, 016). Each gate's leaf buffers stand in the rows beside
  it, inputs under its output, so that the gate net stays within pin reach
  (run 021).
* Clock pre-route (``flow/preroute.sh``, ``flow/preroute_stage.tcl``): the
  trunk nets route alone before the signals, in passes of one tool session
  each, since the detailed router keeps the obstructions of its first run in
  a session (run 029). Pass 0 routes every trunk with M2 to M5 blocked
  outside a 0.33 um window at each trunk pin, so that pins of one trunk a
  few microns apart join on M6 and M7. Where the pins of different trunks
  stand closer than two windows, as in the clock-gate columns, a net can
  still join its pins through another net's window (every one of the 57
  shapes left by pass 0 in run 029 does, run 030). Each later pass takes the
  trunk nets that have lower-layer shapes beyond 1.0 um of their pins,
  chooses a group whose windows lie at least 0.1 um apart, and routes that
  group again with M2 to M5 blocked in a 0.5 um ring around each of its
  windows, every other net keeping its wires.
* ECO on the routed database (``flow/eco.tcl``), one pass a mode. The func
  pass first balances the port registers' clock leaves on the extracted
  clock nets: a late leaf changes to LVT, an early one gets a delay stage
  beside it. It then swaps the cells of paths under 10 ps of setup slack to
  their SLVT flavor, which keeps every footprint and wire. On each path
  still under zero it then straightens the stretch with the largest
  excursion of wire over the distance between its ends, if over 40 um
  (``flow/eco_excursions.tcl``): gates with one load go onto the line
  between the stretch's ends, and a shared buffer inside it is bypassed
  (runs 057, 058). A gate that lies over 20 um off the way between its two
  path neighbours goes back between them. The pass then buffers nets over
  the slew limit and repairs hold. The shift pass repairs hold with the
  shift constraints. ``flow/eco_timing.tcl`` then times each mode and corner
  in a session of its own, as sign-off does. A mode with an endpoint under
  3 ps of hold, func setup under zero at SS, or a clock pin over 59 ps of
  slew at TT gets another pass, which puts delay buffers in front of those
  endpoints and takes the leaf buffers of those clock pins a size up, for up
  to three rounds. Each pass legalizes only what it changed and routes only
  the touched nets (runs 016 to 025); a trunk net that it routed again and
  that left its pins' reach is then routed again under windows, as in the
  pre-route passes.
* Macro clock gates: each ``raker_sram`` instantiates ``raker_clock_gate``,
  so synthesis keeps one ``ICGx1`` a macro, and the tree script treats it
  like the other gates: one level below a tap, beside the macro's clock pin,
  driving the macro's own ``BUFx24`` leaf. Balancing sizes the gate and the
  leaf so that the macro pin arrives at the ``clk`` target. Hold into the
  macro inputs is repaired on the data paths after the tree and in the ECO
  stage; no macro clock is delayed (run 039).
* Functional ECO scripts. Release 1.3 was ECO 1 on release 1.2's routed
  database (commit ``d3996c3``). Two of its scripts stay for the next
  functional ECO on release 2.0, because neither depends on what ECO 1
  changed: ``scripts/eco_patch.py`` finds the new registers of a
  resynthesized netlist and the logic in front of them, and matches every
  net of that logic to a database net of the same function by simulating
  both netlists; ``flow/eco_route.tcl`` routes the changed nets of an ECO
  database, routes again the net of any pin on which the detailed router
  stopped (DRT-1231) and puts the fill cells back. What placed and stitched
  ECO 1's sixteen flops (``flow/eco1.tcl``), its make file, its patch and
  its sign-off configuration were specific to that change and left the head
  with release 2.0.
* Release 3.0, the 833 ps grade (the specification's section 1.2 GHz grade):
  the RTL rebalances the lane stages over the same registers, and each lane
  (``raker_lane``) is kept as a module through synthesis, so that the mapper
  judges its logic against the lane's own deepest stage. After placement and
  its repair, every gate on a path less than 50 ps above zero setup slack
  takes its SLVT flavor (``PLACE_SETUP_MARGIN``, in
  ``flow/hooks/post_detail_place.tcl``), which keeps its footprint. The ECO
  stage also sizes a buffer smaller than ``BUFx6f`` that drives one of its
  own slew buffers up to ``BUFx6f`` (the port buffer of ``scan_mode`` in
  release 3.0). The outline, pins, pin order, power grid, tree script and
  macro placement are release 2.0's.
* Power grid (``flow/pdn.tcl``): M1 and M2 rails, M8 and M9 straps, and via
  stacks that keep off the reserved M6 and M7 tracks and land wholly on, or
  clear of, their own M8 straps. Successive rails of a net join alternate M9
  straps (run 022).

Estimates
---------

The SRAM has a typical view only. Both timing models, the SS and FF SPEF
timing of every path through a macro, the insertion delay and skew of
``clk`` (whose tree reaches the macros) and the port budgets that the block
meets all rest on it, and so are estimates. The GDS has no layout for the
SRAM. The IR-drop and power figures rest on the assumed 2 mW per macro, and
the macros' clocked power on the typical view's energy per edge. The
figures above are of the release 3.0 database (run 046), which the sign-off
command and every own check pass; what stays open is listed in the README.

Open items
----------

None of the items below is a sign-off item; the sign-off command and every
own check pass with each of them in place (run 060). These came with
release 3.4:

* Setup at SS is +3.4 ps (``sense_valid`` to ``u_queue.count[1]``), the
  least since release 3.0, after the ECO stage's straightening and the
  buffers of the inputs that it left far from their drivers (runs 057 to
  060). The ECO timing script judges clock-pin slew but not signal slew, so
  a signal slew miss that an ECO pass makes is seen only at sign-off
  (run 059).

These came with release 3.3:

* The clock-pin slew at TT is 55.6 ps against the 60 ps limit (56.4 ps in
  release 3.3, 45.3 ps in release 3.1).
* A plane that the decoder reads after the erase and sends before the
  command's edge can meet older planes in one slice (V3-6).

These items came with release 3.1 (runs 047 to 050), and stay open where
release 3.4's build has them:

* The ECO stage's moves (straightened stretches, detoured gates) look only
  at the worst path of each endpoint that still fails after the flavor
  swaps, once a round, for up to three rounds. In runs 049 and 050 the first
  move (an ``OA211`` 94.7 um off the path to ``llr_data[40]``) left the next
  egress bit at -3.5 ps through the same kind of gate, and the second round
  moved that one. In run 057 the egress ``OA211`` gates beside the LLR store
  head left four ``llr_ready`` paths at -24.1 ps after three rounds; the
  straightening of run 058 mended nine such paths in one round. Placement
  does not keep those gates near the port registers, so each build depends
  on the ECO stage for them.
* The signal route moves one clock trunk net (``clock_trunk_clkaaaaaa_2_net``,
  7 shapes, 3.32 um) below M6, so the route stage's database has one
  clock-layer violation in runs 048 and 050. The ECO stage's first trunk
  pass routes it again, and the ECO and final databases have none. Release
  3.0 had none at any stage, and neither have runs 056 and 059.
* The spare checks know a spare by its name, ``spare_NN_KIND``. A renamed
  spare, or a design cell named like one, would be judged wrongly. The
  chain check follows buffers but not inverters from a spare flop.
* In release 3.1, setup at SS was +7.5 ps and hold at FF +10.0 ps in both
  modes (run 060: +3.4 ps and +9.9 ps in func mode). The cache
  read into the plane windows has +63.0 ps of setup at SS (+43.0 ps in run
  046), and it is still the class to watch first if the floorplan or the
  macros change.

These items came with release 3.0 (runs 044 to 046) and stay open:

* The slew repair of the ECO stage places a buffer at the centre of the far
  loads of a net and does not judge the input of that buffer. Behind the
  ``BUFx2`` port buffer of ``scan_mode`` it saw 416 ps at SS in run 044.
  Since run 045 the ECO stage sizes such a driver up to ``BUFx6f``. A driver
  that is not a buffer is still left as it is.
* The lanes are modules in the netlist, so cell names inside a lane use
  ``/`` after ``u_lane`` (section Changes in release 3.0). The project's
  scripts accept both forms.

Release 3.1 closed three release 3.0 items. The sign-off command's
``clock_skew_ns`` was 76.5 ps in run 046, set by the scan lockup latch on its
falling edge in ``shift`` mode against the earliest ``clk`` register, with no
timing path between them. It is 51.0 ps now that the latch is clocked from
above its leaf. ``scripts/failing_classes.tcl`` read -0.5 ps on the
``llr_ready`` path that the command timed at +4.3 ps, because it picked the
port budgets' reference register before it read the SPEF. It now reads the
SPEF first and agrees with the command on every endpoint of run 046. The 30
``BUFx2`` that drove nothing after the scan stitch are removed by the stitch,
and the physical targets check fails on any such cell.

These items are open from release 2.0:

* The leaf buffers of the clock tree are not sized for their load. Sized
  for it at the tree stage (run 038), the clock network drew 0.30 mW less in
  an estimate with default activity, and the tree needed 170 more hold
  buffers. The change was not taken.
* In release 2.0, hold at FF was +7.2 ps in both modes, on a macro address
  path, 1.5 ps under release 1.3's +8.7 ps (run 039). It met its limit.
* Static IR drop rose from 1.10% to 1.34% in release 2.0 while the power
  fell. The worst point (VSS, 9.36 mV, run 039) is the trunk buffer
  ``clock_trunk_clkbbabba`` (20.3 uW) at the first site of a row just east
  of the macro band, and the worst VDD point is also a trunk buffer. The
  worst point of release 1.3 was not recorded, so the rise was not traced
  further. It meets the 3% limit.
* The locked bench sees a plane strobe one edge late only through word 0 of
  a slice, on which 11 of its 12 runs fail. The probe bench judges every
  load (run 037).
* Under a sustained workload, the load window of slice N spans slice N - 1,
  so firmware cannot tell whether a write in mid-stream reaches slice N or
  N + 1. This is as specified, and the ``LOCK`` bit pins it only if it is
  set before that load starts (interface, Parameter sets).
* The four stages of ``swap_delay`` follow the depth of the lane pipeline
  by the specification alone. A retimed lane needs them changed, which the
  bench would catch.
* A draw of the mutant check with another seed left ``!next_locked`` stuck
  at 1 in ``next_may_start`` (scheduler) alive, because the locked bench
  never locks a set after the shadow of its slice is loaded. The late lock
  probe of the probe bench does, and it fails on that change (run 040).
* The trunk passes that follow each ECO pass can leak through a free track
  between two signal wires. This happened to one of two nets in a trial
  (run 030).
* Mutants 16, 92 and 100 survive the port-level bench of the sign-off
  command. The probe bench (``make probes``) catches each of them (design
  review, section Mutant survivors).
* The timing models of release 1.3 are not in the repository, so the models
  of release 2.0 were not compared with them arc by arc.
* ``runs/signoff.csv`` keeps the ``raker_ice_eco1`` rows of release 1.3,
  which the sign-off command left in place. No configuration of the head
  names that level.

Pin order
---------

Request, sense, ``clk`` and ``rst_n`` are on the south edge, LLR, fill and
fill request on the north edge, and the register port and scan on the west
edge. In the six-lane block the sense and LLR pin groups are spread evenly
along the lane row. The offset is the pin centre from the die's west edge
(north and south edges) or south edge (west edge). Regenerate the table from
the release database with::

    PIN_ODB=build/flow/final.odb PIN_DOC=doc/integration.rst \
      openroad -no_init -exit scripts/pin_table.tcl

The table below was generated by ``scripts/pin_table.tcl`` from
``flow/pin_order.cfg`` and the release run's final database.

.. pin table begin

.. list-table::
   :header-rows: 1
   :widths: 16 8 12 6 16 6 36

   * - Interface
     - Edge
     - Span
     - Layer
     - Offset (um)
     - Pins
     - Order
   * - Sense ingress
     - south
     - eighth 0
     - M5
     - 15.233 to 33.908
     - 6
     - ``sense_data[0:5]`` (west to east)
   * - Sense ingress
     - south
     - eighth 1
     - M5
     - 60.053 to 78.728
     - 6
     - ``sense_data[6:11]`` (west to east)
   * - Sense ingress
     - south
     - eighth 2
     - M5
     - 104.873 to 123.548
     - 6
     - ``sense_data[12:17]`` (west to east)
   * - Sense ingress
     - south
     - eighth 3
     - M5
     - 149.693 to 168.368
     - 6
     - ``sense_data[18:23]`` (west to east)
   * - Sense ingress
     - south
     - eighth 4
     - M5
     - 194.513 to 213.188
     - 6
     - ``sense_data[24:29]`` (west to east)
   * - Sense ingress
     - south
     - eighth 5
     - M5
     - 239.333 to 258.008
     - 6
     - ``sense_data[30:35]`` (west to east)
   * - Sense ingress
     - south
     - eighth 6
     - M5
     - 284.153 to 302.828
     - 6
     - ``sense_data[36:41]`` (west to east)
   * - Sense ingress
     - south
     - eighth 7
     - M5
     - 328.973 to 347.648
     - 6
     - ``sense_data[42:47]`` (west to east)
   * - Sense ingress
     - south
     - centre
     - M5
     - 192.165 to 192.485
     - 2
     - ``sense_valid sense_ready`` (west to east)
   * - Request ingress
     - south
     - centre
     - M5
     - 170.395 to 191.845
     - 66
     - ``req_valid req_ready req_data[0:63]`` (west to east)
   * - Core clock and reset
     - south
     - centre
     - M5
     - 181.280 to 181.600
     - 2
     - ``clk rst_n`` (west to east)
   * - LLR egress
     - north
     - eighth 0
     - M5
     - 14.299 to 34.841
     - 12
     - ``llr_data[0:11]`` (west to east)
   * - LLR egress
     - north
     - eighth 1
     - M5
     - 59.119 to 79.661
     - 12
     - ``llr_data[12:23]`` (west to east)
   * - LLR egress
     - north
     - eighth 2
     - M5
     - 103.939 to 124.481
     - 12
     - ``llr_data[24:35]`` (west to east)
   * - LLR egress
     - north
     - eighth 3
     - M5
     - 148.759 to 169.301
     - 12
     - ``llr_data[36:47]`` (west to east)
   * - LLR egress
     - north
     - eighth 4
     - M5
     - 193.579 to 214.121
     - 12
     - ``llr_data[48:59]`` (west to east)
   * - LLR egress
     - north
     - eighth 5
     - M5
     - 238.399 to 258.941
     - 12
     - ``llr_data[60:71]`` (west to east)
   * - LLR egress
     - north
     - eighth 6
     - M5
     - 283.219 to 303.761
     - 12
     - ``llr_data[72:83]`` (west to east)
   * - LLR egress
     - north
     - eighth 7
     - M5
     - 328.039 to 348.581
     - 12
     - ``llr_data[84:95]`` (west to east)
   * - LLR egress
     - north
     - centre
     - M5
     - 173.970 to 188.910
     - 3
     - ``llr_valid llr_ready llr_last`` (west to east)
   * - Fill request
     - north
     - band east
     - M5
     - 264.906 to 305.090
     - 33
     - ``fill_req_valid fill_req_ready fill_req_planes[0:2] fill_req_tag[0:27]`` (west to east)
   * - Plane fill
     - north
     - band
     - M5
     - 58.360 to 304.436
     - 97
     - ``fill_valid fill_ready fill_last fill_plane[0:1] fill_tag[0:27] fill_data[0:63]`` (west to east)
   * - Register port
     - west
     - north half
     - M4
     - 45.641 to 88.279
     - 77
     - ``reg_clk reg_rst_n reg_req reg_we reg_ack reg_addr[0:7] reg_wdata[0:31] reg_rdata[0:31]`` (south to north)
   * - Scan
     - west
     - south half
     - M4
     - 3.360 to 44.160
     - 18
     - ``scan_en scan_mode scan_in[0:7] scan_out[0:7]`` (south to north)

.. pin table end
