====================================================
route_11: four-engine block, release 1.5 layout
====================================================

The layout of release 1.5: the four-engine block on the RTL of commit 5eeb360, whose tag table counts for each waiting discarded burst the held bursts of an older phase, so that the labels of a discarded burst of a newer phase release the older held bursts however many discarded bursts lost their labels. The change takes the netlist from synthesis again, with release 1.4's outline, keep-out, pin and macro tables and spare rules. Three layouts were made. The kept one orders the scan chains by clock gate and opens SLVT cells to the repair on the routed database. The sign-off run on it is run record signoff_9.

.. image:: route_11.png
   :width: 640

.. image:: route_11_units.png
   :width: 450

.. image:: route_11_spares.png
   :width: 450

The first picture is the routed layout, the second the layout by unit (capture in orange, engines 0 to 3 in blue, light blue, light green and green, the readout in magenta, the fit in red, the core registers in yellow, macros in grey, the keep-out in dark red), and the third the 88 spare groups in cyan over the cells.

Synthesis
=========

The netlist has 98,379 cells and 13,301.6 um2, against release 1.4's 96,991 and 13,141.3 um2. The capture has 6,518 cells, 1,301 flops and 873.3 um2 (release 1.4: 5,263 cells and 741.3 um2). The count takes two flops a tag in place of one and the four phase records go.

Layouts
=======

.. list-table::
   :header-rows: 1

   * - Run
     - Hold cells
     - Routed, before spares
     - With spares
     - Routed setup at SS (flow's extraction)
   * - 1: release 1.4's flow
     - 3,111
     - 64.1%
     - 65.0%, 90 groups
     - not timed to the end
   * - 2: scan chains taken a clock gate's branch at a time
     - 1,298
     - 63.4%
     - 64.3%, 88 groups
     - -25.8 ps, -17.2 ps after the routed repair
   * - 3 (kept): as 2, and SLVT cells open to the routed repair
     - 1,300
     - 63.4%
     - 64.3%, 88 groups
     - -25.8 ps, +10.4 ps after the routed repair

In run 1, 1,606 scan inputs stood behind hold buffers (2,050 BUFx2 and 1,037 BUFx4 in all). Of the 1,306 chain links between two gated branches of the tree (the fit, the readout, each engine and the ungated root), 1,165 needed hold buffers, against 387 of the 16,133 links within a branch. The stitch of run 2 takes the flops a gate's branch at a time, from west to east, and cuts each clock's list into balanced chains, so the chains cross between branches twice in all, and 321 links keep hold buffers, 319 of them within a branch.

Run 2 left the fit's dB conversion short. After the tree the repair stopped at -34.0 ps on ``u_db.s0_slope`` to ``s1_log2_mantissa``, a path of 19 cells that are LVT already, nearly all of its 664 ps in cells; after routing it read -25.8 ps, and the repair on the routed database ended at -17.2 ps. The launch and capture flops hang on two leaves of the fit's gated tree, so the derate takes about 17 ps from their skew. A control run of release 1.4's stitch on the same flow files read -0.9 ps after the tree and -7.1 ps after routing, so the path is marginal on the new netlist with either stitch. Run 3 lets the routed repair use SLVT cells, as the derivative's flow does for the same path: it swapped 101 cells to SLVT and resized 29 more, and ended at +10.4 ps with 136 hold buffers added.

Stages of the kept run
======================

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Timed on
   * - placement, scan stitch, repair
     - -85.5 before repair, +11.3 after
     -
     - placement estimate, ideal clocks
   * - clock tree, repair at both corners
     - -34.0
     - +5.5
     - placement estimate
   * - global route and repair
     - -26.9
     - +5.8
     - global routes
   * - repair on the routed database
     - +10.4
     - +7.9
     - the flow's extraction
   * - final, GDS
     - +10.6
     - +7.9
     - the flow's SPEF at SS and FF

Before its repair the tree stage read -137.4 ps at the readout's clock gate enable, which the repair closed. Global routing ended with no overflow and detailed routing with 0 violations. The final layout holds 96 SLVT cells of 110,246 instances (0.09%, against 28%).

Utilization over the core less the keep-out is 62.6% placed, 63.4% routed before the spares and 64.3% with them (release 1.4: 62.2% and 64.2%), 61.8% over the whole core.

Spare groups
============

The planner gave 88 groups (39 on the grid, 25 over the control logic, 24 for reach) by release 1.1's rules, 2,552 cells with their ties, the farthest standard cell 21.9 um from a group's site and 19.57 um from a spare cell. flow/spares.cfg holds 88, and the spare table of the integration notes was written again (doc/spare_groups.rst).

The own checks of release 1.5 ran in the release run of ``make signoff`` (run record signoff_9).
