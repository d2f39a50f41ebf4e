=====================================================
1g5_route_2: speed grade, second full pass at 666 ps
=====================================================

The second routed layout of the speed grade ``line_monitor_1g5``, on the RTL of commit 61ada94: release 1.3's RTL with the grade's prefix sums in the engines' sweep (``SWEEP_PREFIX_ADD``). It was built by ``make 1g5-final`` at commit d136082 with the grade's flow files unchanged but for the spare count, on release 1.2's outline, keep-out, pins and macro places. The sign-off run on it is run record 1g5_signoff_2.

.. image:: 1g5_route_2.png
   :width: 640

.. image:: 1g5_route_2_units.png
   :width: 450

.. list-table::
   :header-rows: 1

   * - Figure
     - 1g5_route_1 (e59245f)
     - 1g5_route_2 (61ada94)
   * - synthesized cells, SLVT share
     - 90,353, 7.04%
     - 92,551, 7.28%
   * - placed WNS at SS, 666 ps (allowed -33.3 ps)
     - +10.3 ps
     - +9.2 ps (engine 3's bank 0 read into ``sum_out_count``)
   * - routed setup and hold, the flow's SPEF
     - 
     - +17.8 ps at SS, +5.2 ps at FF
   * - utilization over the core less the keep-out, placed and routed
     - 60.5% and 62.8%
     - 61.3% and 63.7%
   * - global route, router
     - no overflow, 0 violations
     - no overflow (tightest spot 97%), 0 violations
   * - spare groups, farthest cell from a spare cell
     - 83, 17.96 um
     - 87, 19.87 um
   * - SLVT share routed
     - 11.53%
     - 11.22%

The placed floorplan check, which failed on 1g5_route_1 at 60.5% against 63% +- 2, passes at 61.3%, because the table of discarded bursts adds its cells to the same outline. The grade's configuration of spare groups held 83, so the first spare stage failed on the count, and it now holds 87.
