=========================================================
e3_route_1: first routed layout of the three-engine block
=========================================================

The first layout of ``line_monitor_e3`` taken to GDS, on the RTL of commit 70397eb (87,344 synthesized cells) and the floorplan of e3_place_1 run 4, with the scripts of commit 9d4c8b7. ``make e3-final`` ran the stages in sequence on 8 threads, and the own checks ran on its result. The sign-off run of this layout has a record of its own.

Stages
======

Times are the layout tool's elapsed times from the stage logs of that run. From the netlist to the GDS the flow took about five minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Make target
     - Time (s)
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Timed on
   * - floorplan
     - ``e3-floorplan``
     - 8
     -
     -
     -
     -
   * - placement, scan stitch, repair
     - ``e3-place``
     - 35
     - -14.4
     - -80.4
     - -5.4
     - placement estimate, ideal clocks
   * - clock tree, repair at both corners
     - ``e3-cts``
     - 57
     - -9.0
     - -31.4
     - +5.2
     - placement estimate
   * - global route, repair
     - ``e3-grt``
     - 39
     - -9.3
     - -27.7
     - +6.2
     - global-route parasitics
   * - detailed route, fill
     - ``e3-route``
     - 11
     - -8.7
     - -18.9
     - +7.5
     - extracted wires
   * - repair on extracted wires
     - ``e3-eco``
     - 30
     - -6.7
     - -16.2
     - +7.5
     - extracted wires
   * - spare groups
     - ``e3-spares``
     - 62
     -
     -
     -
     -
   * - final, GDS
     - ``e3-final``
     - 31
     - -6.8
     - -16.5
     - +7.5
     - SPEF at SS and FF

Setup is at SS with 5% OCV, 10% on the macros and 20 ps of uncertainty. Hold is the worse of SS and FF, and before the clock tree it is shown before any hold repair. The detailed route row is the repair stage's first timing of the routed database. Global routing reported no overflow, and the router ended with 0 violations.

The routed block holds 100,448 cells besides taps and fill, none of them SLVT, and reads 63.7% over the core less the keep-out and 61.3% over the whole core. The spare plan placed 75 groups at the four-engine block's density (34 on the grid, 16 over control logic and 25 for reach), 2,175 cells with their ties and 251.5 um2, on fill sites of which 2,659 fillers gave way.

Worst path
==========

Every setup miss of the final timing lies in the fit's dB conversion, from the interpolation slope into the log2 mantissa, a 12 x 18 bit product added to a knot in one cycle. All 22 cells of the path are LVT already, and wire is under 3 ps of it::

    Startpoint: u_fit.u_sequencer.u_db.s0_slope[2]$_DFF_P_
    Endpoint: u_fit.u_sequencer.u_db.s1_log2_mantissa[12]$_DFF_P_
                          958.2   data arrival time
                          951.5   data required time
                           -6.8   slack (VIOLATED)

The repair on extracted wires took it from -8.7 to -6.7 ps and then stopped, since further steps on that path gained less than they cost in area.

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - Make target
     - Result
   * - floorplan and scan targets on the routed DEF
     - ``e3-routed-check``
     - 20 of 20 passed
   * - SLVT share
     - ``e3-routed-check``
     - 0 of 100,448 instances
   * - withdrawn macro in the netlist, DEF and GDS
     - ``e3-routed-check``
     - none
   * - IR feed points against the routed DEF
     - ``e3-routed-check``
     - match
   * - spare count, ties, open outputs, reach, placement
     - ``e3-spare-check``
     - SPARES PASS, farthest cell 22.84 um from a group against 23.4
   * - scan shift through every chain
     - ``e3-scan-shift``
     - SCAN SHIFT PASS, 16 chains, 16,837 flops, longest 1,114
   * - synthesized netlist against the RTL
     - ``e3-equivalence``
     - equivalent, 25 s
   * - routed netlist against the synthesized one
     - ``e3-equivalence-layout``
     - equivalent
   * - four-state reset on the RTL
     - ``e3-reset-xcheck``
     - XCHECK PASS in the three release orders
   * - resets from random start states
     - ``e3-reset-random-start``
     - RANDOM START PASS, 12 seeds

The scan shift and four-state reset targets failed on their first runs, and each failure was in the target, not in the layout. The scan shift's edit of the netlist looked for the module name with no space before its port list and found nothing, and the reset check read ID 0x4C4D0203 where its copy still expected the four-engine ID. Both targets were mended before commit 9d4c8b7, and the results above are those of the mended targets.

Not checked
===========

Hold after the clock tree was not repaired to a margin at FF beyond the flow's 5 ps. The function checks of this layout belong to its sign-off run.
