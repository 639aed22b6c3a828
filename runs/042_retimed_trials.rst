Run 042: retimed RTL at 833 ps, placement and tree trials
=========================================================

Trials of the retimed RTL on the release 2.0 flow with ``clk`` at 833 ps,
each in its own clone and build folder, judged after placement and, for two
of them, after the tree. ``scripts/failing_classes.tcl`` classifies the
endpoints; its tables are in ``runs/042``. Placement figures are at SS with
ideal clocks and placement parasitics, tree figures with the tree
propagated.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against the one before
     - Placement
     - After the tree
   * - b
     - Lanes rebalanced (one-hot cell, recoded weight, minima at +3, sign
       and magnitude at +4), one-hot queue read pointer
     - -46.9 ps, 18 failing, all but 7 from ``sense_valid`` to the queue
       count and ``sense_ready``; 54,841 cells synthesized
     - Stopped: repair held at -104.8 ps on ``u_queue.count[1]`` for 2,360
       iterations
   * - c
     - Registered last-beat flag, pop and credit test as late selects
     - -0.5 ps, 9 failing, lane stages 2, 4 and 5 at 763 to 773 ps of data
     - After 58 min of repair: -25.2 ps (``sense_valid`` to the beat count),
       55 failing, lanes at -11.2 ps; cache read into the windows +62.8 ps
   * - d
     - Synthesis target ``ABC_CLOCK_PERIOD_IN_PS`` = 650
     - Netlist identical to c without source attributes: the ABC script in
       use gives no delay target to its mapper. Stopped
     - -
   * - e
     - Placement repair with a 40 ps setup margin
     - +1.1 ps, 928 endpoints under 40 ps, SLVT 10.3%: repair stops at
       +1 to +2 ps on lane stages 2, 4 and 5
     - -
   * - f
     - Wide adders kept as parallel-prefix modules
       (``SYNTH_WRAPPED_OPERATORS``)
     - Stopped in synthesis: the option needs a hierarchical OpenROAD
       database, which the flow's scripts do not use
     - -
   * - g
     - Squares read from a table by the signed difference (e with it)
     - -17.5 ps, 3 failing; 58,399 cells synthesized
     - -
   * - h
     - g with each lane kept as its own module through synthesis
     - Before repair -59.2 ps against -223.3 ps for e; after repair +6.6 ps,
       423 endpoints under 40 ps, SLVT 4.3%
     - Scan and tree ran on the hierarchical names (8,866 scan flops). After
       290 s of repair: 7 failing, -16.2 ps (``sense_valid`` to the beat
       count), lanes -3.1 ps; cache read into the windows +7.5 ps
   * - h, SLVT pass
     - Every gate on a path under 50 ps of h's placed database to SLVT
       (the ECO's ``vt_swap_setup``), as a script on the database
     - 3,836 cells swapped, 2 endpoints under 40 ps, SLVT 9.9%
     - -
   * - i
     - h's RTL with placement repair at no margin, then the SLVT pass for
       paths under 50 ps in the placement stage
     - +29.4 ps, 0 failing, 6,742 cells swapped, SLVT 10.3%
     - After 110 s of repair: 4 failing, -3.5 ps (``sense_valid`` to the
       beat count), lanes -1.2 ps, 703 endpoints under 20 ps; cache read
       into the windows +7.5 ps

Causes
------

Trial b showed ``sense_valid`` reaching the queue count through 12 gates,
because synthesis had merged the 11-bit last-beat compare behind the port.
Registering the flag beside the count fixed that path class in c.

In c the four long lane stages sat at 763 to 773 ps of data after repair,
with ripple-carry chains of ``MAJx2`` cells in each. The ABC script of the
flow maps for the deepest path of the whole netlist and then recovers area on
every shorter one, so any lane path shorter than the design's deepest logic
comes out at that depth. A synthesis target (d) does not reach that mapper,
and a setup margin at placement (e) only moves repair to the point where no
sizing helps. Kept as its own module (h), each lane is mapped against its own
deepest stage, and the lane paths before repair improved from -223.3 to
-59.2 ps at placement. Repair then stops at +6.6 ps, since every lane stage
is mapped to the same depth, and the SLVT pass buys the rest at placement.

After the tree (c) the lane stages lost about 35 ps against placement, the
spread of the tree's leaf branches (371 to 428 ps after sizing) plus OCV on
their unshared part. Repair after the tree recovered most of it but took 58
minutes and left 55 endpoints failing.

The cache read into the plane windows passed after the tree by 62.8 ps at
SS in c, its worst path from the read mux select, so the macro clocks stay
where the tree puts them and the macros stay in place. The copy-to-select
path had no endpoint under zero in any trial.

In h and i the accept still reached the beat count's increment as its carry
in, the one path class left failing after the tree. The counter and both
last-beat flags were then made registers with kept increments, so that
``sense_valid`` only selects between held values (commit ``995a4a2``).

The cache read into the windows fell from +62.8 ps (c) to +7.5 ps (h, i)
after the tree. Its worst path starts at the read mux select
``u_cache.select_q[0]``, which drives the 192 select legs through two
``BUFx5`` with 50 and 79 loads (144 ps slew), and ends in a 67 ps wire to the
window flop. Placement left it weak because it had 131 ps of room with ideal
clocks. It is watched at every later stage.

Not run: trials b, d, f and g did not reach the tree; e was judged at
placement only; no trial went past the tree.
