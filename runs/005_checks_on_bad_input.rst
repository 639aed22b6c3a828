Run 005: the project's checks on bad inputs
===========================================

Each check that the project writes was run once on an input that it must
reject.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``scripts/check_floorplan.tcl``
     - Pin-order file with ``sense_data[0:5]`` moved to the north edge
     - ``FAIL  pin_sides: 442 pins checked, 6 off their edge``, exit 1
   * - ``scripts/check_placed.sh``
     - SDC with a bound from ``u_regs.no_such_reg*``
     - ``1 constraint names match nothing``, exit 1
   * - ``scripts/check_placed.sh``
     - SDC without the egress output delays
     - ``Warning: There are 98 unconstrained endpoints.``, exit 1
   * - ``scripts/check_placed.sh``
     - The floorplan database, not yet placed
     - ``FAIL  placement: check_placement``, exit 1
   * - ``scripts/check_placed.sh``
     - The placed database of run 004
     - ``FAIL  supplies: 11868 supply pins on no supply net``, a real fault
   * - ``scripts/check_floorplan.tcl``
     - The first version, which counted via landings as straps
     - ``FAIL  supply_layers`` on M3 to M7 landings of at most 0.112 um;
       the check now counts shapes longer than 1 um
