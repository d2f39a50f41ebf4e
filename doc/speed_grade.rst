==================================
1.50 GHz speed grade specification
==================================

``line_monitor_1g5`` is the line monitor of release 1.5 with ``core_clk`` at 1.50 GHz, for a DSP that runs its 96 symbols a cycle at 144 GBd. The function, interface revision 2, the ports, the register map and the ID (0x4C4D0204) are those of release 1.3, and so are the outline of 236.52 x 147.96 um, the 37.26 um keep-out at the north-west corner, every pin position and the 18 SRAM macros (16 ``fakeregfile_64x64`` and 2 ``fakeram_256x64``). These are release 1.2's too, so a top can take the grade in the place of release 1.2 or 1.3 in its floorplan. Throughput and latency are the same in cycles: one burst every 256 cycles while the labels keep up, and at most 7 cycles from the burst-buffer read to the counter write.

Everything not stated here is as in the line monitor design specification, the line monitor interface (including "Interface revision 2") and the integration notes.

Scope
=====

The grade is a layout of its own from synthesis. Its source is rtl/ with the interface revision 2 bench, written to a copy with the grade's top parameter (``make 1g5-src`` writes build/1g5/src), and it is judged by the four-engine block's testbench and cases. The top module stays ``line_monitor``, because the testbench instantiates it, while the level and the layout's files are named ``line_monitor_1g5``. Clocks, modes and port names are those of ``line_monitor``.

The grade has its own functional SDC, flow configuration, copy of the outline, spare plan, sign-off configuration and design file, and shares the pin and macro tables and the stage scripts of release 1.5's flow. The scan shift constraints are shared, since they are unchanged.

Clocks and budgets
==================

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Uncertainty setup / hold
   * - ``core_clk``
     - 666 ps
     - 10 ns
     - 20 / 10 ps
   * - ``hclk``
     - 2.5 ns
     - 10 ns
     - 75 / 10 ps

The ``core_clk`` period is 1 / 1.50 GHz rounded down to the picosecond. The uncertainty is that of release 1.2 on both clocks, because it covers jitter, which does not scale with the period. Timing is signed off at SS (0.63 V, 100 C) for setup and at FF for hold, with 5% OCV on cells and nets and 10% on the SRAM arcs, whose views are typical only.

The neighbours on the symbol, label and dither links run at the same clock as the grade, so every ``core_clk`` port budget keeps its share of the period. The share at 714 ps is applied to 666 ps and rounded up to the picosecond, which keeps the neighbour's part at least as large as before. The budgets count from the mean clock arrival at the block's registers, as in release 1.2.

.. list-table:: ``core_clk`` port budgets (constraints of release 1.2 and of the grade)
   :header-rows: 1

   * - Interface
     - Direction
     - At 714 ps
     - Share
     - Share of 666 ps
     - At 666 ps
     - Internal time, 714 / 666 ps
   * - symbol link
     - input
     - 290 ps
     - 40.62%
     - 270.50 ps
     - 271 ps
     - 424 / 395 ps
   * - symbol link (``sym_ready``)
     - output
     - 300 ps
     - 42.02%
     - 279.83 ps
     - 280 ps
     - 414 / 386 ps
   * - label link
     - input
     - 390 ps
     - 54.62%
     - 363.78 ps
     - 364 ps
     - 324 / 302 ps
   * - label link (``lbl_ready``)
     - output
     - 370 ps
     - 51.82%
     - 345.13 ps
     - 346 ps
     - 344 / 320 ps
   * - ``dither_phase``
     - input
     - 320 ps
     - 44.82%
     - 298.49 ps
     - 299 ps
     - 394 / 367 ps

The internal time is the period less the budget. Each port path loses 22 to 29 ps of it, more than the slack that the tightest of them had at 714 ps (``lbl_tag[2]``, +15.7 ps at SS in the release sign-off run of release 1.0, run record signoff_3, whose layout releases 1.1 and 1.2 keep). A register on a link would cost a cycle of the burst interval, so these paths must be closed in placement and in the clock tree. The label budgets assume that the top's long label wire from the FEC decoder, which arrives from the north, also fits its share of the shorter period.

The other budgets are not tied to ``core_clk`` and stay as in release 1.2:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - AHB-Lite, ``hresetn`` and ``irq``
     - ``hclk``
     - 1.1 ns
     - 1.1 ns
   * - scan ports in functional mode
     - ``core_clk``, ``hclk`` for chain 15
     - 200 ps
     - 200 ps
   * - every port in scan shift
     - 10 ns shift clocks
     - 2 ns
     - 2 ns

The scan ports keep 200 ps in functional mode, because ``scan_en`` holds the chains still there. Every input has a hold budget of 0 ps. The bounds that count one ``core_clk`` period count 666 ps: the maximum delay of every path between ``hclk`` and ``core_clk`` in either direction, and that of ``core_rst_n`` to its synchronizer. Both are bounds without a hold check, as in release 1.2. The minimum reset low times are given in cycles in the line monitor interface ("Resets") and are unchanged.

Synchronizers
=============

Every crossing between the two clocks goes through a two-flop synchronizer, and each reset pin reaches its domain through a two-stage reset synchronizer. The first stage of each has to resolve from metastability in the time that is left of the period after its own clock-to-output delay, the logic before the second stage (the synchronous reset gate, or an inverter in a reset synchronizer), the second stage's setup time and the clock skew between the two stages.

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - Clock
     - Bits
     - Carries
   * - ``u_core_regs.u_req_sync``
     - ``core_clk``
     - 1
     - bridge request from the bus side
   * - ``u_core_reset``
     - ``core_clk``
     - 1
     - release of ``core_rst_n``
   * - ``u_ahb.u_ack_sync``
     - ``hclk``
     - 1
     - bridge acknowledge from the core side
   * - ``u_ahb.u_event_sync``
     - ``hclk``
     - 6
     - event toggles of the interrupt sources
   * - ``u_ahb.u_core_active_sync``
     - ``hclk``
     - 1
     - the core's synchronized reset
   * - ``u_bus_reset``
     - ``hclk``
     - 1
     - release of ``hresetn``

``make 1g5-sync-resolution`` times the path from each first stage to its second stage at SS with 5% OCV and without clock uncertainty, so that the slack of the path is the resolution time, with the derate of the common clock path removed. It reads three designs: the grade's synthesized netlist with ideal clocks at a 50 ps clock slew, which gives the figures of the Liberty files for the flops that synthesis chose, the grade's routed layout with its SPEF, and release 1.2's routed layout at 714 ps. Its reports are in build/1g5/checks. For the six bits of ``u_event_sync`` the table gives the shortest.

.. list-table:: Resolution time of the first stage at SS
   :header-rows: 1

   * - Synchronizer
     - Clock
     - Synthesized netlist, 666 ps
     - Release 1.2 layout, 714 ps
     - Grade layout, 666 ps
   * - ``u_core_regs.u_req_sync``
     - ``core_clk``
     - 545.7 ps
     - 562.0 ps
     - 524.2 ps
   * - ``u_core_reset``
     - ``core_clk``
     - 535.4 ps
     - 574.4 ps
     - 526.2 ps
   * - ``u_ahb.u_ack_sync``
     - ``hclk``
     - 2,373.0 ps
     - 2,335.8 ps
     - 2,317.8 ps
   * - ``u_ahb.u_event_sync``
     - ``hclk``
     - 2,373.0 ps
     - 2,268.3 ps
     - 2,218.0 ps
   * - ``u_ahb.u_core_active_sync``
     - ``hclk``
     - 2,373.0 ps
     - 2,263.6 ps
     - 2,264.3 ps
   * - ``u_bus_reset``
     - ``hclk``
     - 2,366.3 ps
     - 2,358.0 ps
     - 2,353.2 ps

In the synthesized netlist the two-flop synchronizers use DFFHQNx1_ASAP7_75t_R, with a clock-to-output delay of 90.7 ps and a setup time of 8.8 to 15.7 ps at SS. The reset synchronizers use DFFASRHQNx1, with 98.4 ps and 14.1 to 17.6 ps. In the layout the two-flop synchronizers become scan flops (SDFHx1 to SDFHx3, with setup times of 26.5 to 41.5 ps), while the reset synchronizers keep their flops, which have an asynchronous reset and no scan twin.

On ``core_clk`` the shortest resolution time on the grade's layout is 524.2 ps (``u_req_sync``), against 562.0 ps on release 1.2 at 714 ps; the shorter period accounts for 48 ps of the difference. An earlier layout of the grade had put the two stages of ``u_req_sync`` about 40 um apart, and its first stage also drives the scan input of the next flop on its chain: its clock-to-output delay was 127.3 ps and the wire and reset gate to the second stage took 85.5 ps, which left 407.6 ps. The grade's placement therefore puts each synchronizer's second stage beside its first before legalization (1g5/flow/sync_pairs.tcl, eleven pairs), which gave 89.3 ps and 25.9 ps on the layout above. The reset synchronizer of ``core_clk`` keeps 526.2 ps, and every ``hclk`` synchronizer keeps at least 2,218.0 ps. The kit's Liberty files carry no metastability data, so no failure rate is derived from these times. The figures come from ``make 1g5-sync-resolution`` on the layout of the grade's first full pass (run record 1g5_route_1).

Threshold voltage
=================

SLVT cells are a lever of the grade from synthesis on, with RVT and LVT as the default. At most 28% of the instances may be SLVT, as scripts/check_slvt.py counts them on a netlist or DEF (taps and fillers are not counted). A swap to a faster threshold voltage keeps the cell's footprint and therefore the utilization, so it is used before upsizing or added buffers. Leakage rises with SLVT, so the grade's power is reported at TT on the workload.

The first synthesis of the grade (``make 1g5-synth``, at high effort, release 1.2's RTL) has 88,629 instances, 7,154 of them SLVT (8.07%). At the default medium effort it had 91,943, 5,839 SLVT (6.35%). On the frozen RTL, with the sweep's prefix sums, synthesis gives 90,353 instances, 6,362 SLVT (7.04%); placement and repair raise the share to 8.94% and the routed block, after the clock tree and repairs, to 11.53% (12,085 of 104,822 instances, ``make 1g5-routed-check`` on run record 1g5_route_1).

Utilization
===========

The grade stays within the project's utilization band of 63%, at most 65% over the core less the keep-out, counted as for every product: standard cells with their taps and spares, and the macros, without fill and decap. Release 1.2 reads 63.7% with its spares (``make eco-check``, the floorplan report of build/eco/final/line_monitor.def). On the same outline this leaves about 420 um2 of cell area:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Area
   * - core, 234.36 x 145.80 um
     - 34,169.69 um2
   * - keep-out over the core, 36.18 x 36.18 um
     - 1,308.99 um2
   * - core less the keep-out
     - 32,860.70 um2
   * - 65% of it
     - 21,359.45 um2
   * - macros, 16 x 64 x 64 and 2 x 256 x 64
     - 5,149.76 um2
   * - room for standard cells, taps and spares at 65%
     - 16,209.69 um2
   * - release 1.2: standard cells 15,344.21, taps 174.52, spares 274.98
     - 15,793.71 um2
   * - left over release 1.2
     - 415.98 um2

The keep-out is a 37.26 um square at the die corner, so 36.18 um of each side lies inside the core's 1.08 um margin. The release 1.2 areas are summed from its final DEF by the floorplan check's rule and give 20,943.47 um2 in all, 63.73%. The 416 um2 is 2.6% of release 1.2's standard cell area, which is why threshold voltage swaps come before upsizing.

Power
=====

The macros' assumed power scales with their access rate, which rises with the clock. The release figures of 3 mW for each 64 x 64 macro and 5 mW for each 256 x 64 macro are multiplied by 1.50 / 1.40 and rounded up to 0.05 mW: 3.25 mW and 5.4 mW, 62.8 mW for the 18 macros against 58 mW in release 1.2. Both figures are estimates from the abstract model, as in release 1.2. The static IR drop stays at most 3% of the supply on each rail, with the block fed at release 1.2's points, where the top's M8 straps cross the block's M7 straps (146 for each net).

RTL changes
===========

The grade's RTL is release 1.2's with one change for timing, in a generate branch that no earlier release elaborates. The top parameter ``SWEEP_PREFIX_ADD`` (default 0) passes through each ``histogram_engine`` to its ``histogram_sweep`` as ``PREFIX_ADD``; only the grade's source copy sets it to 1 (``G15_PARAMETERS`` in 1g5/source.mk, written into the copy's top by scripts/grade_source.py). Every cycle count stays: the sweep's registers, their enables and the sum chain between the engines are unchanged, and only the adder in front of ``sum_out_count`` is written another way.

.. list-table::
   :header-rows: 1

   * - Change
     - Path report that called for it
     - Result
   * - each of the 16 lanes of the sweep sum, ``sum_in_count + read_data``, by an 18-bit Kogge-Stone carry (``rtl/histogram_sweep.sv``, branch ``g_prefix_add``)
     - the plan's binding path "histogram macro read into the sweep sum" (+18.5 ps at 714 ps): on the grade's first placements the worst path at SS ran from ``g_engine[3].u_engine.u_store.g_bank[0].u_macro`` (240 ps clock-to-output with the macro derate) through a ripple of full adders to ``u_sweep.sum_out_count[10]``, -36.9 ps at medium synthesis effort and -13.3 ps at high effort (run record 1g5_route_1, placement trials)
     - placed WNS +9.9 ps at SS with no failing endpoint, the sweep sums at +11.0 ps and up; 1,724 more synthesized cells (90,353 against 88,629)

``make 1g5-sweep-proof`` proves the sweep with ``PREFIX_ADD = 1`` equal to the released sweep (``PREFIX_ADD = 0``) for all inputs and states, registers paired by name (403 equivalence points), and fails on a copy whose carries come one bit late and on one whose group carry term is held at 0. The second copy is the mutant that the sign-off command's draw left alive in this code: release 1.2's bench does not show a dropped carry there, and the proof covers it. The synthesized netlist is proved equal to the grade's RTL by ``make 1g5-equivalence`` and sign-off's equivalence check. The released netlists are unchanged: ``make rebuild-check`` compares releases 1.0 and e3 1.0's netlists and releases 1.0 to 1.2's layouts with their records, and release 1.2's synthesized netlist came out byte-identical.

The other binding paths of the plan needed no RTL change. The fit's dB conversion (+16.2 ps at 714 ps) placed at +13.9 ps at SS on the grade's first full pass (``u_fit.u_sequencer.u_db``, run record 1g5_route_1), and the label tag inputs (+15.7 ps at 714 ps) keep their pin registers at release 1.2's pins; sign-off's slack check times every port path within its budget (run record 1g5_signoff_1). The RTL is frozen at commit e59245f.

Layout
======

The grade's layout is built by ``make 1g5-final`` from its own flow configuration (1g5/flow/config.mk) with the four-engine block's stage scripts. What differs from release 1.5's flow:

- Synthesis offers RVT, LVT and SLVT at the grade's SDC and runs at high effort. At medium effort synthesis missed its estimate of the clock by 159 ps and built slow adders; at maximum effort the placed block came out worse (-68.0 ps), so high effort stands (run record 1g5_route_1).
- The spare plan follows release 1.1's rules; on the grade's fourth pass they give 82 groups.
- Global routing keeps a reserve of 0.10 on M6 and M7 in place of 0.15 (1g5/flow/fastroute.tcl), because on the fourth pass one M6 edge over an engine macro stayed a track over the larger reserve with free tracks beside it.
- Every stage reads SLVT timing, since the grade's synthesis already uses SLVT cells, where release 1.5 opens them only to the repair on the routed database.
- Timing reports read the grade's SDC (``TIMING_SDC``).

Pins and macros stand at release 1.2's places as in releases 1.3 to 1.5, from flow/pin_positions.tcl and flow/macro_positions.tcl, and each synchronizer's second stage is placed beside its first. On the fourth full pass (run record 1g5_route_4), on the RTL of release 1.5, the block reads 62.8% over the core less the keep-out placed and 64.5% routed with its spares, inside the band, and 9.67% of its routed instances are SLVT.

Taking the grade in place of release 1.2
========================================

The pins, the outline, the keep-out, the macros, the power grid and its feed points are those of release 1.2, so the grade drops into the same place of the top's floorplan. The views carry the level's name (``line_monitor_1g5.*``) while the module inside stays ``line_monitor``. Because the layout is new, a top must do the following when it takes the grade in place of release 1.2.

- Re-balance ``core_clk`` and ``hclk`` with the grade's own insertion delays. The port budgets count from the mean clock arrival at the grade's registers, and the new clock tree moves it.
- Re-time the symbol, label and dither links against the budgets above.
- Generate its scan patterns again. The chains are stitched on the new placement, a clock gate's branch at a time, so their order, and possibly their lengths and output polarity, differ from release 1.2's.
- Take the grade's power figures into its power and IR drop analysis, since the macros' assumed power and the cells' leakage both rise.

Each figure that a top needs comes from a report on the grade's final layout in build/1g5/flow/final:

- The insertion delay of both clocks (register mean, minimum and maximum) and the register skew, in ps at SS and FF, come from the clock-insertion report (scripts/clock_insertion.tcl on the layout and its SPEF, one corner a session).
- The flop count of each scan chain comes from the chain items of the floorplan check (scripts/check_floorplan.py) on the final DEF, and each chain's output polarity from the scan shift simulation of the final netlist (scripts/scan_shift.py).
- The power at TT on the workload in mW, with the macros' assumed share, and the static IR drop of VDD and VSS in percent of the supply come from the grade's sign-off run (configuration ``line_monitor_1g5``).
- The recovery and removal slack of ``hresetn`` and the slack of ``core_rst_n`` against its bound, in ps at SS and FF, come from the reset-paths report (scripts/reset_paths.tcl).
