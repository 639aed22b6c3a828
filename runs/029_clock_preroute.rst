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

Commit ``19276c2`` put the trunk pass into the route stage's hook ahead of
the flow's detailed route. It ran with ``make -f flow/Makefile final`` in
a copy of run 027's build, which took every stage up to global routing as
up to date. The trunk pass repeated the figures above (129, 1, 0
violations). The signal pass that followed reached 10% of its first
iteration after 21 minutes, against 9 min 20 s for the whole first
iteration in run 027, and had not reached 20% seven minutes later. It was
stopped by its process ids, and commit ``011cddf`` takes the pre-route out
of the flow again. In the trunk pass's sessions outside the flow, the
signal pass ran at the usual speed when the trunks were held as special
wiring without guides (about 2 minutes to 30% of the first iteration), so
the trunk nets' own guides, kept beside their routed wires, are the
suspect. That was not tested to the end in this run.

Trials that failed
------------------

Each was stopped by its process id.

* Windows that stop growing 0.06 um short of another net's window, one
  pass: most windows in the gate columns stayed too small for a via stack,
  and the trunk pass did not converge (4,806 violations, then 4,107).
* Nets with touching windows in separate passes (8 passes at 0.33 um): the
  second pass started with about 4,300 violations, mostly shorts on M2 and
  M3 at the new nets' own pins against an obstruction, although no
  obstruction box of the pass covers those shapes. The nets of the first
  pass kept their wires. The cause was not found.
* Trunks held as special wiring while the signals route: the router
  routes a special signal net again when it has pins (M7 wire length in the
  signal pass equalled that of the plain route), and with the pins taken
  off the held nets it reports shorts between the held wiring and the pins.

The wire path iterator that the rule script used skips the router's
patches (3,552 on the trunk nets of the trunk pass). The rule script now
reads them as well; on run 027's database this left the count at 85 nets
and 103 shapes.
