Run 029: clock trunks routed ahead of the signals
=================================================

Run 022 left 103 trunk shapes below M6 more than 1.0 um from their pins,
and run 019's classes put most of them down to a signal wire over the via
stack site at the pin. A clock pre-route was tried first to test that.

Trunks alone
------------

The global-routed database of run 022 (the same as run 027's) was routed
with every signal net's guides hidden, so that only the 695 trunk nets
routed, with the flow's trunk guides (M6 and M7, a stack of every layer in
the gcell of each pin). With no signal wire anywhere, the rule count was
almost unchanged::

    rule_counts: clock_layers: 695 trunk nets, 0 unrouted, pin reach 1.00 um
    rule_counts: clock_layers: 102 wires and vias below M6 away from the pins
    rule clock_layers: 83 violations

So signal wires are not the cause. The shapes are pin-to-pin joins on M2
to M4. For example ``clock_trunk_clkbbabaa_1_net`` joins three clock-gate
``CLK`` pins that stand in one column of rows, 62.8 um to 66.6 um up, with
one M3 wire 2.8 um long at x = 286.96 um, and reaches M6 only once. The
router takes that path because it costs fewer vias than a climb to M6 and
back at each pin, and the guides do not bind it: 96 of the 100 escapes of
run 022 ran partly off their guides.

Lower layers blocked away from the pins
---------------------------------------

``flow/clock_preroute.tcl`` routes the trunks alone before the signals and
blocks M2 to M5 everywhere except in a window of 0.33 um around each trunk
pin. Two windows of one net that touch then still lie inside one pin's
1.0 um reach. The trunk pass converged (129 violations after the first
iteration, 0 after the fourth) and gave::

    rule_counts: clock_layers: 1270.63 um of trunk wire below M6, 78.53 um of it away from the pins
    rule_counts: clock_layers: 57 wires and vias below M6 away from the pins
    rule clock_layers: 49 violations

The windows are open to every net, so a net can still join its pins
through a window of a neighbour's pin. In the clock-gate columns, where
pins of several trunk nets stand 0.27 um apart, that is what the 49 nets
left do.

In the flow
-----------

Commit ``19276c2`` put the trunk pass into the route stage's hook, in the
same session as the flow's detailed route. The trunk pass repeated the
figures above (129, 1, 0 violations), but the signal pass after it
reached 10% of its first iteration only after 21 minutes, against 9 min
20 s for the whole first iteration in run 027. It was stopped by its
process ids, and commit ``011cddf`` took the pre-route out again.

The same slowness came back with the trunk guides removed, and with the
trunks held as special wiring, although an earlier signal pass with
special wiring and no trunk obstructions had run at the usual speed. The
second of the grouped passes below also reported shorts against
obstructions that were no longer in the database. The detailed router
keeps the obstructions of its first run in a session for every later run
there, so the signal pass routed with M2 to M5 still blocked. Written to a
database and routed in a fresh session, the same trunk pass gave a signal
pass at the usual speed (19,822 violations after its first iteration,
against 19,414 in run 027). Commit ``731074a`` makes the trunk pass a
flow stage of its own, ``preroute``, between global and detailed routing.

The preroute stage
------------------

``make -f flow/Makefile route`` at ``731074a``, 8 threads, in a copy of
run 027's build, which took every stage up to global routing as up to
date. The preroute stage took 11 minutes and the route stage 33 minutes
(28 min 38 s in run 022). Detailed routing of the signals converged as
usual (19,822, 1,397, 748, 9 and 0 violations) and kept every trunk wire
of the preroute stage, since the length away from the pins is unchanged::

    rule_counts: clock_layers: 1389.36 um of trunk wire below M6, 78.53 um of it away from the pins
    rule_counts: clock_layers: 57 wires and vias below M6 away from the pins
    rule clock_layers: 49 violations
    rule padding: 0 violations
    rule reserved_tracks: 0 violations

.. list-table:: Clock-layer rule at routing
   :header-rows: 1

   * - Run
     - Nets
     - Shapes
     - Length away from the pins (um)
   * - 027 (release 1.1, final database)
     - 85
     - 103
     - 144.9
   * - 029, trunks with no signal routed
     - 83
     - 102
     - 141.5
   * - 029, preroute stage and route stage
     - 49
     - 57
     - 78.5

The ECO, the final stage, the views and the sign-off command were not run
on this database for lack of time, so its timing, DRC and LVS are not
known. A clean ``make signoff`` of the head is the next run. The 49 nets
left join pins through a window of another net's pin, in the clock-gate
columns; routing nets whose windows touch in separate passes is the next
step, each pass in a session of its own.

Trials that failed
------------------

Each was stopped by its process id.

* Windows that stop growing 0.06 um short of another net's window, one
  pass: most windows in the gate columns stayed too small for a via stack,
  and the trunk pass did not converge (4,806 violations, then 4,107).
* Nets with touching windows in separate passes (8 passes at 0.33 um), in
  one session: the second pass started with about 4,300 violations, mostly
  shorts on M2 and M3 at the new nets' own pins against the first pass's
  obstructions, which the router had kept (see above). The nets of the
  first pass kept their wires.
* Trunks held as special wiring while the signals route: the router
  routes a special signal net again when it has pins (M7 wire length in the
  signal pass equalled that of the plain route), and with the pins taken
  off the held nets it reports shorts between the held wiring and the pins.
  The held wiring is not needed: in a fresh session the router keeps the
  routed trunks' wires and routes only the unrouted nets.

The wire path iterator that the rule script used skips the router's
patches (3,552 on the trunk nets of the trunk pass). The rule script now
reads them as well; on run 027's database this left the count at 85 nets
and 103 shapes.
