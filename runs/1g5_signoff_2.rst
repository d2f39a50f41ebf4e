==========================================================
1g5_signoff_2: speed grade, second pass, sign-off recorded
==========================================================

``signoff run signoff/line_monitor_1g5.toml --record -j 8`` on the layout of run record 1g5_route_2 (commit d136082, RTL of 61ada94 with the grade's top parameter), with the grade's source copy, netlist and layout of that build. It took 38 minutes and ended:

::

    SIGNOFF PASS line_monitor_1g5: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check wrote the run's figures to runs/signoff.csv in place of the first pass's. The lock check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - first pass (1g5_signoff_1)
     - second pass (this run)
   * - setup slack, func, SS / TT / FF, 666 ps
     - +18.5 / +118.4 / +163.1 ps
     - +20.2 / +113.8 / +161.0 ps
   * - hold slack, func, FF
     - +4.9 ps
     - +5.1 ps
   * - burst interval, update latency
     - 256, 7 cycles
     - 256, 7 cycles
   * - synthesized cells, placed cells
     - 90,335, 104,804
     - 92,551, 107,434
   * - power at TT on the workload, of it the macros' assumed power
     - 81.53 mW, 62.88 mW
     - 81.82 mW, 62.88 mW
   * - static IR drop
     - 1.22% (VDD), 1.13% (VSS)
     - 1.21%, 1.13%
   * - coverage
     - 100% of lines and branches
     - 100% of lines and branches
   * - mutants, general draw and control logic
     - 29 of 30, 19 of 20
     - 27 of 30, 19 of 20

The survivors are known ones: the prefix carry term of engine 1's sweep, which ``make 1g5-sweep-proof`` fails on; the two phase record mutants of release 1.3's run, which ``make link-faults-mutants`` catches; and the symbol input skid's ``count == 2'd3`` term, which ``make skid-proof`` covers. The four-engine bench that the grade is judged by reaches none of them.
