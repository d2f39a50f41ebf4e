==========================================
route_2: routed layout of the current RTL
==========================================

The whole flow from synthesis to the hand-off views on the RTL with the sum-chain change, the capture's throughput fix and the sweep-start fix (RTL of commit 093fff4, repair stage of commit 8e35e6d). It is the first routed run of an RTL that passes the whole testbench.

Cause and fix
=============

The first sign-off run on this layout failed two items that route_1 had not shown. Shift-mode removal at the bus reset synchronizer missed by 52 ps at SS, 43 ps at TT and 36 ps at FF, because shift mode times ``hresetn`` as data and the layout flow only times functional mode. The ``hresetn`` pin also met logic with no buffer. The repair stage on the routed database now puts one buffer after the pin for all its loads and three more ahead of the synchronizer's two stages, as it already did for ``core_rst_n``. The routed DEF is also written from the final database, since the flow's own DEF dropped the keep-out's routing blockages and the floorplan check then failed on them.

Results
=======

Sign-off's slack, electrical, clocks and routing checks on the repaired layout (``signoff run --only slack,electrical,clocks,routing``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair
     - After repair
   * - setup, func, SS
     - met
     - +12.4 ps
   * - setup, func, TT and FF
     - met
     - +117.9 ps and +169.2 ps
   * - hold, func, SS, TT and FF
     - met
     - +20.2, +13.5 and +7.7 ps
   * - hold and removal, shift
     - -52.3 ps (removal at SS)
     - +0.2 ps (FF)
   * - port buffers
     - hresetn without a buffer
     - every switching port buffered
   * - clock skew, port skew, clock-pin slew
     -
     - 17.4 ps, 8.6 ps, 35.6 ps
   * - router violations
     - 0
     - 0
   * - global-route overflow
     - 1 track on 1 gcell edge
     - same

The routed design holds 108,229 cells besides taps and fill, with SLVT at 0%. Utilization is 64.7% over the core less the keep-out and 62.3% over the whole core, on the die of 233.28 x 145.80 um (34,012 um2; core 231.12 x 143.64 um). The floorplan and scan check passes all 19 items on the routed DEF, and no netlist, DEF or GDS of the run names the withdrawn macro.

Not checked or open
===================

The hold margin in shift mode is thin (0.2 ps at FF). The global router still reports one track over capacity on one gcell edge, which the detailed router resolved with no violation. A whole sign-off run started on the layout before this repair and was partly overlapped by it, so only its results recorded in runs/signoff.rst stand.
