=====================================================
e3_route_5: three-engine block, release e3 1.1 layout
=====================================================

The layout of release e3 1.1: ``line_monitor_e3`` on the RTL of commit 61ada94, with the mends of the capture and sweep that release 1.3 carries, on e3 1.0's outline (224.64 x 140.40 um) and flow files. ``make e3-final`` built it at commit d136082. The sign-off run on it is run record e3_signoff_3.

.. image:: e3_route_5.png
   :width: 640

.. image:: e3_route_5_units.png
   :width: 450

Runs that decided the mend
==========================

The derivative has the smallest die of the three products, so it bounds what the table of discarded bursts may cost. Each row is a run of the derivative's flow on one version of the mend.

.. list-table::
   :header-rows: 1

   * - RTL
     - Synthesized cells
     - Expected routed utilization
     - Result
   * - e3 1.0 (9e5d681)
     - 86,595
     - 63.1%
     - released
   * - one entry a tag: a valid bit and, for each buffer, whether the discarded burst's phase is newer than the buffer's (c00ba3e)
     - not kept
     - 65.3%
     - outside the 63% +- 2 band before placement; about 400 um2 more than the four records it replaced. The table keeps one bit a tag, and the four records of tag and phase stay for the release rule alone (171dc2f)
   * - one bit a tag, with the lookup on both candidate head tags (171dc2f)
     - 90,100
     - 64.3%
     - placed at -63.3 ps on the label skid's loop (``u_label_input.entry[16]`` through the 256-to-1 lookup, the skip decision and the take back to the skid, 21 cells), and global routing overflowed by 6 tracks on 6 gcell edges among the capture logic at x = 22 to 38 um, so detailed routing did not start
   * - the skip decision no longer waits for the lookup (61ada94)
     - 90,722
     - 64.3%
     - placed at +0.6 ps, routed without overflow; this layout

Two placements of the derivative between these rows ran with the four-engine pin table in place of the derivative's pin script, because the table had replaced flow/pins.tcl, which the derivative's flow reads too. The pins then lay at the four-engine die's places, and those placements read -106.1 ps (burst buffer to engine 0) and -117.9 ps (``core_rst_n`` to the fit under its delay bound). flow/pins.tcl is the pin script again, and the table is flow/pin_positions.tcl. The CI's placement of the derivative would have shown it.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Timed on
   * - placement, scan stitch, repair
     - +0.6
     - -5.7
     - placement estimate, ideal clocks
   * - clock tree, repair at both corners
     - +19.8
     - +5.3
     - placement estimate
   * - final, GDS
     - +19.4
     - +5.6
     - the flow's SPEF at SS and FF

Global routing ended with no overflow (tightest spot 106% of what detailed routing can fill, 0.1% of the die above 100%, at x = 36.5 to 38.8 um among the capture logic), and detailed routing and the repair on the routed database ended with 0 violations. Utilization over the core less the keep-out is 64.8% routed with the spares, against 63% +- 2, and 62.4% over the whole core. It is the band's closest margin of the three products.

The spare planner gave 79 groups (34 on the grid, 21 over the control logic, 24 for reach), 2,291 cells with their ties, the farthest standard cell 20.10 um from a spare cell against 23.4 um. e3/flow/spares.cfg held 75, so the first spare stage failed on the count, and it now holds 79.
