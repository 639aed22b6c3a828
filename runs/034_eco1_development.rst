Run 034: ECO 1 on the release 1.2 database
==========================================

Build: the final database of run 032 (release 1.2), with ECO 1 made on a
copy of it by ``flow/eco1.tcl`` and ``flow/eco1_route.tcl`` as committed in
``d64fdf4`` (attempt 5, whose scripts ``88d61a1`` keeps), 8 threads. The stages were run by hand while the
scripts were written, then the final stage of the release flow and the views,
then ``scripts/signoff.sh --reuse`` on both levels. The release part of that
run judged run 032's database again.

The patch
---------

``eco/eco1.patch`` adds the slice shift registers to ``raker_params`` and
the ``shift_stream`` test to the bench. The bench on release 1.2's RTL with
the new test (a scratch copy of the project):

::

    BENCH FAIL at 24722.397 ns: slice 5 (flag 0, set 0, shift 5) beat 405 matches no allowed option, shift 5 tried; expected a76a76977717736779900a76, seen 020020e1220120036df00020: cell 3240 bin 18 expected a76 seen 020; ...
    SIGNOFF FAIL ... bench 15 of 16 items passed

Each scenario of the test made the first change on its own in a scratch
variant, and each failed alone on release 1.2's RTL: slice 6 at beat 2,034
(a write in the last beats), slice 8 at beats 7 and 2,044 (writes after and
before beat 0), slice 10 at beat 305 (a write while the load waits on
``LOCK``) and slice 12 at beat 0 (a write while a loaded slice waits for its
first beat). On the patched RTL, ``signoff run signoff/raker_ice_eco1.toml
--only lock,design,bench,coverage,mutants`` passed: bench 16 of 16, lines and
branches 100%, mutants 29 of 30 and 18 of 20. The survivors are 16, 92 and
100, as in release 1.2, and none is in the new logic. The draw took nothing
from the new lines of ``raker_params``. Eight mutants planted there by hand
(each enable inverted or stuck, ``swap_delay`` shortened or broken,
``slice_shift`` loaded at every edge, a data bit stuck) were each caught by
``shift_stream``.

After this run the bench gained the test ``shift_reset`` (commit
``3f6cff5``), which puts a core reset at ten places in a ``CONTROL`` write's
handshake. A write that the core side performs again after the reset can
land after the first slice's load, so that slice used 0 while ``CONTROL``
then read the written value. The interface row for that case was worded to
match, and the design was not changed.

Resynthesis and patch
---------------------

The patched RTL synthesized to 60,457 cells (59,287 for release 1.2), most of
the difference being ABC's different choices on unchanged logic, which the
ECO does not take. ``scripts/eco_patch.py`` paired three registers that
synthesis had numbered differently (``_107337_`` to ``_107339_`` are the
database's ``_105013_`` to ``_105015_``), found 16 new registers, and matched
every net in front of them to a database net of the same function except 37
gate outputs. Load start had no match, but its complement had, so one
inverter takes it from there. Before that match by simulation, a match by
structure alone copied 70 gates, the whole load start logic among them.

Placement, stitching and routing
--------------------------------

Attempts, each on a fresh copy of the database:

.. list-table::
   :header-rows: 1

   * - Attempt
     - What happened
     - Fix that followed
   * - 1
     - The 16 flops kept their unaligned start places, because the lock
       before legalization compared the patch's names with the database's
       escaped ones. The router began with 629 violations and stopped on
       ``u_params.active_west[146]/SI`` (DRT-1231)
     - Compare names as the database writes them
   * - 2
     - Legal placement, but 96 nets to route, among them 11 scan enable
       leaves of about 45 pins and a reset net 73 um wide. 486 violations
       after the first pass, then DRT-1231 on the same pin
     - One scan enable leaf for all new SE pins; each database net that new
       cells read is taken from the nearest of its buffered copies; chain
       insertions only where the member's SI net has no other load
   * - 3
     - 82 nets, DRT-1231 on the same pin again
     - The detailed route is a session of its own
       (``flow/eco1_route.tcl``), repeated with the net of each such pin
       routed again
   * - 4
     - Routed with 0 violations after the retry. Setup -42.7 ps at SS on
       ``u_params.quantizer_shift[3]`` to lane 4: the SDFHx1 stood 20 um from
       its lane tree's root buffer, with 272 ps of slew
     - Set each slice shift flop beside its tree's root buffer
   * - 5
     - Routed with 0 violations after one retry (321 violations after the
       first pass, 60, then 0). No repair needed
     - None
   * - 6
     - Each slice shift flop took the threshold flavor of the CONTROL flop
       whose tree it drives (SLVT for bits 0 and 2). Routed after one retry.
       Setup at SS +8.9 ps, but hold at FF +4.3 ps on a new scan path,
       ``u_params.quantizer_shift[0]/QN`` to ``u_scheduler.beat_count_q[3]/SI``
     - Reverted in ``88d61a1``: 0.8 ps of setup for 4.4 ps of hold. The
       figures below are those of attempt 5

Timing of attempt 5, one mode and corner a session (``flow/eco_timing.tcl``):

::

    eco_timing: func SS setup 8.1 hold 20.0 output_hold 113.6 below_floor 0 slew_over 0
    eco_timing: func FF setup 245.4 hold 8.7 output_hold 48.2 below_floor 0 slew_over 0 worst_hold u_cache.we_q[8]$_SDFF_PN0_/QN to u_cache.g_plane[2].g_entry[0].u_sram.u_macro/we_in
    eco_timing: shift FF setup 4847.4 hold 8.7 output_hold 47.7 below_floor 0 slew_over 0
    eco_timing: modes to repair again: none

Sign-off
--------

::

    SIGNOFF PASS raker_ice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL raker_ice_eco1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
        error run: runs/signoff.csv has no row for raker_ice_eco1: run once with --record, and commit it

``frozen`` passed on ports, pins, pin order, outline and placement, and all
20 goals passed. ``record`` fails until a run with ``--record`` writes the
ECO's rows, which the release run does.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 032)
     - ECO 1 (this run)
     - Goal
   * - Setup, func SS (ps)
     - +10.7
     - +8.1
     - -8.0 to +29.4
   * - Hold, func and shift FF (ps)
     - +8.7
     - +8.7
     - -10.0 to +27.4
   * - Port registers from the mean, SS (ps)
     - 32.9
     - 32.9
     - 32.27 to 33.59
   * - ``clock_skew_ns`` (ps)
     - 70.7
     - 70.8
     - 69.28 to 72.11
   * - IR drop
     - 1.10%
     - 1.10%
     - 1.077% to 1.121%
   * - Clock-pin slew, TT (ps)
     - 58.4
     - 58.4
     - 60
   * - cells added, removed, resized, moved
     - -
     - 53, 0, 0, 0
     - 93, 0, 32, 0
   * - nets rerouted
     - -
     - 112
     - 172
   * - Placed cells, wire length
     - 65,786, 419,700 um
     - 65,839, 420,586 um
     -
   * - Power, workload at TT
     - 82.22 mW
     - 82.25 mW
     -

Own checks of ``scripts/signoff.sh`` passed on both databases: scan flush
(ECO 1: chains 0 to 5 at 1,107 flops and 6 and 7 at 1,106, 8,854 in all, each
against its planned length), four-state reset simulation, rule counts
(clock layers 0, padding 0 of 19,123 padded instances, reserved tracks 0),
clock skew (clk 59.0 ps SS and 34.6 ps FF on both), physical targets (SLVT
7.74%), floorplan targets and the routed review. The summary line read "not
signed off" because of ``record`` alone.

The views written from the ECO database passed their checks. The LEF, the pin
table and the pin order equal release 1.2's byte for byte. The timing models
moved by up to 10.1 ps at SS (latest clock-to-output of ``req_ready``) and
7.6 ps at FF (hold of ``req_valid``): new clock sinks joined leaves that also
clock port registers.

Not done here: a clean rebuild of both levels in one command, which is run
035.
