==========================================================
1g5_signoff_4: speed grade, fourth pass, sign-off recorded
==========================================================

``signoff run signoff/line_monitor_1g5.toml --record -j 8`` on the layout of run record 1g5_route_4 (RTL of 5eeb360 with the grade's top parameter), with the grade's source copy, netlist and layout of that build. It took about 42 minutes and ended:

::

    SIGNOFF PASS line_monitor_1g5: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check wrote the run's figures to runs/signoff.csv in place of the third pass's. The lock check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - third pass (1g5_signoff_3)
     - fourth pass (this run)
   * - setup slack, func, SS / TT / FF, 666 ps
     - +19.9 / +112.0 / +161.1 ps
     - +23.9 / +115.5 / +162.5 ps
   * - hold slack, func, FF / TT / SS
     - +5.7 ps at FF
     - +5.4 / +10.5 / +16.1 ps
   * - setup slack, scan shift, SS
     - +7,311 ps
     - +7,205 ps
   * - burst interval, update latency
     - 256, 7 cycles
     - 256, 7 cycles
   * - synthesized cells, placed cells
     - 97,086
     - 97,991, 110,604
   * - power at TT on the workload, of it the macros' assumed power
     - 81.59 mW, 62.88 mW
     - 82.32 mW, 62.89 mW
   * - static IR drop, VDD / VSS
     - 1.22%, 1.13%
     - 1.24%, 1.13%
   * - coverage
     - 100% of lines (2,470) and branches (1,423)
     - 100% of lines (2,493) and branches (1,444)
   * - mutants, general draw and control logic
     - 27 of 30, 19 of 20
     - 29 of 30, 19 of 20

The worst setup path at SS runs inside the fit's dB conversion (``u_db.s0_slope[4]`` to ``s1_log2_mantissa[14]``), and the worst hold path at FF is a scan input (``u_divider.divisor_mantissa[5]`` to ``misc_b[18]`` SI). The two survivors are the prefix sum's group carry in engine 1, which ``make 1g5-sweep-proof`` covers, and engine 0's write register load held on, which the write pin hold check catches. The two phase record mutants of the third pass are gone with the records.

::

    survivor 3 (all): 1g5/src/rtl/histogram_sweep.sv:76: 'group_propagate[bit_index] & group_generate[bit_index - span]' stuck at 0 in 'next_generate[bit_index] = group_generate[bit_index]', in the logic of g_engine[1]
    survivor 111 (control): 1g5/src/rtl/histogram_update.sv:109: g_engine[0].u_engine.u_update.word_valid stuck at 1 as the condition of 'end else if (word_valid) begin'

The grade's own checks on this layout passed: ``make 1g5-check``, ``1g5-routed-check``, ``1g5-spare-check``, ``1g5-scan-shift``, ``1g5-equivalence``, ``1g5-equivalence-layout``, ``1g5-reset-xcheck``, ``1g5-reset-random-start``, ``1g5-clock-insertion``, ``1g5-reset-paths``, ``1g5-sync-resolution``, ``1g5-floorplan-match`` and ``1g5-abstract-match`` against release 1.5's DEF and abstract, ``1g5-sweep-proof``, ``1g5-revision1-fails``, ``1g5-function``, ``1g5-early`` and ``link-faults-1g5``. The grade's views and a release run of it were not made.
