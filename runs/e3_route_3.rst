======================================================
e3_route_3: three-engine block on its frozen RTL
======================================================

The third routed layout of ``line_monitor_e3``, on the RTL of commit 9e5d681, the derivative's RTL freeze, with the floorplan, regions and repair settings of e3_route_2. The layout of e3_route_2 placed at -43.2 ps against the plan's placement bar of -35.7 ps. Its worst paths ran from the core registers' ``bin_level`` into engine 0's ``level3`` (593 ps of logic and 51 ps of wire), because the regions hold engine 0's logic in the west while the core registers stand at the east edge. The fix is in the three-engine RTL: each engine takes the binning and LLR settings through a register of its own, applied one cycle after the sweep ends ("Settings" in the three-engine specification), in a branch that four engines do not elaborate. The netlist synthesized to 86,595 cells and 12,005 um2, which the frozen outline holds at an expected 63.1%, and ``make e3-final`` took it to GDS.

.. image:: e3_route_3.png
   :width: 640

.. image:: e3_route_3_units.png
   :width: 450

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Timed on
   * - placement, scan stitch, repair
     - -17.4
     -
     - placement estimate, ideal clocks
   * - clock tree, repair at both corners
     - +4.9
     - +5.0
     - placement estimate
   * - global route, repair
     - +4.8
     - +6.7
     - global-route parasitics
   * - final, GDS
     - +11.9
     - +7.2
     - SPEF at SS and FF

The worst placed path is now the sum chain from engine 1 into engine 2 (``u_sweep.sum_out_count``, 527 ps of logic and 25 ps of wire), within the bar. Global routing ended with no overflow, and the router with 0 violations. The spare planner gave 76 groups on this layout (34 on the grid, 22 over control logic and 20 for reach), 2,204 cells with their ties, and e3/flow/spares.cfg now plans 76.

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make e3-check`` (placed floorplan and scan)
     - 19 of 19 passed
   * - ``make e3-routed-check`` (floorplan, keep-out, pins, chains, SLVT, withdrawn macro, IR feed points)
     - passed; SLVT 0%, no withdrawn macro in netlist, DEF or GDS
   * - ``make e3-scan-shift``
     - SCAN SHIFT PASS, 16 chains, 16,894 flops, longest 1,117
   * - ``make e3-equivalence``, ``make e3-equivalence-layout``
     - both proofs equivalent
   * - ``make e3-reset-xcheck``, ``make e3-reset-random-start``
     - 3 runs and 12 seeds pass
   * - ``make e3-clock-insertion``
     - core_clk registers 277.4 ps at SS and 166.3 ps at FF, skew 50.9 and 24.6 ps; 145 hclk registers at 103.0 and 56.7 ps
   * - ``make e3-reset-paths``
     - hresetn recovery +1,073.5 ps and removal +82.5 ps at SS, removal +35.1 ps at FF
   * - ``make e3-spare-check``
     - **failed**: one cell (``u_capture._5299_``) lies 23.65 um from the nearest spare cell against the reach of 23.4 um; the planner measures reach to group sites and met 23.3 um, the check measures to the cells of a group

Open
====

The spare reach miss above is open: the planner needs a margin between its reach to group sites and the check's reach to spare cells. The register skew of core_clk at SS, 50.9 ps, is larger than the four-engine block's 19.7 ps; sign-off's clock checks pass and its slack includes it. The sign-off results are in e3_signoff_1 ("Second run").
