=================================
First whole sign-off of the block
=================================

The whole sign-off command ran once on the route_2 layout, in both modes and at the slow, typical and fast corners. Its repair stage was added while the run went on, so the layout files changed under the drc, power, ir and gatesim checks, and those four results are indicative only. The run's own verdict was SIGNOFF FAIL with 23 checks passed.

.. code-block:: text

   PASS  lock, design, bench, mutants, gatesim, size, equiv, rtl, placement, macros, grid,
         routing, power, ir, drc, lvs, corners, parasitics, clocks, sdc, constrained,
         exceptions, goals
   FAIL  structure    unread_input: hburst[0], hburst[1], hburst[2], hprot[0], hprot[1] and 3 more
   FAIL  crossings    unlisted/func: 6579 crossings with no [[crossing]] entry
   FAIL  coverage     branches: 87.859 % (at least 90), 1223 of 1392 covered
   FAIL  electrical   port_buffers: 1 ports meet logic with no buffer or pad between: hresetn
   FAIL  slack        removal/shift/SS: -0.052287 ns, hresetn to u_bus_reset.stage2/RESETN
   ERROR record       runs/signoff.csv has no row for line_monitor
   figures: synth_cells=97618 die_area_um2=34012 cell_area_um2=15355 power_mw=75.2
            setup_slack_ns=0.011738 bench_burst_interval_cycles=256 bench_update_latency_cycles=7

What followed each miss:

.. list-table::
   :header-rows: 1

   * - Check
     - Cause
     - Fix, and the run that shows it
   * - structure
     - the AHB-Lite burst, protection and SEQ/NONSEQ inputs are ignored by design
     - listed under [[allow]] with the reason; ``--only crossings,structure`` passes
   * - crossings
     - no [[crossing]] entries yet
     - every crossing listed with its scheme and reason; ``--only crossings`` passes 10 of 10
   * - electrical, slack
     - shift mode times ``hresetn`` as data, so the layout flow never saw its removal check
     - repair stage on the routed database (runs/route_2.rst); ``--only slack,electrical,clocks,routing`` passes, setup +12.4 ps, hold +0.2 ps
   * - coverage
     - error and release branches that no run reaches
     - open, in signoff/pending
   * - record
     - no recorded figures
     - open, in signoff/pending

The power figure (75.2 mW on the workload at 714 ps) counts each 64 x 64 macro at 3 mW and each 256 x 64 macro at 5 mW, from Liberty copies without power groups; the SRAM timing and power are estimates from the typical-only abstract views.
