=====================================================
1g5_route_4: speed grade, fourth full pass at 666 ps
=====================================================

The fourth routed layout of the speed grade ``line_monitor_1g5``, on the RTL of commit 5eeb360: release 1.5's RTL with the grade's prefix sums in the engines' sweep. ``make 1g5-final`` built it on release 1.2's outline, keep-out, pins and macro places, with the scan chains taken a clock gate's branch at a time as in release 1.5 (run record route_11). The sign-off run on it is run record 1g5_signoff_4.

.. image:: 1g5_route_4.png
   :width: 640

.. image:: 1g5_route_4_units.png
   :width: 450

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS, 666 ps (ps)
     - Hold WNS (ps)
     - Timed on
   * - placement, scan stitch, repair
     - -41.1 before repair, +14.4 after
     -
     - placement estimate, ideal clocks
   * - clock tree, repair at both corners
     - +17.6
     - +5.3
     - placement estimate
   * - global route and repair
     - +17.8
     - +5.2
     - global routes
   * - repair on the routed database
     - +17.3
     - +5.5
     - the flow's extraction
   * - final, GDS
     - +17.2
     - +5.5
     - the flow's SPEF at SS and FF

The netlist has 97,991 cells and 13,387.5 um2 (third pass: 97,086 cells and 13,231.5 um2). The capture has 6,329 cells, 1,301 flops and 873.3 um2.

The first layout stopped at global routing with one M6 edge over engine 2's first histogram macro (105.5, 80.9 um) a track over the 0.15 reserve, with a capacity of 7 tracks there and free tracks beside it. No pins stand on M6 over the macros, so the grade's global route now keeps a reserve of 0.10 on M6 and M7 (1g5/flow/fastroute.tcl), and the second layout routed with no overflow and 0 detailed-routing violations. It holds 1,502 hold cells and 9.67% SLVT cells (limit 28%).

Utilization over the core less the keep-out is 62.8% placed, 63.7% routed before the spares and 64.5% with them (third pass: 62.2% and 64.4%).

The planner gave 82 groups (39 on the grid, 22 over the control logic, 21 for reach) by release 1.1's rules, 2,378 cells with their ties, the farthest standard cell 21.7 um from a group's site and 20.08 um from a spare cell. The spare stage failed on the third pass's 89 and then on the 85 of the first layout, and the configuration holds 82.
