=================
Integration notes
=================

``line_monitor`` is delivered as one hard block with its GDS, LEF, Liberty model, netlist, SPEF and SDC. This page lists what the chip top must provide and what it can expect at the block's boundary.

Placement and abutment
======================

Carrier recovery abuts the west edge, where the symbol link pins lie below the keep-out. The FEC decoder's label link arrives from the north, east of the keep-out. The AHB-Lite bus, the interrupt and the dither phase enter at the east edge. Clocks, resets and the test pins enter at the south edge.

The square at the north-west corner of the block, a quarter of the block height on a side, is kept free for the line's process and thermal monitor. The block has no cells in it and no routing or power on M1 to M7.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement
   * - ``core_clk``
     - 1.40 GHz in functional mode, 100 MHz in scan shift
   * - ``hclk``
     - 400 MHz in functional mode, 100 MHz in scan shift, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - active low, asynchronous assertion; low for at least 32 core_clk cycles and 8 hclk cycles
   * - ``hresetn``
     - active low, asynchronous assertion, release synchronous to hclk, at most 500 ps after the clock edge at the block's registers; low for at least 8 hclk cycles and 8 core_clk cycles

The two reset synchronizers are the only flops with an asynchronous reset besides the link ready flops and the AHB-Lite response and held-transfer flops, which ``hresetn`` clears directly. These flops are not on the scan chains.

Port timing
===========

The block was closed against these external budgets, counted from the mean clock arrival at its registers. Inputs are driven by a BUFx2_ASAP7_75t_R and every output sees 5 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Input delay
     - Output delay
   * - symbol link
     - 290 ps
     - 300 ps
   * - label link
     - 390 ps
     - 370 ps
   * - ``dither_phase``
     - 320 ps
     -
   * - AHB-Lite and ``irq``
     - 1.1 ns
     - 1.1 ns

Power grid
==========

The block's supply pins are its M7 straps, VDD and VSS alternating, 0.544 um wide at a 10.8 um pitch for each net, running north to south over the whole height except above the keep-out. The top is expected to cross them with M8 straps at a 21.6 um pitch for each net, VDD at 5.4 um and VSS at 16.2 um above the block's south edge and every 21.6 um from there, and to join them with vias where they cross. The sign-off IR drop analysis feeds each net at exactly those crossings (146 for each net).

Memories
========

The block holds 16 ``fakeregfile_64x64`` and 2 ``fakeram_256x64`` macros. Their timing comes from the kit's typical-only abstract views and is derated by 10%. Their power is the specification's assumption of 3 mW for each 64 x 64 macro and 5 mW for each 256 x 64 macro. Both are estimates, not characterized figures. The withdrawn ``fakeregfile_128x64`` appears in no netlist, DEF or GDS of the block.
