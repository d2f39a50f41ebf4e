=====================================
place_2_engine_fences: fenced engines
=====================================

This run holds each engine's logic between its two macro columns (``ENGINE_REGIONS = 1``), as the floorplan arranges them. WNS falls from about -5 ps to -95.0 ps and TNS to -2,660 ps, so the regions stay off.

Cause
=====

Two groups of paths cross the engine array once the engines are held in their slots:

::

    slack  clk-q cells  logic  wire  start -> end
    -95.0   61.4    11  603.4  92.7  u_core_regs.bin_level[3] -> g_engine[3].u_engine.level3[7]
    -91.1  136.4    13  595.5  21.6  g_engine[1].u_engine.u_sweep.sum_out_samples[4] -> g_engine[2].u_engine.u_sweep.sum_out_samples[41]

The level register of the core registers fans out to all four engines through about 450 ps of buffers, and each engine then forms 3L in the same cycle. The 48-bit sample sum passes from engine 1 to engine 2, from the north-west to the south-west slot, and is added there in one cycle.

Fix
===

Both belong in the RTL: each engine should take its configuration into a register of its own on ``cfg_apply`` and form 3L a cycle later, and the sample and penalty sums of the chain should be registered at the receiving engine before the add, or added in two stages. With these the fences can be tried again.

.. list-table::
   :header-rows: 1

   * - Run
     - Regions
     - WNS (ps)
     - TNS (ps)
   * - place_1
     - none
     - -5.3
     - -13.0
   * - place_2_engine_fences
     - engines fenced
     - -95.0
     - -2,660.2
