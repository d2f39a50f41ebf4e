========================
place_1: first placement
========================

The first placement of the whole RTL at 714 ps, with the engines left to the placer (``ENGINE_REGIONS = 0``). It meets the placement target: WNS is -5.3 ps against the allowed -35.7 ps, and the floorplan and scan check passes all 19 items.

Outline
=======

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 232.20 x 145.26 um (1.599:1), 33,729 um2
   * - core
     - 230.04 x 143.10 um, 1.08 um margin
   * - keep-out
     - 36.18 um square at the north-west corner, 0.135 um short of a quarter of the height because the side was rounded to the 0.54 um grid; it is rounded up since
   * - utilization, core less the keep-out
     - 63.3%
   * - utilization, whole core
     - 61.0%
   * - cells, taps included
     - 14,923 um2
   * - macros
     - 5,150 um2

Cells by unit
=============

.. list-table::
   :header-rows: 1

   * - Unit
     - Synthesized
     - Placed
     - Planned
   * - capture
     - 3,136
     - 3,109
     - 4,000
   * - engines 0 to 3
     - 7,929 to 8,067
     - 8,123 to 8,956
     - 8,500 each
   * - readout
     - 23,560
     - 23,343
     - 12,000
   * - fit
     - 32,903
     - 32,658
     - 15,000
   * - core registers
     - 3,395
     - 3,354
     - 3,000
   * - AHB registers
     - 441
     - 421
     - 2,000
   * - buffers added by placement
     -
     - 6,593
     -
   * - taps
     -
     - 5,674
     -
   * - total
     - 95,490
     - 108,580
     - 82,000

Synthesis gives 16% more cells than planned. The readout (moment store of 16 x 6 words of 32 bits and the adder trees) and the fit (FP32 multiply-add, divider, register file) are each about twice their estimate, while the AHB registers and the capture are below theirs. 17,602 of the cells are flops, and 17,594 of them become scan flops. Thresholds are 70.8% RVT and 29.2% LVT, with no SLVT.

Worst paths
===========

::

    slack  clk-q cells  logic  wire  start -> end
     -5.3   51.6    22  615.5   2.1  u_fit.u_sequencer.u_db.s0_slope[2] -> u_fit.u_sequencer.u_db.s1_log2_mantissa[16]
     -3.5  239.8     9  398.1  19.2  g_engine[3].u_engine.u_store.g_bank[2].u_macro -> g_engine[3].u_engine.u_sweep.sum_out_count[158]
     -2.1   51.4    19  612.9   2.5  u_fit.u_sequencer.u_db.s0_slope[3] -> u_fit.u_sequencer.u_db.s1_log2_mantissa[11]

The first is the dB conversion of the fit, which multiplies the slope by the offset and adds the knot in one cycle (``db_convert``, 22 cells). Registering the product ahead of the sum takes it off the limit. The second is the sweep read of a histogram macro: 240 ps of derated clock-to-output, a carry chain of the 18-bit count sum and the mux into ``sum_out_count``. It has no margin left for the macro's clock latency after the clock tree, so its read data should be registered before the add.

Placement
=========

.. image:: place_1.png

Colours: capture orange, engines 0 to 3 blue, cyan, light and dark green, readout magenta, fit red, core registers yellow, AHB registers white, macros grey and the keep-out dark red. The fit and the readout, at twice their planned size, fill the east third and the slots of the two eastern engines, and the engines' logic is drawn west towards the capture. Most of each engine's increment logic still sits at its own macros (65 to 100% of its cells within 8 um of them), but its binning and penalty logic mixes with the other engines'. Timing does not suffer at this stage, so no region is given (run place_2_engine_fences shows what fences cost).

Not done
========

No clock tree, hold repair, routing or sign-off run. The fast corner is loaded but has not been repaired.
