=====================================================
e3_place_1: first floorplan of the three-engine block
=====================================================

The first layout of ``line_monitor_e3`` on the RTL of commit 70397eb (three samples a cycle, guard bursts waiting for a buffer), synthesized to 87,344 cells, 11,985 um2 of cells and 4,213 um2 of macros. The outline is derived from that area as for the four-engine block (``make e3-outline``): a die of 224.64 x 140.40 um (31,540 um2), a core of 222.48 x 138.24 um and a keep-out of 35.10 um. Each run went from the netlist to global route in about three and a half minutes on 8 threads, so the floorplan was judged there.

.. image:: e3_place_1.png
   :width: 450

Colours of the unit map: capture orange, engines 0 to 2 blue, cyan and light green, readout magenta, fit red, core registers yellow, AHB registers white, macros grey and the keep-out dark red.

Floorplan
=========

The burst buffers stand in the west below the keep-out as in the four-engine block. Engines 0 and 1 take the west column next to the capture logic, engine 0 to the north, and engine 2 stands south-east of engine 1, so that the sum chain runs from north to south inside one logic channel and then east into the readout. The north-east quadrant holds no macro and takes the fit, and the readout fills the rest of the east half. As in the four-engine block the placer pulls every engine's logic towards the capture, and engine 2's logic sits west of its macros while the readout fills the slot between them.

Cause and fix
=============

The first floorplan (the four-engine block's channels) left 2 tracks of overflow on 2 gcell edges after global routing and 1 after repair::

    violation type: Horizontal congestion
        comment: capacity:19 usage:20 congestion:1
        bbox = (98.0400, 35.9100) - (98.6100, 36.4800)
    violation type: Vertical congestion
        comment: capacity:7 usage:8 congestion:1
        bbox = (34.7700, 104.8800) - (35.3400, 105.4500)

The first edge lies in the gap between the two macros of engine 2's west column, where engine 2's own nets and the sum chain from engine 1 cross the backs of two macro columns that stand 2.17 um apart. The second lies at the keep-out's south-east corner, where the capture's nets turn into the label channel. The label channel was widened from 5.4 to 8.1 um. A channel of 10.8 um between the two engine slots was tried and dropped: engine 2's logic stayed west of its macros, its nets then crossed its west column on M6 over the macros, and 10 edges overflowed at that column's pin edge. The gap between the two macros of every column was then widened from 24 to 32 rows (8.64 um), which cleared the overflow.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS (ps)
     - Global route WNS (ps)
     - Overflow (tracks on edges)
     - Tightest area
   * - 1
     - four-engine channels (label 5.4 um, gap 24 rows)
     - -8.2
     - -10.7
     - 2 on 2, 1 after repair
     - 106%
   * - 2
     - label channel 8.1 um, 10.8 um between engines 1 and 2
     - +0.8
     - +6.4
     - 10 on 10
     - 110%
   * - 3
     - label channel 8.1 um, engines adjacent
     - -7.9
     - -10.9
     - 3 on 2
     - 103%
   * - 4
     - as 3, gap 32 rows
     - -14.4
     - -9.3
     - 0
     - 100%

Placed WNS is at SS with ideal clocks, scan flops, clock gates, 5% OCV and 20 ps of uncertainty; the target is -35.7 ps. Global route WNS is the flow's own, after repair on the global-route parasitics.

Worst paths
===========

Every failing path at placement and at global route in run 4 lies inside one unit and is logic, not wire. The worst is the fit's dB conversion, which the four-engine block also met only after routing:

::

    slack  clk-q cells  logic  wire  start -> end
    -14.4   75.1    22  592.0   2.6  u_fit.u_sequencer.u_db.s0_slope[3] -> u_fit.u_sequencer.u_db.s1_log2_mantissa[11]
    -10.2   71.4    16  578.2   4.9  u_readout.u_tree.out_addr[0] -> u_readout.u_store.total[109]

The path from a burst buffer's read data through the buffer select and the distributor into an engine's transport registers has +68.9 ps at global route (engine 2, ``sample_data[3]``), and the worst histogram read path +16.0 ps (engine 1 bank 3 into ``u_sweep.sum_out_count``).

The floorplan and scan check (``make e3-check``) passes all 19 items on the placed DEF of run 4, at 61.2% over the core less the keep-out and 58.9% over the whole core. Sign-off's early run on it (``make e3-early``) passed lock, placement, constrained, exceptions and sdc in 3 minutes 10 seconds on 8 threads.

Not checked
===========

Runs 1 to 3 were not routed.
