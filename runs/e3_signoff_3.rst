=====================================================
e3_signoff_3: release e3 1.1, whole sign-off recorded
=====================================================

``signoff run signoff/line_monitor_e3.toml --record -j 7`` on the layout of run record e3_route_5 (commit d136082, RTL of 61ada94), with the source copy, netlist and layout of that build. It took 51 minutes and ended:

::

    SIGNOFF PASS line_monitor_e3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check wrote the run's 17 figures to runs/signoff.csv in place of e3 1.0's. The lock check passed with tb/, tests/cases and eco/tb.patch equal to the lock.

.. list-table::
   :header-rows: 1

   * - Figure
     - e3 1.0 (e3_signoff_2)
     - e3 1.1 (this run)
   * - setup slack, func, SS / TT / FF
     - +15.4 / +129.5 / +178.0 ps
     - +24.0 / +121.5 / +173.4 ps
   * - hold slack, func, FF
     - +6.4 ps
     - +6.1 ps
   * - setup slack, scan shift, SS
     - +7,285 ps
     - +7,297 ps
   * - burst interval, three intervals, update latency
     - 342, 1,024, 7 cycles
     - 342, 1,024, 7 cycles
   * - synthesized cells, placed cells
     - 86,595, 99,180
     - 90,722, 103,004
   * - cell area, sign-off's utilization of the whole core
     - 14,485.7 um2, 61.3%
     - 14,819.1 um2, 62.4%
   * - power at TT on the workload, of it the macros' assumed power
     - 58.32 mW, 46.0 mW
     - 59.00 mW, 46.05 mW
   * - static IR drop
     - 1.09%
     - 1.11% (7.7 mV)
   * - router and DRC violations
     - 0, 0
     - 0, 0
   * - coverage
     - 100% of lines and branches
     - 100% of lines and branches
   * - mutants, general draw and control logic
     - 30 of 30, 19 of 20
     - 28 of 30, 19 of 20

Three mutants survived the run's draw. The control survivor is the four-engine block's known one, engine 0's write register load held on (``histogram_update``, ``word_valid`` stuck at 1), which the write pin hold check catches. The other two are in the phase records of the tag table, which no bench reached:

::

    survivor 4 (all): e3/src/rtl/tag_table.sv:200: u_capture.u_tag_table.record_tag[30] inverted (bit 6 of record 3)
    survivor 7 (all): e3/src/rtl/drain_sequencer.sv:120: u_capture.u_drain.g_release[0].g_record[3].distance[1] inverted

Record 3 holds a discarded burst only when four discarded bursts newer than a held burst wait at once, and its comparison with buffer 0 matters only when its labels come while buffer 0 holds a burst of the same phase. The link fault bench gained a test of that case, which fails on both mutants (verification notes, "Link fault bench").

Release bars
============

``signoff run signoff/line_monitor_e3.toml --release -j 8`` then ran on the same build folder at commit 7824dd0, whose RTL, flow and layout are those of the recorded run. It took 36 minutes and ended:

::

    SIGNOFF PASS line_monitor_e3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check found all 19 figures equal to the recorded ones, and its draw left the same three mutants alive. It ran in the working tree's build folder, not from a clean checkout.
