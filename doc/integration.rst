Raker-ICE integration
=====================

Raker-ICE is delivered as one flat hard block (``raker_ice``) in ASAP7, die
371.52 x 92.88 um, with twelve fakeram_256x64 macros inside. The top level sees
it through the views in ``build/views/``, which ``make views`` writes from the
routed database ``build/flow/final.odb`` and the final layout. Ports and their
timing are described in the interface document.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - ``raker_ice.gds``
     - Layout with metal fill, the flow's ``6_final.gds``
     - Copy
   * - ``raker_ice.v``
     - Netlist without supply pins, taps, fillers or decaps, for simulation and STA
     - ``write_verilog``
   * - ``raker_ice_pwr.v``
     - Netlist with ``VDD`` and ``VSS`` and every cell, for LVS
     - ``write_verilog -include_pwr_gnd``
   * - ``raker_ice.lef``
     - Abstract with pins and supply pins, every used layer blocked over the block
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``raker_ice.def``
     - Placed and routed design
     - ``write_def``
   * - ``raker_ice_slow.spef``, ``raker_ice_fast.spef``
     - Parasitics of the routed design
     - ``extract_parasitics`` with ``rcx_patterns.rules``
   * - ``raker_ice_slow.lib``, ``raker_ice_fast.lib``
     - Timing models of the block in functional mode
     - ``write_timing_model``
   * - ``raker_ice_func.sdc``, ``raker_ice_shift.sdc``
     - Block constraints of the functional and scan shift modes
     - Copy
   * - ``raker_ice_pin_order.cfg``
     - Pin order on the edges, the flow's ``pin_order.cfg``
     - Copy
   * - ``manifest.txt``
     - Size and SHA-256 of every view, and the database it came from
     - ``scripts/views.sh``

Corners
-------

.. list-table::
   :header-rows: 1

   * - Corner
     - Cell Liberty
     - Conditions
     - SRAM Liberty
   * - slow
     - ``*_SS_*`` of AO, INVBUF, OA, SEQ, SIMPLE at RVT, LVT and SLVT
     - 0.63 V, 100 C
     - ``fakeram_256x64.lib``, typical (0.7 V, 25 C)
   * - fast
     - ``*_FF_*`` of the same groups
     - 0.77 V, 0 C
     - ``fakeram_256x64.lib``, typical (0.7 V, 25 C)

These are the corners of the flow (``CORNERS`` in ``flow/config.mk``). Use
the slow model for setup and the fast model for hold at the top level.

Making the views
----------------

Run ``make views`` from the repository root once the flow has finished. It
calls ``scripts/views.sh``, which runs five OpenROAD sessions: one for the
netlists, DEF and LEF, then an extraction and a timing model for each corner.
Each timing model is made in a session of its own with only that corner's
Liberty loaded, because with both corners loaded the fast model would take the
slow clock-to-output delays. The script then copies the layout, constraints
and pin order, and checks the views. It fails if a view is missing or empty,
if the LEF, either Liberty or either SPEF lacks a port of the netlist or has
one too many, if a model has no timing arcs, if a SPEF has fewer nets than
the design has signal nets to route, or if the layout does not define
``raker_ice``. It ends with ``views: PASS`` or ``views: FAIL``, and writes the
manifest only on a pass. Session logs are kept in ``build/views/logs/``.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``VIEWS_ODB``
     - ``build/flow/final.odb``
     - Database to write the views from
   * - ``VIEWS_GDS``
     - ``build/flow/results/asap7/raker_ice/base/6_final.gds``
     - Layout to copy
   * - ``VIEWS_OUT``
     - ``build/views``
     - Output folder
   * - ``VIEWS_ESTIMATED``
     - unset
     - ``1`` lets an unrouted database pass with placement estimates
   * - ``VIEWS_THREADS``
     - 4
     - Threads of each session

The SPEF step stops with an error if any signal net of the database has no
route, because there would be no wires to extract. ``VIEWS_ESTIMATED=1``
writes placement-estimated parasitics instead, and models built on them. This
is for testing the script only, and the manifest and the last line of the run
say so.

Timing models
-------------

The models are made from ``raker_ice_func.sdc`` with ``scan_mode`` and
``scan_en`` held at 0, so they describe functional mode only. The
``set_driving_cell`` line is left out, because ``write_timing_model`` would
add the driver's delay to every arc of the clock port. The SDC is read after
the SPEF with the clock tree marked as built, so that both clocks are
propagated through the routed tree.

``write_timing_model`` sets aside the SDC's input and output delays, output
loads and derates. The models therefore hold the block's own delays with no
on-chip variation, and you must apply your own derates at the top level. The
clock ports carry their insertion delay as clock tree path arcs. The setup and
hold arcs are measured at the clock ports and so contain that delay, which
makes the hold arcs of the inputs large. The block's port budgets assume that
the top-level tree balances ``clk`` and ``reg_clk`` against these arcs. The
reset pins have setup arcs only, because the SDC bounds them with
``set_max_delay`` and no hold check. ``VDD`` and ``VSS`` appear in the models
as plain input pins with no capacitance.

Estimates
---------

The following figures are estimates and must be treated as such:

* The SRAM has a typical view only, and both corners use it. Inside the
  block it is covered by a 10% derate, which the models do not contain. Every
  arc through a macro is therefore a typical figure at both corners.
* The platform has one extraction rule set, so the slow and fast SPEF carry
  the same parasitics. Only the cell Liberty differs between the corners.
* A model or SPEF made with ``VIEWS_ESTIMATED=1`` rests on placement
  estimates and is not for hand-off.
