Run 050: release 3.1
====================

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
``f248f0c`` with an empty build folder, eight threads, 19:07 to 22:06. Run
049 ran beside it until 20:50 and the landing checks from 20:50 to 21:08,
each on cores of their own from 20:50. The command and every own check
passed (``050/signoff_lines.txt``)::

    SIGNOFF PASS raker_ice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: own checks passed: raker_ice.scan_flush raker_ice.xstate raker_ice.rule_counts raker_ice.clock_skew raker_ice.physical_targets raker_ice.floorplan_targets raker_ice.review_routed raker_ice.abstract
    signoff: own checks failed: none
    signoff: signed off

Goals: ``period_clk_ns`` 0.833 (at most 0.833) and ``power_mw`` 51.42 (at most
58.0); slice 2,731 cycles, latency 8, die 32,920.5 um2. The locked bench
passed 16 of 16 at 833 ps. The route stage's database is byte-identical to
run 048's, and the ECO and final databases to run 049's, so the figures of
run 049 are those of this run. ``record`` is not applicable because the
figures were written to ``runs/signoff.csv``.

Release 3.0 against release 3.1
-------------------------------

Figures of the sign-off command and of the project's checks
(``050/figures.txt``, ``050/clock_skew.txt``, ``050/wire_cells.txt``).
Release 3.0's figures and timing model reports in ``runs/046`` were copied
from run 046's build by ``050/record.sh``, which wrote this record's files.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 046, release 3.0
     - Run 050, release 3.1
   * - Setup, func SS, TT, FF
     - +4.3, +101.4, +157.0 ps
     - +7.5, +105.3, +154.6 ps
   * - Hold, func SS, TT, FF
     - +11.4, +12.1, +10.0 ps
     - +15.1, +14.5, +10.0 ps
   * - Setup, shift SS
     - +4.75 ns
     - +4.79 ns
   * - Hold, shift SS, TT, FF
     - +10.5, +12.8, +8.2 ps
     - +13.8, +13.9, +10.0 ps
   * - ``clock_skew_ns``
     - 76.5 ps
     - 51.0 ps
   * - ``port_skew_ns``
     - 35.7 ps
     - 32.7 ps
   * - Clock-pin slew at TT
     - 55.0 ps
     - 45.3 ps
   * - ``clk`` skew, project's script, SS and FF
     - 63.8 and 35.4 ps
     - 59.1 and 39.4 ps
   * - Cache read into the windows, worst setup at SS
     - +43.0 ps
     - +63.0 ps
   * - Macro inputs, worst setup SS and hold FF
     - +101.4 ps (``wd_in``), +11.1 ps (``addr_in``)
     - +100.8 ps (``wd_in``), +10.4 ps (``we_in``)
   * - Macro reads, worst setup SS and hold FF
     - +63.6 and +199.5 ps
     - +85.2 and +199.0 ps
   * - SLVT share
     - 12.18% (8,463 of 69,479)
     - 11.93% (8,296 of 69,540)
   * - Power, total
     - 51.45 mW
     - 51.42 mW
   * - Macro, combinational, sequential, clock network
     - 26.37, 13.12, 5.77, 6.19 mW
     - 26.37, 13.10, 5.77, 6.18 mW
   * - Internal, switching, leakage
     - 15.57, 10.23, 1.66 mW
     - 15.56, 10.21, 1.66 mW
   * - IR drop, worst rail
     - 1.53% (10.7 mV)
     - 1.20% (8.4 mV)
   * - Wire length (command)
     - 405,469 um
     - 406,689 um
   * - Placed logic instances, spares apart
     - 69,479
     - 69,540 and 630 spares
   * - Cells without a load
     - 30 ``BUFx2``
     - 0

The clock skew fell because the lockup latch, the one sink that opens on the
falling edge, was the latest sink of the ``shift`` mode's single clock in run
046 (430.4 ps against 353.9 ps for the earliest ``clk`` register, with no
timing path between them). It now takes its clock from the input net of its
leaf, and the tree stage moved its falling edge from 458.5 to 413.0 ps at SS
against a target of 415.2 ps. The pair behind each mode's and corner's
spread in both runs is in ``050/skew_pairs.txt``. The cache read gained
20 ps, so no skew was given back to it. The IR drop fell on a different
placement of the same grid, and its worst point was not traced. The
spares' own leakage is 0.06 uW.

Spare set as built
------------------

``050/spares.txt`` holds the lines of the floorplan and physical targets
checks and the count of each cell in the spare list::

    physical_targets: pass  spare_clusters: 42 clusters, 630 spare cells (42 clusters of 15 RVT cells expected)
    physical_targets: pass  spare_fixed: 630 of 630 spare cells FIRM
    physical_targets: pass  spare_dont_touch: 546 of 546 spare gates and tie cells don't-touch, 0 of 84 spare flops
    physical_targets: pass  spare_inputs_tied: 1386 of 1386 spare inputs driven only by their own cluster's tie cell
    physical_targets: pass  spare_outputs_open: 546 of 546 spare outputs without a load
    physical_targets: pass  spare_not_chained: 84 unused spare flops, 0 chain connections
    physical_targets: pass  spare_distance: 69528 logic cells, 0 beyond 26 um of a cluster centre, 0 unplaced, farthest hold25003 at 24.23 um from spare_41
    physical_targets: pass  loadless_cells: 0 cells with no load on any output

The clusters are 28 over the south band (14 by 2), 4 in each end region and
one in each of the six channels, 80.8 um2 of cells. Placement set them down
within 2.00 um of their planned sites. Each check was seen failing on a bad
input in run 048 (``048/spare_cases.txt``, ``048/loadless_case.txt``).

ECO
---

The ECO stage needed two rounds. Each moved one detoured ``OA211`` of the
egress enables, as in run 049 (``049/eco_lines.txt``), and ended at +7.5 ps
at SS. Its first trunk pass routed again the trunk net that the signal route
had moved below M6. The rule counts were 0, 0 and 0 at the preroute, ECO
and final stages, but the route stage's database still holds that net, as
in run 048 (``050/rule_counts_stages.txt``, ``050/rule_counts.txt``)::

    == route
    rule clock_layers: 1 violations
    rule padding: 0 violations
    rule reserved_tracks: 0 violations

In release 3.0 every stage had 0. Running the trunk passes at the end of the
route stage as well would clear it there, which changes the route stage and
every later one, so it waits for the next rebuild.

Views
-----

``make views`` wrote and checked every view of the release, the spare list
among them::

    views: pass  raker_ice_spares.csv lists 630 spare cells in 42 clusters, 630 in the netlist
    views: pass  both modes' constraints stand alone with the netlist
    views: PASS

The abstract check against release 1.3 passed (444 pins, 0 differences).
Against release 3.0's SS model, the setup arcs of the port groups moved by
-25.8 to +95.9 ps, the hold arcs by -13.4 to +14.0 ps and the latest
clock-to-output by -71.7 to +39.2 ps (``050/models_ss.txt``,
``050/models_ff.txt``).

.. image:: 050/layout_small.png
   :width: 800

Logic is blue, buffers and inverters green, flops orange, clock gates red,
spare cells magenta and SRAM macros dark grey.

What was not run
----------------

No metal-only fix was made on this database, so the use of a spare flop
(review row SP-5) is not yet covered. The IR drop's new worst point was not
traced. The route stage's clock-layer violation is open (above).
