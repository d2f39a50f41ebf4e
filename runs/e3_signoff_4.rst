=====================================================
e3_signoff_4: release e3 1.2, whole sign-off recorded
=====================================================

``signoff run signoff/line_monitor_e3.toml --record -j 8`` on the layout of run record e3_route_7 (commit ba9cfbd, RTL of 5eeb360), with the source copy, netlist and layout of that build. It took about 40 minutes and ended:

::

    SIGNOFF PASS line_monitor_e3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check wrote the run's figures to runs/signoff.csv in place of e3 1.1's. The lock check passed with tb/, tests/cases and eco/tb.patch equal to the lock.

.. list-table::
   :header-rows: 1

   * - Figure
     - e3 1.1 (e3_signoff_3)
     - e3 1.2 (this run)
   * - setup slack, func, SS / TT / FF
     - +24.0 / +121.5 / +173.4 ps
     - +24.5 / +130.7 / +180.4 ps
   * - hold slack, func, FF / TT / SS
     - +6.1 ps at FF
     - +6.1 / +12.0 / +25.8 ps
   * - setup slack, scan shift, SS
     - +7,297 ps
     - +7,188 ps
   * - burst interval, three intervals, update latency
     - 342, 1,024, 7 cycles
     - 342, 1,024, 7 cycles
   * - synthesized cells, placed cells
     - 90,722, 103,004
     - 92,538, 101,798
   * - cell area, sign-off's utilization of the whole core
     - 14,819.1 um2, 62.4%
     - 14,828.9 um2, 62.4%
   * - power at TT on the workload, of it the macros' assumed power
     - 59.00 mW, 46.05 mW
     - 59.21 mW, 46.05 mW
   * - static IR drop, VDD / VSS
     - 1.11% (7.7 mV)
     - 1.06% / 1.10% (7.7 mV)
   * - router and DRC violations
     - 0, 0
     - 0, 0
   * - coverage
     - 100% of lines and branches
     - 100% of lines (2,554) and branches (1,476)
   * - mutants, general draw and control logic
     - 28 of 30, 19 of 20
     - 30 of 30, 19 of 20

The worst setup path at SS runs inside the fit's dB conversion (``u_db.s0_slope[2]`` to ``s1_log2_mantissa[7]``), and the worst hold path at FF is an AHB-Lite input (``haddr[6]`` to ``u_ahb.br_addr[6]``). The only survivor of the draw is the control survivor of earlier draws, engine 0's write register load held on (``histogram_update``, ``word_valid`` stuck at 1), which the write pin hold check catches. The two phase record mutants of e3 1.1's draw are gone with the records.

::

    survivor 106 (control): e3/src/rtl/histogram_update.sv:109: g_engine[0].u_engine.u_update.word_valid stuck at 1 as the condition of 'end else if (word_valid) begin', in the logic of g_engine[0].u_engine.u_update.write_addr
