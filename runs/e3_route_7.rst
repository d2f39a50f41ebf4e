=====================================================
e3_route_7: three-engine block, release e3 1.2 layout
=====================================================

The layout of release e3 1.2: ``line_monitor_e3`` on the RTL of commit 5eeb360, whose tag table counts for each waiting discarded burst the held bursts of an older phase, with the framing clear of commit 8f1f513, on release e3 1.0's outline (224.64 x 140.40 um) and macro places, with the pins placed again in their regions by the derivative's pin script. Its source no longer takes the framing clear back. Five layouts were made on the new netlist, and the fifth, which ``make e3-final`` builds, is kept. It reads 64.9% routed with its spare groups, inside the floorplan check's band of 63% +- 2. The sign-off run on it is run record e3_signoff_4.

.. image:: e3_route_7.png
   :width: 640

.. image:: e3_route_7_units.png
   :width: 450

Synthesis
=========

The netlist has 92,538 cells and 12,552.9 um2 of standard cells, against release e3 1.1's 90,722 and 12,379.9 um2. The capture has 6,985 cells, 1,382 flops and 953.8 um2 (e3 1.1: 5,782 cells, 1,178 flops, 812.1 um2). The count takes two flops a tag in place of one, and the four phase records go. A synthesis of the capture alone gave 2,223.8 um2 with its macros against 2,087.5 um2 for the four records, most of the difference in 204 flops and the per-tag next-state cells (AO332, OA211 and OA331). A variant that held each count inverted, to save the inverter behind each flop's QN, came out larger (2,235.0 um2) and was not used.

Layouts
=======

The first layout, with release e3 1.1's flow, stopped at global routing with one gcell edge at the keep-out's east edge (36.5, 112.3 um) a track over its capacity, among capture nets. It was placed at 63.4%.

.. list-table::
   :header-rows: 1

   * - Run
     - Routed, before spares
     - Spare groups
     - With spares
     - Routed setup at SS (flow's extraction)
   * - e3 1.1 (e3_route_5), four phase records
     -
     - 79
     - 64.8%
     - +24.0 ps at sign-off
   * - 1: scan chains taken a clock gate's branch at a time, a soft halo of 1.08 um along the keep-out's inner edges
     - 64.3%
     - 76
     - 65.2%
     - not kept
   * - 2: as 1, and the timed placement leaves its trial buffers to the repairs after legalization
     - 64.2%
     - 78 sites planned
     - not finished
     -
   * - 3: as 1, and the repairs give setup slack beyond their target back for area
     - 64.2% (64.175%)
     - 81
     - 65.1% (65.09%)
     - +21.4 ps
   * - 4: as 3, and no per-load tie repair at the floorplan
     - 64.2%
     -
     - the same layout as 3
     - +21.4 ps
   * - 5 (kept): as 1, with the changes of both 2 and 3
     - 64.0% (63.988%)
     - 77
     - 64.9% (64.86%)
     - +19.6 ps

The branch-ordered scan chains cut the hold cells of the four-engine block's first layout from 3,111 to 1,298 (run record route_11), and run 1 holds 1,408. The halo cured the overflow at the keep-out. In run 2 the placement's repair put 2,235 buffers on 1,089 nets and its timing repair 2,519 more, where the timed placement of run 1 had kept 5,698 of its own, so the routed area fell by only 0.1 points. Run 3 gave 0.1 points before spares, but its placement left room for 81 spare groups where run 1 had 76. In run 4 the 768 write-mask pins of the histogram macros, which are tied high, each took a tie cell again from the repair after placement, which splits tie nets by pin count and wire, so the layout did not change and the setting was taken back. Run 5 takes 2 and 3 together: the repairs after legalization build the buffering that the timed placement had kept, and then give back what slack they leave for area. Its 19,197.5 um2 of cells, taps and macros stand over 29,598.3 um2 of core less the keep-out, 41 um2 under the band's 65%, with 258.2 um2 in 77 spare groups.

Stages of the kept run
======================

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Timed on
   * - placement, scan stitch, repair
     - -459.2 before repair, +9.6 after
     -
     - placement estimate, ideal clocks
   * - clock tree, repair at both corners
     - -64.2 before repair, +18.4 after
     - -48.7 before repair, +5.6 after
     - placement estimate
   * - global route and repair
     - +15.0
     - +6.2
     - global routes
   * - repair on the routed database
     - +19.6
     - +6.2
     - the flow's extraction
   * - final, GDS
     - +19.5
     - +6.2
     - the flow's SPEF at SS and FF

Without the timed placement's buffers, the placement read -459.2 ps before its repair, which put 2,225 buffers on 1,104 nets for slew and fanout and 2,157 for timing, and ended at +9.6 ps. The placement was 63.0% over the core less the keep-out, and the 16 chains hold 1,147 or 1,148 core_clk flops each and 140 hclk flops. Global routing ended with no overflow, detailed routing with 0 violations, and the final layout holds no SLVT cell.

Spare groups
============

The planner gave 77 groups (34 on the grid, 20 over the control logic, 23 for reach), 2,233 cells with their ties, the farthest standard cell 22.4 um from a group's site and 19.21 um from a spare cell. e3/flow/spares.cfg holds 77.

The derivative's own checks ran in the release run of ``make signoff`` (run record signoff_9).
