================================================
e3_route_2: three-engine block on the frozen RTL
================================================

The second routed layout of ``line_monitor_e3``, on the RTL of commit 49b2bbe, then meant as the derivative's RTL freeze (the freeze moved to 9e5d681, run e3_route_3). That commit changes the distributor's turn pointer and the first-sample meter, and the netlist synthesized to 87,724 cells and 12,019 um2 (87,344 and 11,985 um2 before). The outline predicts 63.1% over the core less the keep-out for that area, so the die of 224.64 x 140.40 um stays as frozen in e3/flow/outline.mk. ``make e3-final`` took the netlist to GDS in about four minutes on 8 threads.

.. image:: e3_route_2.png
   :width: 640

.. image:: e3_route_2_units.png
   :width: 450

Colours of the unit map: capture orange, engines 0 to 2 blue, cyan and light green, readout magenta, fit red, core registers yellow, AHB registers white, macros grey and the keep-out dark red. The placed unit map (``make e3-picture``) is e3_place_2.png.

Engine placement
================

In e3_route_1 the placer pulled engine 2's logic west to the capture, along the transport from the burst buffers, and left the readout between engine 2's two macro columns. The new netlist placed the same way. Each engine's logic is now held in a placement region (``ENGINE_REGIONS`` in e3/flow/config.mk, boxes in e3/flow/macro_place.tcl). Engine 2's region lies between the pin channels of its two columns. The regions of engines 0 and 1 reach from the pin channels of their east columns west past their west columns to the pin channel of the burst buffers, where the transport pulls them, and beside the keep-out they stop at the label channel.

Holding the engines moves the crossing nets. Engine 2's nets to the readout now cross its east column, and the sum chain from engine 1 crosses two columns to reach engine 2. The gap between the two macros of a column was therefore widened from 32 to 40 rows (10.88 um on the placement grid), the most that two rows of engines leave room for.

The runs below were judged at global route, each from the same netlist. Regions that took in the pin channels filled them with logic, and global routing overflowed at the pin edges. With engine 2 held alone, the fit filled engine 0's place between its columns and pushed engine 0 south of its macros. With all three held between their columns, the fit spread west of engine 0 and its nets crossed engine 0 at the height of its column gap, one track over on two edges. Letting engines 0 and 1 reach the buffers' pin channel kept the fit out of the west, but engine 0's cells then gathered in the label channel against the keep-out, one of them 25.43 um from the nearest spare group against the reach of 23.4 um, and the spare check failed. The kept regions leave the label channel to the capture.

.. list-table::
   :header-rows: 1

   * - Regions
     - West column engines reach
     - Gap (rows)
     - Overflow (edges)
     - Global route WNS (ps)
   * - none
     -
     - 32
     - 3
     - +17.6
   * - engine 2, pin channels in
     -
     - 32
     - 16
     - +11.0
   * - all, pin channels in
     - their west column
     - 32
     - 32
     - +10.5
   * - all, between pin channels
     - their west column
     - 32
     - 17
     - +8.2
   * - engine 2, between pin channels
     -
     - 32
     - 2
     - +17.3
   * - all, between pin channels
     - their west column
     - 40
     - 2
     - +9.5
   * - engine 2, between pin channels
     -
     - 40
     - 0
     - +10.0
   * - all, pin channels in
     - their west column
     - 40
     - 43
     - -147.7
   * - all, and the fit held in the north-east
     - their west column
     - 40
     - 98
     - -19.4
   * - engines 0 and 2
     - their west column
     - 40
     - 16
     - -0.5
   * - all, each box cut at the column gap
     - their west column
     - 40
     - 9
     - +4.4
   * - all, half the pin channels in
     - their west column
     - 40
     - 7
     - +8.6
   * - all, between pin channels
     - the buffers' pin channel
     - 40
     - 0
     - +13.2
   * - all, between pin channels (kept)
     - the buffers' pin channel, out of the label channel
     - 40
     - 0
     - +15.2

Two of these were routed to GDS. The one with engine 2 held alone met setup at sign-off (``--only slack,electrical,clocks`` into build/signoff/e3_slack_1, +15.2 ps at SS, hold +5.7 ps at FF), but its unit map showed engine 0 displaced. The one reaching the buffers' pin channel routed clean and failed the spare check as above.

The placed timing of the kept layout misses the plan's placement target of -35.7 ps. Its worst paths run from the core registers' ``bin_level`` into engine 0's ``level3``, which multiplies the level by 3 in the same cycle (-43.2 ps, 593 ps of logic and 51 ps of wire), since the core registers lie far east of engine 0. The repair after the clock tree closes them (+10.3 ps).

dB conversion
=============

The first layout missed setup on one path of the fit's dB conversion, by 6.8 ps in the flow and 2.2 ps at sign-off::

    fail setup/func/SS: -0.002179 ns (at least 0), u_fit.u_sequencer.u_db.s0_slope[2]$_DFF_P_/QN
        to u_fit.u_sequencer.u_db.s1_log2_mantissa[12]$_DFF_P_/D; 1 of 34767 endpoints miss

The path is the interpolation of the log2 mantissa, a 12 x 18 bit product added to a knot in one cycle. It is 22 cells of logic, all LVT already, with 2.6 ps of wire, so neither placement nor a tighter margin shortens it, and the repair on extracted wires stopped at -6.7 ps because further sizing gained less than it cost. The RTL cannot change, since ``db_convert`` is elaborated at four engines as well.

SLVT cells are therefore open to the repair on the routed database (``e3-eco``), and to no earlier repair. The SLVT masters are in the database from the floorplan on, and their timing is read from that repair on (``SLVT_REPAIR``), so that the later stages, the final timing, the scan shift cell models and the layout equivalence proof read them too. Filler cells of SLVT come with them, because the filler placement needs them beside SLVT cells. The first layout was rebuilt to the routed database with these settings, in a work folder of its own, and the repair took it from -8.7 to +11.0 ps in one round by moving 25 cells to SLVT, 0.03% of the instances and most of them in the dB conversion:

::

    [INFO RCX-0910] Routed: setup slack -8.700, total -18.931, hold slack 7.478, pins at or over limits 0.
    [INFO RSZ-0051] Resized 25 instances: 0 up, 0 up match, 5 down, 20 VT
    [INFO RCX-0911] Round 1 kept: setup slack 11.048, total 0.000, hold slack 7.478, pins at or over limits 0.

On the new netlist the dB conversion is still among the worst paths (+13.3 ps placed, 17 cells) but met the repair's 10 ps target before the repair stage, so the repair swapped no cell and the block holds no SLVT cell.

Spares
======

The spare plan keeps the four-engine block's grid, control pitch and reach. On this layout they give 78 groups (34 on the grid, 22 over control logic and 22 for reach), 2,262 cells with their ties, so e3/flow/spares.cfg plans 78. The spare stage now stops when the plan fails, where a pipe had hidden the planner's exit status.

Results
=======

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup WNS, flow (ps)
     - Setup WNS, sign-off SS (ps)
     - Hold WNS, sign-off FF (ps)
     - Overflow
     - Router violations
     - Utilization less keep-out
     - SLVT
     - Spare groups
   * - e3_route_1
     - -6.8
     - -2.2
     - +7.5
     - 0
     - 0
     - 63.7%
     - 0
     - 75
   * - e3_route_2
     - +15.6
     - +20.1
     - +5.3
     - 0
     - 0
     - 64.0%
     - 0
     - 78

Flow figures are the final stage's timing on its SPEF (``build/e3/flow/final/timing.rpt``), where e3_route_2 holds hold at +5.2 ps. Sign-off figures are those of ``signoff run signoff/line_monitor_e3.toml --only slack,electrical,clocks -j 8 --out build/signoff/e3_slack_3`` for e3_route_2 and of the whole run for e3_route_1. Setup TNS is 0 from the clock tree on. At sign-off the worst setup path is still the dB conversion (``s0_slope[2]`` to ``s1_log2_mantissa[14]``, +20.1 ps), and slack, electrical and clocks passed all 48, 13 and 16 items.

Stages of e3_route_2
====================

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Timed on
   * - floorplan
     - 9
     -
     -
     -
     -
   * - placement, scan stitch, repair
     - 53
     - -43.2
     - -109.2
     - -5.7
     - placement estimate, ideal clocks
   * - clock tree, repair at both corners
     - 36
     - +10.3
     - 0
     - +5.0
     - placement estimate
   * - global route, repair
     - 17
     - +15.2
     - 0
     - +7.0
     - global-route parasitics
   * - detailed route, fill
     - 10
     - +15.7
     - 0
     - +5.2
     - extracted wires
   * - repair on extracted wires
     - 9
     - +15.7
     - 0
     - +5.2
     - extracted wires, 11 buffers for slew
   * - spare groups
     - 65
     -
     -
     -
     -
   * - final, GDS
     - 23
     - +15.6
     - 0
     - +5.2
     - SPEF at SS and FF

Times are the layout tool's elapsed times from the stage logs, on a machine shared with other runs. Global routing reported no overflow, and the router ended with 0 violations. The routed block holds 101,738 cells besides taps and fill and reads 64.0% over the core less the keep-out and 61.6% over the whole core.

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
     - 0 of 101,738 instances
   * - withdrawn macro in the netlist, DEF and GDS
     - ``e3-routed-check``
     - none
   * - IR feed points against the routed DEF
     - ``e3-routed-check``
     - match
   * - spare count, ties, open outputs, reach, placement
     - ``e3-spare-check``
     - SPARES PASS, farthest cell 19.22 um from a group against 23.4
   * - scan shift through every chain
     - ``e3-scan-shift``
     - SCAN SHIFT PASS, 16 chains, 16,837 flops, longest 1,114
   * - synthesized netlist against the RTL
     - ``e3-equivalence``
     - equivalent, 21 s
   * - routed netlist against the synthesized one
     - ``e3-equivalence-layout``
     - equivalent
   * - four-state reset on the RTL
     - ``e3-reset-xcheck``
     - XCHECK PASS in the three release orders
   * - resets from random start states
     - ``e3-reset-random-start``
     - RANDOM START PASS, 12 seeds

Not checked
===========

The function checks and the rest of sign-off wait for the whole run that follows this pass. The SLVT repair was seen to work only on the rebuilt first layout, since this layout needed none. A second ``--only`` run (build/signoff/e3_slack_2) of the layout that reached the buffers' pin channel passed slack and electrical and was stopped before its clocks check, when that layout was replaced.
