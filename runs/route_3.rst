=====================================================
route_3 to route_6: global-route overflow at the macros
=====================================================

The first layouts of the frozen RTL (commit 26ad384: label framing, the AHB-Lite transfer right after ``hresetn``) on the outline derived from its synthesized area. Each run went from synthesis to the routed database in about four minutes on 8 threads, so each floorplan change was judged on a complete route.

Cause
=====

route_3 met timing and routed with no router violation, but global routing ended with 5 tracks over the adjusted capacity on 5 gcell edges. The router's report (its lines are kept with the tools' log excerpts) placed all of them next to the engine macros of the south row, just below the west macro of engine 3 and in the gap between its two macros. The tightest area, at (93.5, 27.4) to (95.8, 29.6) um, needed 108% of what detailed routing can fill, and 0.2% of the die was above 100%.

The nets on those edges belong to engine 3 and to the readout. The histogram macros block M1 to M4, so over a macro only M6 runs east to west, and its power straps take part of it. The sum chain then ran in a U from the north-east (engine 0 north-east, 1 north-west, 2 south-west, 3 south-east), so it crossed two macro columns twice, from engine 0 to 1 and from engine 2 to 3, and its crossings squeezed through the 2.24 um gap between the two macros of a column and around the macros' ends.

Fixes
=====

The gap between the two macros of a column was widened, first to 16 rows and then to 24 rows (6.48 um), so that east-west nets pass between them on M2 and M4 (route_4, route_5). The overflow fell to 3 tracks and moved to the north row, where the crossing from engine 0 to 1 remained. The engines were then placed so that the sum chain runs in a U from the south-west (engine 0 south-west, 1 north-west, 2 north-east, 3 south-east, next to the readout). It now crosses two macro columns once (route_6), and one track on one edge was left.

route_6 was placed on the outline derived with the placement growth of 1.03, and its routed utilization read 65.2% over the core less the keep-out, outside the 63% +- 2 that the floorplan check allows. The growth was measured again on that routed run (15,312 um2 of cells over 14,199 um2 synthesized, 1.08) and the outline was derived again from it (route_7, runs/route_7.rst).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (tracks on edges)
     - Tightest area
     - WNS, hold (ps, flow)
     - Router violations
   * - route_3
     - outline 232.20 x 145.26 um, gap 2 rows, U from the north-east
     - 5 on 5
     - 108%
     - +8.6, +6.9
     - 0
   * - route_4
     - gap 16 rows
     - 3 on 3
     - 104%
     - +3.7, +6.4
     - 0
   * - route_5
     - gap 24 rows
     - 3 on 3
     - 104%
     - +3.5, +5.1
     - 0
   * - route_6
     - U from the south-west
     - 1 on 1
     - 100%
     - +3.8, +6.6
     - 0
   * - route_7
     - outline 236.52 x 147.96 um from the routed growth
     - 0
     - 105% (0.1% of the die above 100%)
     - +4.1, +8.2
     - 0

The slacks in this table are the flow's own report at the slow and fast corners with extracted parasitics, not sign-off's. Sign-off ran only on route_7.

Not checked
===========

route_3 to route_6 were not run through sign-off, and their layouts were not kept. Their hold buffers and clock trees were not compared.
