====================================================
1g5_route_3: speed grade, third full pass at 666 ps
====================================================

The third routed layout of the speed grade ``line_monitor_1g5``, on the RTL of commit 8f1f513: release 1.4's RTL with the grade's prefix sums in the engines' sweep. ``make 1g5-final`` built it with the grade's flow files unchanged but for the spare count, on release 1.2's outline, keep-out, pins and macro places. The sign-off run on it is run record 1g5_signoff_3.

.. image:: 1g5_route_3.png
   :width: 640

.. image:: 1g5_route_3_units.png
   :width: 450

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS, 666 ps (ps)
     - Hold WNS (ps)
     - Timed on
   * - placement, scan stitch, repair
     - -20.0
     -
     - placement estimate, ideal clocks
   * - clock tree, repair at both corners
     - +18.2
     - +5.2
     - placement estimate
   * - final, GDS
     - +17.2
     - +5.8
     - the flow's SPEF at SS and FF

The netlist has 97,086 cells and 13,231.5 um2, the placement 110,956 cells. The second pass's netlist had 92,551 cells: the clear adds no cells, and synthesis at the grade's high effort moved the netlist by 4,535 cells, which the band still holds. The worst placed path is the readout's adder tree (``u_tree.pair[79]`` to ``out_part[310]``, 14 cells), within the allowed -33.3 ps; the second pass placed at +9.2 ps. Global routing ended with no overflow, and detailed routing with 0 violations. Utilization over the core less the keep-out is 62.2% placed and 64.4% routed with the spares (second pass: 61.3% and 63.7%).

The planner gave 89 groups (39 on the grid, 24 over the control logic, 26 for reach) by release 1.1's rules, 2,581 cells with their ties, the farthest standard cell 21.5 um from a group's site and 19.93 um from a spare cell. The grade's configuration held the second pass's 87, so the first spare stage failed on the count, and it now holds 89.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make 1g5-check``, ``make 1g5-routed-check``
     - passed, 19 and 20 items: 62.2% placed and 64.4% routed against 63% +- 2, 16 chains of 18,067 flops
   * - ``make 1g5-floorplan-match``, ``make 1g5-abstract-match``
     - MATCH PASS against release 1.4's DEF (15 items, no macro moved or turned) and abstract (11 items); the 12 bad copies each fail
   * - ``make 1g5-slvt``, ``make 1g5-withdrawn``
     - 7.96% SLVT placed (limit 28%); no ``fakeregfile_128x64`` in the netlist or the DEF
