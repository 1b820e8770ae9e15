CI steps from an empty build folder
===================================

We ran the CI targets in order on a copy of the working tree with its own empty build folder,
8 threads each.

First run
---------

The stage check on the globally placed partition failed five items::

    FAIL  u_extract_table/u_ram sits on the site and manufacturing grid
    FAIL  u_next/u_ram sits on the site and manufacturing grid
    FAIL  62070 supply pins on VDD and VSS (24 not: u_loop/_2458__5/VDD u_loop/_2458__5/VSS _6__1/VDD ...)
    [ERROR PSM-0069] Check connectivity failed on VDD.
    [ERROR PSM-0069] Check connectivity failed on VSS.

* The two short SRAMs stood at 35.800 and 54.520 um, off the 0.054 um sites. Their positions are
  now rounded up to whole sites.
* The 24 pins belonged to the tie cells that ``repair_tie_fanout`` adds, which no supply rule had
  reached. Global placement now runs ``global_connect`` after it and before writing.
* ``check_power_grid`` counted every cell that global placement leaves off the rows as
  unconnected (PSM-0039). The stage check now runs it with ``-floorplanning`` and checks each cell
  by its supply pins, and the placement stage runs the full check after legalization.

The floorplan check failed the same way on the halos, with 27 cells of the unlegalized placement
inside them. Before legalization it now checks that no row reaches into a halo and that no macro
overlaps another, and it checks the cells only once they are legal.

Second run
----------

.. list-table::
   :header-rows: 1

   * - target
     - result
     - time (s)
   * - ``place-parse_engine-ci``
     - passed
     - 480
   * - ``early-parse_engine``
     - failed, see the early runs
     - 79
   * - ``synth-mpp_top-ci``
     - passed
     - 236
   * - ``early-mpp_top``
     - passed
     - 92
   * - ``check-floorplan-parse_engine``
     - passed
     - 11
   * - ``check-floorplan-bad``
     - failed as it must, with two FAIL lines
     - 11

The partition target took 8 minutes: synthesis 2.3, the power grid 0.8, global placement without
the timing-driven passes 2.7 and the stage check 1.3. The timing-driven passes took another
5 minutes on the same netlist, so CI leaves them out and keeps its database apart
(``gplace_ci.odb``). The six steps took 15 minutes together.
