==================================================
route_9: four-engine block, release 1.3 layout
==================================================

The layout of release 1.3: the four-engine block on the RTL of commit 61ada94, which mends three faults of the capture and sweep (discarded bursts beyond four waiting for labels counted as unknown tags, two dither edges in consecutive cycles posting the first half-period as overrun, and guard bursts at two engines stalling the symbol link). The mends change the netlist, so the block is a new layout from synthesis rather than a metal change of release 1.2. It keeps release 1.2's outline and keep-out, and every signal pin and macro at release 1.2's place from the tables that the speed grade used (flow/pin_positions.tcl, flow/macro_positions.tcl). Each synchronizer's second stage is placed beside its first, and the spare groups are added to the repaired routed database ahead of the final stage. ``make final`` built it at commit d136082. The sign-off run on it is run record signoff_7.

.. image:: route_9.png
   :width: 640

.. image:: route_9_units.png
   :width: 450

.. image:: route_9_spares.png
   :width: 450

The first picture is the routed layout, the second the layout by unit (capture in orange, engines 0 to 3 in blue, light blue, light green and green, the readout in magenta, the fit in red, the core registers in yellow, macros in grey, the keep-out in dark red), and the third the 88 spare groups in cyan over the cells.

Synthesis
=========

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Capture cells, area
   * - release 1.0 (RTL of 26ad384)
     - 95,027
     - 3,583 planned
   * - release 1.2's patched RTL, synthesized (never laid out)
     - 97,185
     -
   * - release 1.3 (61ada94)
     - 97,502
     - 5,348, 749.3 um2

The capture grew by the table of discarded bursts, one flop a tag with its select and update logic. The first version of the mend kept two phase bits a tag besides, which on the three-engine derivative put the routed utilization estimate at 65.3%, outside the band; the record of that derivative run, e3_route_5, gives the change that followed.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Timed on
   * - placement, scan stitch, repair
     - -8.2
     - -63.5
     - -1.6
     - placement estimate, ideal clocks
   * - clock tree, repair at both corners
     - +10.0
     - 0
     - +5.5
     - placement estimate
   * - final, GDS
     - +11.0
     - 0
     - +8.1
     - the flow's SPEF at SS and FF

The worst placed path is the label skid's head through the tag lookup into the update of the table (``u_label_input.count[0]`` to ``u_tag_table.discarded[87]``, 15 cells). An earlier placement of the same flow on the RTL before commit 61ada94, whose skip decision still waited for the lookup, placed at -26.0 ps with the readout's adder tree worst and the capture outside the worst paths. The allowed placed WNS is 5% of the period, -35.7 ps.

Global routing ended with no overflow (tightest spot 103% of what detailed routing can fill, 0.0% of the die above 100%), and detailed routing and the repair on the routed database ended with 0 violations. Utilization over the core less the keep-out is 62.2% placed and 64.5% routed with the spares (release 1.2: 63.7%), 59.8% and 62.0% over the whole core.

Spare groups
============

The planner gave 88 groups (39 on the grid, 25 over the control logic, 24 for reach) by release 1.1's rules, 2,552 cells of 295.1 um2 with their ties, the farthest standard cell 21.5 um from a group's site and 19.73 um from a spare cell. The configuration held release 1.1's 82, so the first spare stage failed on the count ("88 group sites, the configuration plans 82"), and flow/spares.cfg now holds 88.

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check``, ``make routed-check``
     - passed: 62.2% placed and 64.5% routed against 63% +- 2; 16 chains of 18,067 flops, 176 spare flops off them; 0% SLVT; no withdrawn macro in netlist, DEF or GDS; IR feed points match; spare table written again (doc/spare_groups.rst)
   * - ``make spare-check``
     - SPARES PASS: 88 groups, 2,200 spare cells and 352 ties, farthest cell 19.73 um from a spare cell against 22 um; the bad copies each fail on their own fault
   * - ``make scan-shift``
     - SCAN SHIFT PASS, 16 chains, 18,067 flops, longest 1,196; it first failed with 18,067 of 18,243 scan flops on the chains, because the spare flops were not named as spares for this layout, and the target now names them
   * - ``make equivalence``, ``make equivalence-layout``
     - EQUIVALENT, the synthesized netlist to the RTL and the final netlist to the synthesized one
   * - ``make clock-insertion``
     - ``core_clk`` registers 267.6 ps mean at SS, skew 14.0 ps; ``hclk`` 114.0 ps, skew 2.5 ps
   * - ``make reset-paths``
     - ``hresetn`` recovery +1,055.5 ps and removal +82.5 ps at SS, removal +34.2 ps at FF; ``core_rst_n`` within its bound by +134.9 ps at SS
   * - ``make reset-xcheck``, ``make reset-xcheck-netlist``, ``make reset-random-start``
     - passed, after the four-state check learned interface revision 2's ID and the random-start runs took the revision 2 bench; both first failed on the ID (``ID reads 4c4d0204``)
   * - ``make link-faults``, ``make link-faults-unmended``
     - nine runs pass on the RTL; on the unmended copy every fault's run fails on its own check
