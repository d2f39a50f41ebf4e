=======================================================
1g5_route_1: speed grade, first full pass at 666 ps
=======================================================

The first routed layout of the speed grade ``line_monitor_1g5``: release 1.2's block (interface revision 2) at a ``core_clk`` period of 666 ps, a new layout from synthesis on release 1.2's outline, keep-out, pins and macro places (speed grade specification). It was built by ``make 1g5-final`` at commit c9560d5, on the RTL of commit e59245f. A later commit changed only the comment that the source script writes at the top of the grade's copy; synthesis ran again on it and wrote the same netlist byte for byte, so every later stage stood, and the layout is that of commit 414247d too. The sign-off runs on it are in run record 1g5_signoff_1.

.. image:: 1g5_place_1.png
   :width: 450

.. image:: 1g5_route_1.png
   :width: 640

.. image:: 1g5_route_1_units.png
   :width: 450

The first picture is the placed layout by unit, the second the routed layout and the third the routed layout by unit: capture in orange, engines 0 to 3 in blue, light blue, light green and green, the readout in magenta, the fit in red, the core registers in yellow, the AHB-Lite slave in white, macros in grey and the keep-out in dark red. The macros and pins are release 1.2's, so the units take the places they have there.

Placement trials
================

Each row is ``make 1g5-place`` on the same outline with one change; slack is at SS with ideal clocks on the placement estimate, scan flops, OCV and uncertainty in (5% of the period is 33.3 ps). The worst path of the first three is the named binding path of the plan, a histogram macro's read data into the engine's sweep sum (``u_store.g_bank[b].u_macro`` to ``u_sweep.sum_out_count``): 240 ps of macro clock-to-output at SS with its 10% derate, then an 18-bit add.

.. list-table::
   :header-rows: 1

   * - Trial
     - Synthesized cells, SLVT share
     - WNS at SS (ps)
     - TNS (ps)
     - Worst path
   * - synthesis at medium effort, release 1.2's RTL
     - 91,943, 6.35%
     - -36.9
     - -63.3
     - engine 3, bank 0 read into ``sum_out_count[10]``: 10 cells, 394.6 ps of logic, a ripple of full adders
   * - synthesis at high effort
     - 88,629, 8.07%
     - -13.3
     - -13.3
     - engine 3, bank 3 read into ``sum_out_count[231]``, 9 cells, 339.5 ps
   * - synthesis at maximum effort
     - 88,790, 12.76%
     - -68.0
     - -254.1
     - engine 3, bank 0 read into ``sum_out_count[52]``, 13 cells, 415.4 ps
   * - high effort, the sweep's prefix sums (RTL, SWEEP_PREFIX_ADD)
     - 90,353, 7.04%
     - +9.9
     - 0.0
     - none fails; the sweep sums at +11.0 ps and up, the readout's tree at +9.9 ps
   * - the same, macros held at release 1.2's places, synchronizer pairs placed together
     - 90,353, 7.04%
     - +10.3
     - 0.0
     - none fails

Synthesis at medium effort missed its own estimate of the clock by 159 ps and aimed at what it could reach, and at maximum effort its estimate met the clock with 2 ps to spare; the layout then judged the two the other way round, so effort high was kept. The macro-read paths moved most between netlists, because the add after the macro was built as a chain of full adders whose length the aim decided. The RTL change writes each lane's sum with a Kogge-Stone carry (speed grade specification, "RTL changes"), so the read data passes five levels of carry logic whatever the aim; ``make 1g5-sweep-proof`` proves it equal to the released sweep.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Timed on
   * - placement, scan stitch, repair
     - +10.3
     - -2.3
     - placement estimate, ideal clocks
   * - clock tree, repair at both corners
     - +16.2
     - +5.2
     - placement estimate
   * - global route, repair
     - +13.5
     - +5.1
     - global-route parasitics
   * - final, GDS
     - +17.2
     - +5.0
     - SPEF at SS and FF

Global routing ended without a congestion report, and detailed routing and the repair on the routed database ended with 0 violations. The spare planner gave 83 groups (39 on the grid, 21 over control logic and 23 for reach) by release 1.1's rules, 2,407 cells with their ties; the farthest standard cell lies 17.96 um from a spare cell against 22 um.

An earlier build of the same netlist, before the macro and synchronizer changes, is the layout of the first sign-off run (1g5_signoff_1). On it the four-engine placement script, which derives the engine width from the netlist's cell area, had put 12 of the 18 macros 0.3 to 0.6 um from release 1.2's places (``make 1g5-floorplan-match``), and global placement had put the two stages of ``u_core_regs.u_req_sync`` about 40 um apart, which left that synchronizer 407.6 ps of resolution time at SS. The grade now places its macros from a table generated from release 1.2's DEF and each synchronizer's second stage beside its first; the resolution time is 524.2 ps.

Own checks
==========

Release 1.2's own checks, run on this layout (``make`` targets of the grade).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make 1g5-floorplan-match``, ``make 1g5-abstract-match``
     - MATCH PASS against release 1.2's DEF (15 items) and abstract (11 items) on the placed and routed layouts; the faults target fails each of 14 bad copies on its own item
   * - ``make 1g5-routed-check``
     - 20 of 20: utilization 62.8% over the core less the keep-out (release 1.2 63.7%), SLVT 12,085 of 104,822 instances (11.53%, limit 28%), no withdrawn macro in the netlist, DEF or GDS, IR feed points match the straps
   * - ``make 1g5-check`` (placed)
     - FAIL, 18 of 19: utilization 60.5% against 63% +- 2 at placement (release 1.0 read 61.5% there); listed open in the README
   * - ``make 1g5-spare-check``
     - SPARES PASS: 83 groups, 2,075 spare cells and 332 ties, reach 17.96 um; SPARE FAULTS PASS
   * - ``make 1g5-scan-shift``
     - SCAN SHIFT PASS, 16 chains, 17,810 flops: 15 chains of 1,178 on ``core_clk`` and 140 on ``hclk``
   * - ``make 1g5-equivalence``, ``make 1g5-equivalence-layout``
     - equivalent, both
   * - ``make 1g5-reset-xcheck``, ``make 1g5-reset-random-start``
     - passed; 12 random start states at 0.666 ns
   * - ``make 1g5-clock-insertion``
     - ``core_clk`` registers 274.0 ps mean at SS (267.6 to 280.9, skew 13.2 ps) and 166.0 ps at FF (skew 15.0 ps); SRAM pins 272.9 to 283.2 ps at SS; ``hclk`` 114.8 ps and 71.3 ps, skew 3.6 and 2.6 ps
   * - ``make 1g5-reset-paths``
     - ``hresetn`` recovery +1,056.1 ps and removal +78.9 ps at SS, removal +31.2 ps at FF; ``core_rst_n`` within its 666 ps bound by +100.8 ps at SS
   * - ``make 1g5-sync-resolution``
     - ``core_clk`` synchronizers 524.2 and 526.2 ps at SS, ``hclk`` at least 2,218.0 ps
