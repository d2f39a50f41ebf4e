==========================================
1g5_signoff_1: speed grade, first sign-off
==========================================

The whole sign-off command on the speed grade ``line_monitor_1g5`` (``signoff/line_monitor_1g5.toml``, which includes the locked limits of the grade), in both modes at SS, TT and FF, on 8 threads. Each run read a snapshot of the source copy, the synthesized netlist and the final layout in /var/cache/line_monitor/g15_snap, passed as ``-D source=... -D synth=... -D layout=...``, so that no later build could change what it read.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Commit
     - Verdict
     - Time
   * - first (build/signoff/1g5_run1)
     - the first build of the frozen netlist, with 12 macros 0.3 to 0.6 um off release 1.2's places and the ``u_req_sync`` stages apart (run record 1g5_route_1, last section)
     - 6ca55cf
     - SIGNOFF FAIL: 28 passed, one failed (record)
     - 48:46
   * - recorded (build/signoff/1g5_run2), ``--record``
     - 1g5_route_1
     - 414247d (source, netlist and layout); figures committed in c0dc37a
     - SIGNOFF PASS: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     - 48:25

Failures by class
=================

.. list-table::
   :header-rows: 1

   * - Class
     - First run
     - Recorded run
   * - function (lock, design, bench, coverage, mutants, rtl, equiv, gatesim)
     - none
     - none
   * - timing (slack, corners, clocks, constrained, sdc, exceptions, crossings, electrical)
     - none
     - none
   * - layout (placement, size, grid, structure, macros, routing, drc, lvs, parasitics)
     - none
     - none
   * - power and IR drop
     - none
     - none
   * - goals
     - none
     - none
   * - record
     - failed: runs/signoff.csv had no row for ``line_monitor_1g5``; the command asks for a run of its own with ``--record``
     - written: 16 figures, not compared

The lock check passed in both (3 of 3 items), with the grade's limits, ``tb/``, ``tests/cases/`` and the revision 2 bench patch equal to the locked copy.

Figures of the recorded run
===========================

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
   * - ``core_clk`` setup at SS, functional mode
     - 666 ps, slack at least 0
     - +18.5 ps, ``g_engine[3].u_engine.u_store.g_bank[0].u_macro`` read data into ``u_sweep.sum_out_count[15]``; TT +118.4 ps, FF +163.1 ps
   * - hold, both modes
     - slack at least 0
     - +4.9 ps at FF; +17.9 ps at SS and +9.4 ps at TT
   * - port paths
     - budgets of the grade's SDC
     - every port path within the worst setup slack above; ``lbl_ready`` output +133.4 ps at SS
   * - burst interval, update latency
     - 256 cycles, 7 cycles
     - 256, 7
   * - coverage, mutants
     - the project's bars
     - 100% of lines and branches; mutants 29 of 30, control 19 of 20
   * - die area
     - 34,995 to 34,996 um2
     - 34,995.5 um2
   * - cells
     - at most 164,000
     - 104,804 placed, 90,335 synthesized; cell area 15,301.6 um2
   * - power at TT on the workload
     - reported
     - 81.53 mW, of which 62.88 mW the macros' assumed power and 0.20 mW leakage
   * - static IR drop, fed at release 1.2's 146 points a net
     - at most 3% per rail
     - VDD 1.22% (8.51 mV), VSS 1.13% (7.89 mV), both at ``g_engine[2]``'s bank 3 macro
   * - routing and DRC
     - signals on M1 to M7, clean
     - 0 router violations, 0 DRC violations

The first run on the earlier layout gave setup +16.6 ps at SS and hold +5.4 ps at FF, 81.39 mW and 1.57% of IR drop. Its two mutant survivors are those of the recorded run: a group carry term of the grade's prefix sum in engine 1 (``histogram_sweep.sv``, which ``make 1g5-sweep-proof`` fails on) and release 1.2's control survivor in ``symbol_input``.

Repeat by the first-pass target
===============================

``make 1g5-pass SIGNOFF_THREADS=8 CHECK_THREADS=4`` at commit 6d95202, on the build folder's layout of 1g5_route_1 (every stage up to date), ran the whole sign-off command without ``--record`` (build/signoff/line_monitor_1g5): SIGNOFF PASS, 29 passed, the record check among them with its 18 figures equal to the recorded ones (setup +18.5 ps, hold +4.9 ps, 81.53 mW). It then ran release 1.2's own checks on the grade one after another: 13 passed, and ``1g5-check``, the placed floorplan check, failed on its utilization band as listed, so the target ended with ``1g5-pass failed: 1g5-check``. The whole target took 59:45.

