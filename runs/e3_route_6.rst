=========================================================
e3_route_6: three-engine block with the framing clear
=========================================================

New layouts of ``line_monitor_e3`` on the RTL of commit 8f1f513, in which a burst start taken inside a burst clears its tag in the tag table, on e3 1.0's outline (224.64 x 140.40 um). None was kept. Each one left the band of the floorplan check with its spare groups, so the derivative's source takes the clear back (e3/framing.patch) and ``make e3-final`` builds release e3 1.1's layout again (e3_route_5).

Cause
=====

The clear changes two enables of the tag table and adds nothing to its size. Synthesis of the changed RTL gave 91,534 cells and 12,417.6 um2, against 90,722 and 12,379.9 um2 for e3 1.1, since the netlist moved in units that the change does not touch (readout +10 um2, fit +9 um2). Its placement then read 569 failing endpoints before repair, against 212, with engine 0's sweep command into engine 1's update the worst path after legalization (-95.6 ps, 92 ps of it wire), and the placement repair took 1,630 buffers where e3 1.1's took 806. Released e3 1.1 stood at 64.8% with its spares, about 60 um2 of cells under the band's 65%.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed
     - Routed, before spares
     - With spares
     - Routed setup at SS (flow's extraction)
   * - e3 1.1 (e3_route_5), RTL of 61ada94
     - 62.6%
     -
     - 64.8%, 79 groups
     - +24.0 ps at sign-off
   * - 8f1f513, e3 1.1's flow
     - 63.0%
     - 64.3%
     - 65.2%, 81 groups
     - +18.8 ps
   * - the same, with the kit's delay cells let in for hold repair
     -
     - 64.3%
     - 65.1%, 79 groups
     - +10.7 ps
   * - and the placement and tree repairs giving slack past their margin for area
     - 62.9%
     - 64.1%
     - 65.1%, 82 groups
     - +18.2 ps
   * - and the hold margin at 3 ps in place of 5
     -
     -
     - 65.1%
     -

The delay cells took the place of about 2,060 BUFx2 and BUFx4 hold buffers, most of them on scan inputs that missed hold by up to 51 ps, and saved about 30 um2. A power and area recovery pass after the tree repair, tried in the same run, resized nothing. The repair for area saved about 0.2 points before the spares, and the routed repair's area round (``-recover``) was undone by the tool for too little gain. The last run, with 82 groups, held 19,264.5 um2 of cells and macros over 29,598.3 um2, 65.09%. Meeting the band would have taken about eight spare groups fewer than the planner's rules give, below the four-engine block's density that the derivative must keep, so none of these flow changes was kept.

Open
====

The derivative keeps release e3 1.1's capture and its framing fault (three-engine specification, "Source"). Its outline leaves no room for a new synthesis, so a mend in it needs a metal change on the spare cells of e3 1.1 or a larger outline, whose die area is a locked goal.
