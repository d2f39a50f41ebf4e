==================================================
signoff_7: release 1.3, whole sign-off recorded
==================================================

``signoff run signoff/line_monitor.toml --record -j 7`` on the layout of run record route_9 (commit d136082, RTL of 61ada94), with the revision 2 bench copy that ``make bench-src`` wrote, the netlist and the layout of that build. It took 46 minutes and ended:

::

    SIGNOFF PASS line_monitor-1.3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check wrote the run's 16 figures to runs/signoff.csv as ``line_monitor-1.3``, beside the rows of releases 1.0 to 1.2. The lock check passed with tb/, tests/cases and eco/tb.patch equal to the lock.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (its record run)
     - Release 1.3 (this run)
   * - setup slack, func, SS / TT / FF
     - +15.6 / +117.7 / +170.3 ps
     - +14.3 / +123.6 / +170.8 ps
   * - hold slack, func, FF
     - +8.6 ps
     - +7.9 ps
   * - setup slack, scan shift, SS
     -
     - +7,300 ps
   * - burst interval, update latency
     - 256, 7 cycles
     - 256, 7 cycles
   * - synthesized cells, placed cells
     - 95,027 (release 1.0's netlist), 110,027
     - 97,502, 111,858
   * - cell area, sign-off's utilization of the whole core
     - 15,619 um2, 61.3%
     - 15,854.7 um2, 62.0%
   * - power at TT on the workload, of it the macros' assumed power
     - 75.60 mW, 58.07 mW
     - 75.75 mW, 58.07 mW
   * - static IR drop
     - 1.12%
     - 1.13% (7.9 mV)
   * - router and DRC violations
     - 0, 0
     - 0, 0
   * - coverage
     - 100% of lines and branches
     - 100% of lines and branches
   * - mutants, general draw and control logic
     - 30 of 30, 19 of 20
     - 28 of 30, 19 of 20

Three mutants survived the run's draw. The control survivor is the symbol input skid's ``count == 2'd3`` term of ``holds_current`` stuck at 0, which earlier draws left alive too and which ``make skid-proof`` covers (verification notes, "Known weaknesses"). The other two are the phase record mutants that the derivative's run e3_signoff_3 left alive, in record 3 of the tag table:

::

    survivor 5 (all): src/rtl/tag_table.sv:200: u_capture.u_tag_table.record_tag[30] inverted (bit 6 of 8)
    survivor 8 (all): src/rtl/drain_sequencer.sv:120: u_capture.u_drain.g_release[0].g_record[3].distance[1] inverted

The link fault bench's ``phase_records`` run fails on both (``make link-faults-mutants``). The sign-off bench is locked and fills no fourth phase record, so its draws can leave them alive again.

Release bars
============

``signoff run signoff/line_monitor.toml --release -j 8`` then ran on the same build folder at commit c165c19, whose RTL, flow and layout are those of the recorded run. It took 39 minutes and ended:

::

    SIGNOFF PASS line_monitor-1.3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check found all 18 figures equal to the recorded ones, and its draw left the same two phase record mutants and the skid's survivor alive. It ran in the working tree's build folder, not from a clean checkout, and the views and own checks ran beside the runs of this record rather than in the release run of ``make signoff``.
