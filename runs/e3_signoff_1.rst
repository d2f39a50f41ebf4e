=====================================================
e3_signoff_1: first whole sign-off of line_monitor_e3
=====================================================

The whole sign-off command ran once on the derivative's first full pass (runs/e3_route_1.rst): the RTL of commit 70397eb, its synthesized netlist and its routed layout with spares, in both modes at the slow, typical and fast corners::

   signoff run signoff/line_monitor_e3.toml -j 8 -D source=build/e3/src_fp1 --out build/signoff/line_monitor_e3

``build/e3/src_fp1`` is a copy of the source that ``make e3-src`` wrote at the start of the run, so that later bench work could not change the run's inputs. The run took 37 minutes and ended::

   SIGNOFF FAIL line_monitor_e3 (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, slack, record;
   not applicable: frozen, antenna, rebuilt, levels, faults

Failures by class
=================

.. list-table::
   :header-rows: 1

   * - Class
     - Checks
     - What failed
     - Cause and fix
   * - function
     - bench, gatesim (RTL, synthesized and final netlists), mutants and coverage (not judged while a run fails)
     - the ``saturation`` run read 196,603 (0x2FFFB) for 196,605 in one bin
     - the distributor's turn pointer summed in two bits, so after a cycle with fewer than three samples the next ones went to the wrong engine and one engine saturated early; commit 49b2bbe sums in three bits and keeps the first-sample meter from seeing engine 0's writes at three engines
   * - timing
     - slack
     - setup func/SS -2.2 ps at one of 34,767 endpoints, ``u_fit.u_sequencer.u_db.s0_slope[2]`` to ``s1_log2_mantissa[12]``, a 19-cell multiply and add of the dB conversion
     - the path is logic, not wire, in RTL that four engines also elaborate, so it is fixed in the derivative's own flow (runs/e3_route_2.rst)
   * - record
     - record
     - runs/signoff.csv has no row for ``line_monitor_e3``
     - the derivative's figures are recorded by a run of its own with ``--record``

Every layout check passed: placement, size, structure, grid, macros, routing, DRC, LVS, electrical, parasitics, corners, power and IR drop. The design, crossings, equivalence and RTL checks passed, as did clocks, constrained, exceptions and SDC, and the goals (342, 1,024 and 7 cycles).

.. code-block:: text

   figures: bench_burst_interval_cycles=342 bench_three_burst_interval_cycles=1024 bench_update_latency_cycles=7
            synth_cells=87344 placed_cells=100434 die_area_um2=31539 cell_area_um2=14481 macro_area_um2=4213
            utilisation_pct=61.3 power_mw=58.00 (macros 46.05) ir_drop_pct=1.25
            setup_slack_func_SS_ns=-0.002179 hold_slack_func_FF_ns=0.007513 setup_slack_shift_SS_ns=7.274
   drc  31298 markers in 15 rules that stock blocks break too, not judged; deck on 69 of 345 windows
   lvs  no LVS deck for asap7: metal and vias traced to the cells' pins, no device extracted

The function checks were then run alone on the fixed RTL (``make e3-function``, commit 49b2bbe): SIGNOFF PARTIAL with lock, design, bench (16 of 16), mutants (30 of 30, control 19 of 20) and coverage passed, 342, 1,024 and 7 cycles. The control survivor is ``word_valid`` stuck at 1 in ``histogram_update``, the four-engine block's own survivor, which only moves the pins of an idle macro.

Not checked
===========

The run read the layout of commit 70397eb's RTL. The next whole run reads the layout of the fixed RTL.

Second run
==========

The whole command ran again on e3_route_3, the layout of the frozen RTL (commit 9e5d681), from copies of its source and final layout, and recorded the derivative's figures in runs/signoff.csv::

   signoff run signoff/line_monitor_e3.toml -j 8 -D source=build/e3/src_fp2 -D layout=build/e3/final_fp2 --record \
       --out build/signoff/line_monitor_e3_2
   SIGNOFF PASS line_monitor_e3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   figures: bench_burst_interval_cycles=342 bench_three_burst_interval_cycles=1024 bench_update_latency_cycles=7
            synth_cells=86595 placed_cells=99616 die_area_um2=31539 cell_area_um2=14496 utilisation_pct=61.3
            power_mw=58.36 (macros 46.05) ir_drop_pct=1.10 wire_length_um=637671 router_violations=0
            setup_slack_func_SS_ns=0.015662 (TT 0.119, FF 0.172) hold_slack_func_FF_ns=0.00726
            setup_slack_shift_SS_ns=7.286
   coverage  lines 100 %, branches 100 %
   mutants   30 of 30, control 19 of 20; survivor word_valid stuck at 1 in histogram_update (idle macro pins only)
   gatesim   24 of 24
   drc       32529 markers in 16 rules that stock blocks break too, not judged; deck on 69 of 345 windows
   lvs       no LVS deck for asap7: metal and vias traced to the cells' pins, no device extracted

Over the first run, the function class is closed by the distributor fix and the timing class by SLVT cells in the repair on the routed database (runs/e3_route_2.rst), which this layout did not need (0 SLVT cells).
