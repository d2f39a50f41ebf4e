=========================================================
1g5_signoff_3: speed grade, third pass, sign-off recorded
=========================================================

``signoff run signoff/line_monitor_1g5.toml --record -j 8`` on the layout of run record 1g5_route_3 (RTL of 8f1f513 with the grade's top parameter), with the grade's source copy, netlist and layout of that build. It took 37 minutes and ended:

::

    SIGNOFF PASS line_monitor_1g5: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check wrote the run's figures to runs/signoff.csv in place of the second pass's. The lock check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - second pass (1g5_signoff_2)
     - third pass (this run)
   * - setup slack, func, SS / TT / FF, 666 ps
     - +20.2 / +113.8 / +161.0 ps
     - +19.9 / +112.0 / +161.1 ps
   * - hold slack, func, FF
     - +5.1 ps
     - +5.7 ps
   * - setup slack, scan shift, SS
     -
     - +7,311 ps
   * - burst interval, update latency
     - 256, 7 cycles
     - 256, 7 cycles
   * - synthesized cells
     - 92,551
     - 97,086
   * - power at TT on the workload, of it the macros' assumed power
     - 81.82 mW, 62.88 mW
     - 81.59 mW, 62.88 mW
   * - static IR drop
     - 1.21% (VDD), 1.13% (VSS)
     - 1.22%, 1.13%
   * - coverage
     - 100% of lines and branches
     - 100% of lines (2,470) and branches (1,423)
   * - mutants, general draw and control logic
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20

The worst setup path at SS runs from a histogram macro's read data into engine 2's sweep sum (``g_bank[2]`` to ``sum_out_count[158]``), an estimate through a typical-only macro view. The worst hold path at FF is a scan input in the fit's dB conversion (``s0_slope[1]`` to ``s0_offset[9]`` SI). The four survivors are those of the earlier passes and of release 1.4's draw: the prefix sum's group carry in engine 1 (``make 1g5-sweep-proof`` covers it), the two phase record mutants (``make link-faults-mutants``) and the skid's ``count == 2'd3`` term (``make skid-proof``).
