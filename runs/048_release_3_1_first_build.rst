Run 048: first build of release 3.1
===================================

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
``2f527dc`` with an empty build folder, eight threads, 16:46 to 19:09. The
spare set, the stitch cleanup and the lockup latch's clock all came out as
planned, and every spare target passed on the final database. The run failed
on one setup path and on one clock trunk net::

    FAIL  slack        35 of 36 items passed, 135 s
            fail setup/func/SS: -0.022387 ns (at least 0), llr_ready to u_egress.llr_data[40]$_DFFE_PP_/D; 1 of 19140 endpoints miss, by 0.02239 ns in all
    SIGNOFF FAIL raker_ice (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: own checks passed: raker_ice.scan_flush raker_ice.xstate raker_ice.clock_skew raker_ice.physical_targets raker_ice.floorplan_targets raker_ice.review_routed raker_ice.abstract
    signoff: own checks failed: raker_ice.rule_counts

The views also failed at first, on two checks that the spare set met for the
first time (below). Every other check of the command passed, DRC and LVS
included.

The failing path
----------------

After three ECO rounds, ``u_egress.llr_data[40]`` still missed setup by
22.4 ps at SS, and the flavor swaps had nothing left to swap, since every
gate on the path was SLVT already. The path ran 167 um from the
``llr_ready`` logic to the register, where 80 um lay between its ends::

    place20712   BUFx6f_ASAP7_75t_SL   (242.14, 72.09)
    _26530_      OA211x2_ASAP7_75t_SL  (284.63, 64.26)   77.4 ps, 14.8 fF
    place20079   BUFx6f_ASAP7_75t_SL   (245.05, 79.11)   59.0 ps, 22.3 fF
    _26531_      AO21x1_ASAP7_75t_SL   (161.78, 78.57)   87.1 ps

Placement had pulled the ``OA211`` 43 um east toward its other inputs. The
path's capture register also arrives 70 ps before the port budgets'
reference register, which the tree and the ECO leave inside their 35 ps band
for port registers. The ECO stage now moves the gate with the largest
detour on a path that still fails after the swaps back between its path
neighbours, when the detour is over 20 um (``ECO_DETOUR_UM``). On this
database it picks the ``OA211``, 94.7 um of detour, and moves it to
(243.65, 75.60) um.

The trunk net
-------------

The rule counts found one clock trunk net with lower-layer wire away from
its pins, from the route stage on. The preroute stage had left every trunk
clean::

    rule_counts:   clock_trunk_clkaaaaaa_2_net: 7 lower-layer shapes away from its pins
    rule_counts: clock_layers: 1327.29 um of trunk wire below M6, 3.32 um of it away from the pins
    rule clock_layers: 1 violations

The detailed route of the signals had moved the net, and the trunk passes
after each ECO pass saw it but took up only the nets with a new global
route::

    clock_preroute: after pass 1, 1 trunk nets have lower-layer shapes beyond their pins' reach
    clock_preroute:   clock_trunk_clkaaaaaa_2_net
    clock_preroute: after pass 1, 0 of them candidates for the next pass

Every trunk net is now a candidate for those passes.

The view checks
---------------

The standalone SDC check failed on the 84 spare flop clock pins, which the
timer lists as unclocked (``Warning: There are 84 unclocked register/latch
pins.``), and the port timing of both models stopped on the SDC's new
period variable (``can't read "clk_period"``). The SDC check now leaves out
a finding that names only spare flop clock pins and fails on any other
(``048/check_sdc_unclocked.txt``), and the port timing reads the period
settings. With both, the views of this run pass every check.

Figures
-------

Against release 3.0 (run 046), from the command's figures and the project's
checks on this run's final database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 046
     - Run 048
   * - Setup, func SS
     - +4.3 ps
     - -22.4 ps (one endpoint)
   * - Hold, worst
     - +10.0 ps
     - +10.0 ps
   * - ``clock_skew_ns``
     - 76.5 ps
     - 51.0 ps
   * - ``port_skew_ns``
     - 35.7 ps
     - 32.7 ps
   * - Lockup latch, falling edge at SS (tree stage)
     - 458.5 ps
     - 413.0 ps
   * - Power, workload at TT
     - 51.45 mW
     - 51.43 mW
   * - IR drop
     - 1.53%
     - 1.20%
   * - Wire length
     - 405,103 um (detailed route)
     - 406,597 um (command)
   * - Logic instances, spares apart
     - 69,479
     - 69,540 and 630 spares
   * - SLVT share
     - 12.18%
     - 11.93%

Spare set on the final database::

    physical_targets: pass  spare_clusters: 42 clusters, 630 spare cells (42 clusters of 15 RVT cells expected)
    physical_targets: pass  spare_fixed: 630 of 630 spare cells FIRM
    physical_targets: pass  spare_dont_touch: 546 of 546 spare gates and tie cells don't-touch, 0 of 84 spare flops
    physical_targets: pass  spare_inputs_tied: 1386 of 1386 spare inputs driven only by their own cluster's tie cell
    physical_targets: pass  spare_outputs_open: 546 of 546 spare outputs without a load
    physical_targets: pass  spare_not_chained: 84 unused spare flops, 0 chain connections
    physical_targets: pass  spare_distance: 69528 logic cells, 0 beyond 26 um of a cluster centre, 0 unplaced, farthest hold25003 at 24.23 um from spare_41
    physical_targets: pass  loadless_cells: 0 cells with no load on any output

The bad-input cases of the spare checks ran on this run's stitched database
(``048/spare_cases.txt``), and the loadless-cell check on release 3.0's
databases (``048/loadless_case.txt``): each check failed on its bad input
and passed on the good one.
